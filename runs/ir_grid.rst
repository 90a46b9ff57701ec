Power grid to the core's edges
==============================

The whole sign-off run recorded in "Second whole sign-off run" (section IR
drop) read 3.031% of static drop on VDD (21.2 mV, limit 3%) at
``clkbuf_leaf_395_clk``, x 4.752 um, y 37.53 um. That point lies in the west
gap, between the core edge and the first macro column, among the link port
buffers and the clock leaf buffers.

Cause
-----

Each rail had its own M9 columns on a 50 um pitch, the two rails 25 um
apart. The VDD straps and feed points stood at x = 39.66 to 389.66 um, so
37.5 um inside the west core edge and 45.5 um inside the east one, and the
VSS straps 12.5 and 20.5 um inside. Inside the core no point is more than
25 um from a strap of each rail. At each edge the rail that came second was
farther than that, and the west gap hung 37.5 um from the nearest VDD
strap.

Fix
---

Commit c1b2f3b (flow/pdn.tcl) takes the bumps as a square array of 25 um
pitch with VDD and VSS in a checkerboard, centered on the core. Each column
carries one M9 strap of each rail, so both rails reach every edge alike:

============================== ====================== ======================
item                           before                 after
============================== ====================== ======================
M9 straps of each rail         8 VDD, 9 VSS, 50 um    18 of each, 25 um
outer VDD strap, west and east 37.5 and 45.5 um       5.586 and 2.386 um
outer VSS strap, west and east 12.5 and 20.5 um       2.386 and 5.586 um
outer VDD row, south, north    12.5 and 25.9 um       6.68 um, in every
                                                      other column
outer VSS row, south, north    37.5 and 0.9 um        6.68 um, in every
                                                      other column
M8 outer rows, south, north    12.5 and 7.1 um        3.555 um
feed points                    48 VDD, 54 VSS         108 of each
bumps of one rail              50 um square           50 um along a column,
                                                      35 um on the diagonal
============================== ====================== ======================

No feed point was added where the drop was worst; every point lies on the
one array. The generated signoff/power_sources.toml holds the points, and
signoff/mrx_rx.toml no longer repeats them (6d1f2d2). ``signoff run
--only rebuilt`` passed with the new file.

The vias are of the same kinds as before: M6 to M7 and M7 to M8 at a cut
pitch of 0.078 um (46 nm between cuts), M8 to M9 at 0.114 um (74 nm). There
are now 828 M8 to M9 arrays, against 383. The M9 straps of a pair are 1.6 um
apart, above the 1.0 um that the technology LEF asks between straps of this
width. The router's checker, run with fixed pairs on the grid of
``3_pdn.odb``, found no violation before or after the change. It did report
both faults planted in a scratch copy of the new grid (a VDD bar 0.2 um from
a VSS M9 strap and one 0.3 um from an M8 row), so it reads the grid's
shapes. The deck's own via rules were not run, since that needs the GDS.

Drop at placement
-----------------

These figures are the layout tool's own drop analysis at placement
(``4_place.VDD.voltage.csv`` and ``VSS``, written by flow/place.tcl), not
the sign-off figure. That analysis charges every net one toggle in five
cycles and the macros as flow/settings.tcl says, before the clock tree and
routing. On the old grid it read 1.93% on VDD where sign-off read 3.031% on
the routed layout with the workload's power.

Both runs placed the synthesized netlist of the RTL of 006b92c with
``make flow-place``, with the thread count held at 4. The old grid was run at
4c12cc3 (build/flow_base) and the new one at c1b2f3b (build/flow). A second
run at c1b2f3b wrote the same voltage file.

::

  before                              after
  Net              : VDD              Net              : VDD
  Worstcase IR drop: 1.22e-02 V       Worstcase IR drop: 5.73e-03 V
  Percentage drop  : 1.93 %           Percentage drop  : 0.91 %
  Net              : VSS              Net              : VSS
  Worstcase IR drop: 7.85e-03 V       Worstcase IR drop: 5.47e-03 V
  Percentage drop  : 1.25 %           Percentage drop  : 0.87 %

====================================== ======================== ========================
figure                                 4c12cc3, old grid        c1b2f3b, new grid
====================================== ======================== ========================
VDD, worst                             12.18 mV, 1.93%          5.73 mV, 0.91%
VDD, worst at                          (11.48, 4.59), south-    (395.01, 289.71), bank 3
                                       west corner              macro at the north edge
VDD, average                           6.82 mV                  2.71 mV
VDD, west 10 um, y 27.5 to 47.5 um     10.42 mV                 3.11 mV
VSS, worst                             7.85 mV, 1.25%           5.47 mV, 0.87%
VSS, worst at                          (16.52, 4.86), south-    (59.99, 162.00), spine
                                       west corner
VSS, average                           4.12 mV                  2.67 mV
total power in the analysis            165 mW                   165 mW
setup slack at SS, ideal clocks        +31.04 ps                +30.98 ps
utilization                            62%                      62%
====================================== ======================== ========================

The worst points now lie inside the core and at the north edge, and no
longer at the edges that the old grid left short. Timing and the route
estimate at placement did not move.

Not done
--------

No clock tree, routing or sign-off ``ir`` check was run on the new grid, so
the sign-off figure is not known. The IR drop row stays in signoff/pending
until the next whole run. M5 to M7 were left as they were. The last M7 VDD
strap stands 10.1 um inside the east core edge, which the new M8 and M9 now
reach, and the drop estimate there is below that of the interior (4.73 mV
against 5.36 mV on VDD).
