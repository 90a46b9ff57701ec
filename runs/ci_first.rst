First CI run at full size
=========================

``.ci/run`` ran on fresh clones of commits 1531682 and 4eb6133, each with a plain ``build`` folder and the lock
folder beside it, under an empty environment that kept only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``. Both ended
``ci: 6 passed, 0 failed``.

============================== ========================================================================
step                           result
============================== ========================================================================
lock, design, bench            all passed (bench 15 of 15 items, 9 min 19 s)
synthesis and placement        80,120 cells synthesized; placed at 62% utilization, setup +3.8 ps at SS
early checks on the placed DEF sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, taps 2 of 2
floorplan check                all passed; the copy broken on purpose failed 6 checks, as it must
equivalence of the placed      EQUIVALENT, with scan_en held at 0 and the scan outputs removed
netlist
============================== ========================================================================

The placed design held 101,812 cells with taps, 4.4% SLVT, and 19,478 um2 of standard cells. Hold at placement,
with ideal clocks before the tree, was -10.6 ps.

The first run took the steps one after another, in 24 min 15 s, of which the early checks took 10 min 44 s and the
bench 8 min 56 s. The steps were then run side by side where they do not depend on each other: the bench beside
the flow, and the early checks, the floorplan checks and the equivalence together once the design is placed. The
second run took 13 min 36 s.

======================== =========== ==========
CI                       sequential  side by side
======================== =========== ==========
wall time                24 min 15 s 13 min 36 s
======================== =========== ==========

Not run in CI: the clock tree and routing, which the committed flow did not yet reach at these commits.
