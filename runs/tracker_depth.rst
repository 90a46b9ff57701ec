Tracker depth from the first full synthesis
===========================================

The first synthesis with every unit in (commit 82a0f68, tracker depth 192)
gave 89,330 cells, well above the planned 80,000. The buffer side came out
larger than the plan's estimates, mainly the allocator's 2,048-line map with
its five release ports and the four media ports' command and pull stores.
``TRACKER_DEPTH`` is the sizing parameter, so it was swept with the
committed synthesis script and functional constraints, and the depth whose
count (buffers and ties aside) lies nearest 80,000 was taken.

===== ================================ =====================
depth cells without buffers and ties   flops
===== ================================ =====================
64    79,303                           24,490
72    79,644                           24,674
76    81,070                           --
80    80,454                           --
96    82,231                           25,226
192   88,900 (about)                   27,434
===== ================================ =====================

One entry costs about 90 cells. The counts at 76 and 80 differ from a
straight line by about 700 cells, which is the spread of synthesis from one
depth to the next. Depth 72 is nearest 80,000 (356 under) and was set in
``mrx_pkg``. At 72 entries reads are capped at 72/160 = 0.45 per cycle,
while writes, which free their entries within six cycles, still run at one
per cycle.

SLVT was 8.9% of cells and 98.9% of flops were behind clock gates at
depth 72 (``scripts/netlist_figures.py``). These are synthesis figures;
the placed figures are in the runs table.
