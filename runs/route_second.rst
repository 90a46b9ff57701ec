Second routed layout
====================

The layout of runs/route.rst came from the RTL of bc2129b. Three more runs
took the current RTL through the whole flow, each from synthesis to the GDS
merge, and each changed what the one before showed to be wrong. Slacks are
in ps at SS, the worst over both clocks, from the flow's own timer.

================================ ============ ============ ============
stage                            run A        run B        run C
================================ ============ ============ ============
RTL and flow scripts             75c207d      bbeee6e      006b92c
placement, ideal clocks          -12.6        +9.3         +31.0
clock tree, repaired             -26.9        -56.5        +5.2
global route, repaired           +0.9         -33.9        +16.6
detailed route, extracted        -33.2        -15.3        +19.9
ECO round, setup                 -21.3        -14.0        +19.9
ECO round, hold at FF            +8.8         +10.1        +7.3
router markers after the ECO     690          0            0
================================ ============ ============ ============

Run A: the current RTL on the old scripts
-----------------------------------------

The allocator's sweep no longer bound (359b48a registers each bank's count
of the rows read and sums them in the next cycle). Two faults showed
instead.

The ECO round buffered the ports, 1,697 outputs and 57 inputs, after
routing. The router could not fit their wires and left 690 markers, most of
them shorts on M6 over the south macro row:

::

  Violations left: 382 Short on M6, 134 Lef58EolKeepOut on M6, 56 Lef58SpacingEndOfLine on M6, ...
  [WARNING DRT-9910] 690 violations are left after 7 rounds; this call does not close the route.

A third of the clock wire lay on M2 and M3, whose resistance is about twice
that of M5, on which the tree was estimated. The routed clock nets of run A
measured 9,667 um on M2, 21,620 on M3, 12,365 on M4, 7,546 on M5, 24,573 on
M6 and 15,951 on M7. The registers' arrivals, 32 ps apart on the tree's
estimate, spread further once routed.

The worst setup path ran from the ``ctl_clk`` scan chain's last flop to
``scan_out[15]``, timed against ``clk`` with a 500 ps output budget and
carrying 110 ps of hold buffers.

Fixes for run B: ports are buffered in placement (flow/place.tcl), clock
nets are routed on M4 to M7 (``clock_layers`` in flow/settings.tcl), the
tree is built with SLVT barred, the ports of chain 15 are timed against
``ctl_clk`` in func mode, and the inferred and instantiated clock gates are
the LVT ICG, whose enable setup at SS is about 45 ps against 63 ps for the
RVT gate.

Run B: the completion queue
---------------------------

Routing closed with no marker. Setup now bound at clock gate enables behind
``cpl_ready``, which arrives 375 ps into the cycle. The gates were those of
the completion store's entries, whose write enable waited for
``cpl_ready``:

::

  Startpoint: cpl_ready (input port clocked by clk)
  Endpoint: clockgate$_280 (rising clock gating-check end-point clocked by clk)
   375.0  903.9 v input external delay
   ...    (input buffer, two inverters, OR2, AO21, OR3, NOR2)
    2.4 1165.2 ^ clockgate$_280/ENA (ICGx1_ASAP7_75t_L)
   -48.6 1131.3   library setup time
   -33.9   slack (VIOLATED)

The sign-off command's timing on this layout (func, SS) found the same path
at -16.8 ps and hold met by 26.9 ps. The next path was the sweep's first
cycle, -31.9 ps, from the step register through one decoder buffered out to
all eight banks' row selects.

Fixes for run C: the store's free slot is written on every push (6b6c570),
and each bank selects its sweep rows with a one-hot register of its own
(006b92c).

Run C
-----

Setup met at every stage from the clock tree on, and the ECO round ended
with setup met by 19.9 ps at SS and hold by 7.3 ps at FF, with no router
marker. The run times on 8 threads were 81 s for placement, 169 s for the
clock tree, 968 s for routing and 64 s for the ECO round. Repair added 9,691
hold buffers at the clock tree and 1,452 in the ECO round. The design area
after the ECO round is 79,909 um2, 64% of the core, of which 20,086 um2 are
standard cells. This layout went to the whole sign-off run of
runs/signoff_second.rst.

Run C was made again from an empty build folder at 99061f4, whose ECO
round reads the extracted parasitics once for each corner. Every figure
above came out the same, and that build is the one that went to sign-off.
A fresh clone of 2c2a2de, run through ``.ci/run``, gave the same slacks in
its route check (+19.9 ps setup at SS, +10.0 ps hold at FF) and passed all
nine CI steps in 26 minutes.
