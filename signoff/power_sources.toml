# M9 feed points standing for the bumps, written by flow/pdn.tcl
[power]
sources.VDD = [["M9", 432.746, 33.840], ["M9", 432.746, 83.840], ["M9", 432.746, 133.840], ["M9", 432.746, 183.840], ["M9", 432.746, 233.840], ["M9", 432.746, 283.840], ["M9", 407.746, 8.840], ["M9", 407.746, 58.840], ["M9", 407.746, 108.840], ["M9", 407.746, 158.840], ["M9", 407.746, 208.840], ["M9", 407.746, 258.840], ["M9", 382.746, 33.840], ["M9", 382.746, 83.840], ["M9", 382.746, 133.840], ["M9", 382.746, 183.840], ["M9", 382.746, 233.840], ["M9", 382.746, 283.840], ["M9", 357.746, 8.840], ["M9", 357.746, 58.840], ["M9", 357.746, 108.840], ["M9", 357.746, 158.840], ["M9", 357.746, 208.840], ["M9", 357.746, 258.840], ["M9", 332.746, 33.840], ["M9", 332.746, 83.840], ["M9", 332.746, 133.840], ["M9", 332.746, 183.840], ["M9", 332.746, 233.840], ["M9", 332.746, 283.840], ["M9", 307.746, 8.840], ["M9", 307.746, 58.840], ["M9", 307.746, 108.840], ["M9", 307.746, 158.840], ["M9", 307.746, 208.840], ["M9", 307.746, 258.840], ["M9", 282.746, 33.840], ["M9", 282.746, 83.840], ["M9", 282.746, 133.840], ["M9", 282.746, 183.840], ["M9", 282.746, 233.840], ["M9", 282.746, 283.840], ["M9", 257.746, 8.840], ["M9", 257.746, 58.840], ["M9", 257.746, 108.840], ["M9", 257.746, 158.840], ["M9", 257.746, 208.840], ["M9", 257.746, 258.840], ["M9", 232.746, 33.840], ["M9", 232.746, 83.840], ["M9", 232.746, 133.840], ["M9", 232.746, 183.840], ["M9", 232.746, 233.840], ["M9", 232.746, 283.840], ["M9", 207.746, 8.840], ["M9", 207.746, 58.840], ["M9", 207.746, 108.840], ["M9", 207.746, 158.840], ["M9", 207.746, 208.840], ["M9", 207.746, 258.840], ["M9", 182.746, 33.840], ["M9", 182.746, 83.840], ["M9", 182.746, 133.840], ["M9", 182.746, 183.840], ["M9", 182.746, 233.840], ["M9", 182.746, 283.840], ["M9", 157.746, 8.840], ["M9", 157.746, 58.840], ["M9", 157.746, 108.840], ["M9", 157.746, 158.840], ["M9", 157.746, 208.840], ["M9", 157.746, 258.840], ["M9", 132.746, 33.840], ["M9", 132.746, 83.840], ["M9", 132.746, 133.840], ["M9", 132.746, 183.840], ["M9", 132.746, 233.840], ["M9", 132.746, 283.840], ["M9", 107.746, 8.840], ["M9", 107.746, 58.840], ["M9", 107.746, 108.840], ["M9", 107.746, 158.840], ["M9", 107.746, 208.840], ["M9", 107.746, 258.840], ["M9", 82.746, 33.840], ["M9", 82.746, 83.840], ["M9", 82.746, 133.840], ["M9", 82.746, 183.840], ["M9", 82.746, 233.840], ["M9", 82.746, 283.840], ["M9", 57.746, 8.840], ["M9", 57.746, 58.840], ["M9", 57.746, 108.840], ["M9", 57.746, 158.840], ["M9", 57.746, 208.840], ["M9", 57.746, 258.840], ["M9", 32.746, 33.840], ["M9", 32.746, 83.840], ["M9", 32.746, 133.840], ["M9", 32.746, 183.840], ["M9", 32.746, 233.840], ["M9", 32.746, 283.840], ["M9", 7.746, 8.840], ["M9", 7.746, 58.840], ["M9", 7.746, 108.840], ["M9", 7.746, 158.840], ["M9", 7.746, 208.840], ["M9", 7.746, 258.840]]
sources.VSS = [["M9", 429.546, 8.840], ["M9", 429.546, 58.840], ["M9", 429.546, 108.840], ["M9", 429.546, 158.840], ["M9", 429.546, 208.840], ["M9", 429.546, 258.840], ["M9", 404.546, 33.840], ["M9", 404.546, 83.840], ["M9", 404.546, 133.840], ["M9", 404.546, 183.840], ["M9", 404.546, 233.840], ["M9", 404.546, 283.840], ["M9", 379.546, 8.840], ["M9", 379.546, 58.840], ["M9", 379.546, 108.840], ["M9", 379.546, 158.840], ["M9", 379.546, 208.840], ["M9", 379.546, 258.840], ["M9", 354.546, 33.840], ["M9", 354.546, 83.840], ["M9", 354.546, 133.840], ["M9", 354.546, 183.840], ["M9", 354.546, 233.840], ["M9", 354.546, 283.840], ["M9", 329.546, 8.840], ["M9", 329.546, 58.840], ["M9", 329.546, 108.840], ["M9", 329.546, 158.840], ["M9", 329.546, 208.840], ["M9", 329.546, 258.840], ["M9", 304.546, 33.840], ["M9", 304.546, 83.840], ["M9", 304.546, 133.840], ["M9", 304.546, 183.840], ["M9", 304.546, 233.840], ["M9", 304.546, 283.840], ["M9", 279.546, 8.840], ["M9", 279.546, 58.840], ["M9", 279.546, 108.840], ["M9", 279.546, 158.840], ["M9", 279.546, 208.840], ["M9", 279.546, 258.840], ["M9", 254.546, 33.840], ["M9", 254.546, 83.840], ["M9", 254.546, 133.840], ["M9", 254.546, 183.840], ["M9", 254.546, 233.840], ["M9", 254.546, 283.840], ["M9", 229.546, 8.840], ["M9", 229.546, 58.840], ["M9", 229.546, 108.840], ["M9", 229.546, 158.840], ["M9", 229.546, 208.840], ["M9", 229.546, 258.840], ["M9", 204.546, 33.840], ["M9", 204.546, 83.840], ["M9", 204.546, 133.840], ["M9", 204.546, 183.840], ["M9", 204.546, 233.840], ["M9", 204.546, 283.840], ["M9", 179.546, 8.840], ["M9", 179.546, 58.840], ["M9", 179.546, 108.840], ["M9", 179.546, 158.840], ["M9", 179.546, 208.840], ["M9", 179.546, 258.840], ["M9", 154.546, 33.840], ["M9", 154.546, 83.840], ["M9", 154.546, 133.840], ["M9", 154.546, 183.840], ["M9", 154.546, 233.840], ["M9", 154.546, 283.840], ["M9", 129.546, 8.840], ["M9", 129.546, 58.840], ["M9", 129.546, 108.840], ["M9", 129.546, 158.840], ["M9", 129.546, 208.840], ["M9", 129.546, 258.840], ["M9", 104.546, 33.840], ["M9", 104.546, 83.840], ["M9", 104.546, 133.840], ["M9", 104.546, 183.840], ["M9", 104.546, 233.840], ["M9", 104.546, 283.840], ["M9", 79.546, 8.840], ["M9", 79.546, 58.840], ["M9", 79.546, 108.840], ["M9", 79.546, 158.840], ["M9", 79.546, 208.840], ["M9", 79.546, 258.840], ["M9", 54.546, 33.840], ["M9", 54.546, 83.840], ["M9", 54.546, 133.840], ["M9", 54.546, 183.840], ["M9", 54.546, 233.840], ["M9", 54.546, 283.840], ["M9", 29.546, 8.840], ["M9", 29.546, 58.840], ["M9", 29.546, 108.840], ["M9", 29.546, 158.840], ["M9", 29.546, 208.840], ["M9", 29.546, 258.840], ["M9", 4.546, 33.840], ["M9", 4.546, 83.840], ["M9", 4.546, 133.840], ["M9", 4.546, 183.840], ["M9", 4.546, 233.840], ["M9", 4.546, 283.840]]
