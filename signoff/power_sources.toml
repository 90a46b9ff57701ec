# M9 feed points standing for the bumps, written by flow/pdn.tcl
[power]
sources.VDD = [["M9", 389.660, 14.660], ["M9", 389.660, 64.660], ["M9", 389.660, 114.660], ["M9", 389.660, 164.660], ["M9", 389.660, 214.660], ["M9", 389.660, 264.660], ["M9", 339.660, 14.660], ["M9", 339.660, 64.660], ["M9", 339.660, 114.660], ["M9", 339.660, 164.660], ["M9", 339.660, 214.660], ["M9", 339.660, 264.660], ["M9", 289.660, 14.660], ["M9", 289.660, 64.660], ["M9", 289.660, 114.660], ["M9", 289.660, 164.660], ["M9", 289.660, 214.660], ["M9", 289.660, 264.660], ["M9", 239.660, 14.660], ["M9", 239.660, 64.660], ["M9", 239.660, 114.660], ["M9", 239.660, 164.660], ["M9", 239.660, 214.660], ["M9", 239.660, 264.660], ["M9", 189.660, 14.660], ["M9", 189.660, 64.660], ["M9", 189.660, 114.660], ["M9", 189.660, 164.660], ["M9", 189.660, 214.660], ["M9", 189.660, 264.660], ["M9", 139.660, 14.660], ["M9", 139.660, 64.660], ["M9", 139.660, 114.660], ["M9", 139.660, 164.660], ["M9", 139.660, 214.660], ["M9", 139.660, 264.660], ["M9", 89.660, 14.660], ["M9", 89.660, 64.660], ["M9", 89.660, 114.660], ["M9", 89.660, 164.660], ["M9", 89.660, 214.660], ["M9", 89.660, 264.660], ["M9", 39.660, 14.660], ["M9", 39.660, 64.660], ["M9", 39.660, 114.660], ["M9", 39.660, 164.660], ["M9", 39.660, 214.660], ["M9", 39.660, 264.660]]
sources.VSS = [["M9", 414.660, 39.660], ["M9", 414.660, 89.660], ["M9", 414.660, 139.660], ["M9", 414.660, 189.660], ["M9", 414.660, 239.660], ["M9", 414.660, 289.660], ["M9", 364.660, 39.660], ["M9", 364.660, 89.660], ["M9", 364.660, 139.660], ["M9", 364.660, 189.660], ["M9", 364.660, 239.660], ["M9", 364.660, 289.660], ["M9", 314.660, 39.660], ["M9", 314.660, 89.660], ["M9", 314.660, 139.660], ["M9", 314.660, 189.660], ["M9", 314.660, 239.660], ["M9", 314.660, 289.660], ["M9", 264.660, 39.660], ["M9", 264.660, 89.660], ["M9", 264.660, 139.660], ["M9", 264.660, 189.660], ["M9", 264.660, 239.660], ["M9", 264.660, 289.660], ["M9", 214.660, 39.660], ["M9", 214.660, 89.660], ["M9", 214.660, 139.660], ["M9", 214.660, 189.660], ["M9", 214.660, 239.660], ["M9", 214.660, 289.660], ["M9", 164.660, 39.660], ["M9", 164.660, 89.660], ["M9", 164.660, 139.660], ["M9", 164.660, 189.660], ["M9", 164.660, 239.660], ["M9", 164.660, 289.660], ["M9", 114.660, 39.660], ["M9", 114.660, 89.660], ["M9", 114.660, 139.660], ["M9", 114.660, 189.660], ["M9", 114.660, 239.660], ["M9", 114.660, 289.660], ["M9", 64.660, 39.660], ["M9", 64.660, 89.660], ["M9", 64.660, 139.660], ["M9", 64.660, 189.660], ["M9", 64.660, 239.660], ["M9", 64.660, 289.660], ["M9", 14.660, 39.660], ["M9", 14.660, 89.660], ["M9", 14.660, 139.660], ["M9", 14.660, 189.660], ["M9", 14.660, 239.660], ["M9", 14.660, 289.660]]
