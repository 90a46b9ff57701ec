Outline fixed at 62% utilization
================================

The trial outline (450 x 300 um core) was placed with the netlist at tracker
depth 72 (80,120 cells from synthesis, commit bc2129b). The project's
floorplan check measured 18,392 um2 of cells and taps beside 58,988 um2 of
macros, 57.3% of the trial core, and found that 62% would take a core of
433 x 288 um at 1.5:1. The core was then fixed on the site and row grid at
432.972 x 288.36 um (8,018 sites by 1,068 rows), inside a die of
437.292 x 292.68 um.

=================== ================ ====================
figure              trial outline    fixed outline
=================== ================ ====================
core (um)           450 x 300        432.972 x 288.36
core area (um2)     135,000          124,852
die area (um2)      139,620          127,987
utilization         57.3%            61.9%
pin channel (um)    6.5              5.96
row-end gap (um)    about 25         19.4
=================== ================ ====================

The pin channels between facing macros went from 6.48 to 5.94 um (5.96 on
the site grid), which keeps the two row-end gaps at 19.4 um on the narrower
core. Each channel still holds about 500 um2 of room for the hold buffers of
the macro inputs.

Placement
---------

The first placement on the fixed outline was also the first with the scan
chains stitched after global placement (flow/scan_stitch.tcl). Its chains
ran from strip to strip, so the first and last flop of a chain in the east of
the core lay 400 um from its scan pins at the west end of the south edge.
The scan ports keep their functional budget of 500 ps, and those paths
failed:

::

  g_port[3] -> port scan_out      3 ends  worst  -49.1 ps  g_port[3].u_port.cmd[7]$_DFFE_PP_/QN -> scan_out[14]
  u_alloc -> u_alloc             37 ends  worst  -34.2 ps  u_alloc.sweep_step[2]$_SDFFE_PP0P_/QN -> u_alloc.free_odd[9]$_SDFFE_PP0P_/D
  port scan_in -> g_port[3]       2 ends  worst  -27.1 ps  scan_in[14] -> g_port[3].u_port.cmd[15]$_DFFE_PP_/SI

Each chain now starts and ends on the free flop nearest its own scan pins,
and the hop out to its strip is a flop-to-flop path with a whole cycle. The
port paths then met. A later change kept the flops of one clock gate next to
each other in the chain (runs/clock_tree.rst), which also freed the
allocator's sweep paths.

========================== ============ ============ ============ ============
run                        WNS (ps)     TNS (ns)     hold (ps)    utilization
========================== ============ ============ ============ ============
trial outline, no chains   -36.7        -0.733       -7.6         57.3%
fixed, chains by strip     -49.1        -0.981       -10.7        61.9%
fixed, ends at the pins    -8.1         -0.015       -8.4         61.9%
fixed, gates kept together +3.8         0.000        -10.6        61.9%
========================== ============ ============ ============ ============

Slacks are at SS with ideal clocks after the placement's own repair
(flow/place.tcl), well inside the target of -42 ps. Hold is repaired after
the clock tree. The placed picture is doc/layout.png.
