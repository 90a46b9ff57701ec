Routing
=======

The clock tree database of runs/clock_tree.rst was routed by
flow/route.tcl: global route on M2 to M7 (M1 carries only pins and rails, M8
and M9 only power), repair on the global routes, detailed route, the antenna
check and fill.

Global route
------------

The first routes overflowed 136,335 tracks on 86,604 gcell edges, which the
router's later rounds brought to none. It still warned that a fifth of the
die was fuller than detailed routing can fill, worst over the south macro
row:

::

  [INFO GRT-9011] Tightest area (280.4, 54.7) (282.7, 57.0) um: 122% of what detailed routing can fill; 19.6% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 2721222 um

On the global routes setup fell to -281 ps at SS before repair. Repair on
those wires, with incremental global routing, brought it to -14.0 ps (TNS
-0.155 ns, all in the allocator's sweep logic) and hold to +6.9 ps at FF:

::

  [INFO LPN-0116] The worst path runs from u_alloc.sweep_step\[1\]$_SDFFE_PP0P_/CLK to u_alloc.free_odd\[10\]$_SDFFE_PP1P_/D, with slack -14.020.

Detailed route
--------------

The first iteration left 38,720 violations, a third of them shorts on M6,
the layer that takes the SRAM pins' escape over the macros and the spine's
horizontal buses. The router brought them to none in about 30 minutes on 8
threads:

============ ===========
iteration    violations
============ ===========
0            38,720
1            14,161
2            7,752
4            6,626
7            1,865
10           356
12           136
end          0
============ ===========

The first run then stopped at fill, which had been given only LVT fillers,
and the routed database was lost:

::

  [ERROR DPL-0050] No fillers found for SLVTN.

Fill now takes the fillers of all three threshold voltages, and the routed
database is written before fill as a checkpoint. The second run repeated
the first exactly up to that point, and ended with 19 markers that the
router could not clear:

::

  Violations left: 19 Metal Spacing on M4.
    1 at ( 60.95 2.16 ) - ( 60.97 86.16 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 100.37 2.16 ) - ( 100.39 86.16 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 100.96 125.33 ) - ( 100.98 167.33 ): pins or wires hemmed in by obstructions or supply wires

Each marker is 0.02 um wide and as tall as a macro, at the seam between two
pairs that stand back to back. The macros' M4 obstructions reach their
edges, and the site grid had left 0.02 um between them, under the M4 spacing
of 0.024 um. The pairs now stand one site further apart (a back-to-back gap
of 0.074 um, and row-end gaps of 19.1 um), flow/floorplan.tcl.

Rebuild with the gap
--------------------

The whole flow was run again from the floorplan. Placement differs from the
earlier one (WNS -18.8 ps against +3.8 ps, within the target of -42 ps), and
so do the figures after it. Detailed routing now closed with no violation
in 8 minutes rather than 30, so most of the earlier run time went on the
seams:

::

  [INFO GRT-9011] Tightest area (351.1, 79.8) (353.4, 82.1) um: 122% of what detailed routing can fill; 19.4% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 2410703 um.
  Total number of vias = 1616720.

ECO round
---------

flow/eco.tcl read the routed database with extracted parasitics. It
buffered the ports, which sign-off asks for (53 inputs and 1,697 outputs,
with BUFx3 in SLVT, the smallest strong buffer), repaired setup and hold
with incremental global routing, and routed again. The incremental detailed
route took 11 s and ended clean. Setup at SS stayed at the allocator's sweep
count:

::

  Startpoint: u_alloc.sweep_step[2]$_SDFFE_PP0P_
  Endpoint: u_alloc.free_odd[8]$_SDFFE_PP0P_
    62.3  531.8 ^ u_alloc.sweep_step[2]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
    ...   (six full adders and two majority gates of the free count)
    11.0 1242.4 ^ _135233_/Y (OAI21x1_ASAP7_75t_SL)
   -42.2   slack (VIOLATED)

The path has 710 ps of logic and buffers, and its capture flop is clocked
77 ps before its launch flop (392 against 469 ps), two gated branches of the
tree. Synthesis named the same path as its latest. The remedies are a
shorter count in the allocator (an RTL change) or useful skew on the
``free_odd`` flops, whose own outgoing slack would have to be checked
first.

Figures
-------

============================ ========== ========== ========== ========== ========= =====
stage (rebuild)              setup SS   TNS (ns)   hold SS    hold FF    setup FF  DRC
============================ ========== ========== ========== ========== ========= =====
placement, ideal clocks      -18.8      -0.138     --         --         --        --
clock tree, repaired         -29.9      -2.03      +19.0      +2.1       +134.0    --
global route, before repair  -324.3     -16.63     +9.0       -16.4      +152.6    --
global route, repaired       -46.0      -1.25      +18.8      +5.9       +115.8    --
detailed route, extracted    -44.3      -0.947     -2.0       -2.0       +143.8    0
ECO round, extracted         -42.2      -1.08      +22.4      +8.9       +143.9    0
============================ ========== ========== ========== ========== ========= =====

Slacks are in ps, the worst over both clocks, from the flow's own timer
(placement estimates, then global routes, then the router's extraction
rules). The run times on 8 threads were 94 s for placement, 249 s for the
clock tree, 484 s for routing and 84 s for the ECO round. The cell area
after the ECO round is 21,130 um2 (80,118 um2 with the macros, 64% of the
core). The sign-off figures are in runs/signoff_first.rst.
