Clock trees of mrx_rx
=====================

The block has two clocks, ``clk`` (833.3 ps) and ``ctl_clk`` (1,666.7 ps),
which enter at the west end of the south edge. ``ctl_clk`` is divided from
``clk`` outside the block and arrives with its rising edges aligned, so the
paths between the two domains are timed as synchronous and the two trees
must end at the same time. Both trees are built after placement and scan
stitching, and the flow's own timing repair follows them
(flow/cts.tcl).

Sinks
-----

=============== ======================================== =========================================
clock           sinks                                    drivers
=============== ======================================== =========================================
``clk``         24,715 flops, 40 256x128 and 4 256x64    18 coarse gates, 2,795 inferred leaf
                SRAM clock pins                          gates, 285 leaf gates in the RTL and one
                                                         ``mrx_clock_gate`` in each SRAM wrapper
``ctl_clk``     85 flops of the AXI4-Lite slave and the  a few inferred clock gates
                control reset synchronizer
=============== ======================================== =========================================

The ``clk`` tree has three levels of gating. From the port it reaches the
18 coarse gates, one for each unit (plan, Clock gating), and the registers
that stay on the free clock: the input registers, the control registers'
core side and the resets, with their own leaf gates. Below each coarse gate
lie the unit's leaf gates and its few ungated flops, and below each leaf
gate its registers or its SRAM. The tree builder places no gate. The placer
put all 18 coarse gates together near the middle of the die (about x 235
um, y 186 um in the layout of c2c3808), beside the logic of their shared
enable, so every unit's tree starts there; each leaf gate sits near its
registers.

Each SRAM's clock pin is the only load of its own clock gate, which is placed
beside the macro's pin edge. The gate is a sink of the register tree like any
other gate, so the SRAM clock arrives with the flops' clock less the gate's
delay. If the tree builder were to put the SRAM pins on a tree of their own,
their pins would be taken off their gates before the tree is built and hung
on them again afterwards, so that they stay on the register tree.

Construction
------------

The trees are built from LVT buffers (BUFx4 to BUFx16f, with a BUFx24 at the
root), like the flops. Clock wires are estimated on M5, whose resistance
(about 19 ohm/um) is far below the platform's default clock wire value (51
ohm/um). Skew is bounded at 30 ps and the slew at the register pins at 50
ps at SS, which keeps the typical corner under the sign-off limit of 60 ps.
The gated branches are balanced against the free ones.

The ``ctl_clk`` tree has far fewer sinks than the ``clk`` tree, so built on
its own it ends about 380 ps earlier at SS. The tree builder does not delay
it, because the control reset's synchronizer has no hold check from its
port. A chain of BUFx2 buffers at the ``ctl_clk`` root therefore delays the
whole tree until its mean arrival at SS is within 15 ps of that of the
``clk`` tree, so that the crossings in both directions see little skew.
Buffers scale alike at both corners, so the two trees stay close at FF.
Each delay buffer came out about 1.5 ps later once routed than in the
estimate at the tree step, so the chain is counted with that much more
per buffer.

The tree builder balances a coarse gate against the free branches only
roughly. After the trees are built, each coarse gate whose registers arrive
on average more than 15 ps before the mean of all ``clk`` registers gets
BUFx2 delay buffers at its clock pin, one a round, until none is early. On
the layout of c2c3808 this took nine buffers at seven gates.

After the tree
--------------

The constraints are read again with the tree in place, so that the port
budgets count from the mean clock arrival at the registers. Setup and hold
are then repaired at SS and FF together, with the macros' typical view in
both corners and a hold margin of 5 ps, and the placement is legalized
again. In the layout's own sessions ``scan_en`` is left free, so that the
links of the scan chains get hold repair at both corners. Its paths to the
scan enables are timed in shift mode only.

Scan chains are stitched with the flops of one clock gate next to each other,
so that most links join flops of one leaf of the tree and need no hold
buffers.

Results
-------

The figures are from the routed layout of runs/route_second.rst, run C (RTL
of 006b92c, flow of 99061f4), which went to the whole sign-off run of
runs/signoff_second.rst. Insertion delay is the mean clock arrival at the
registers. The tree builder's figures are from its own log (5_cts.log), the
others from ``make own-clocks`` with extracted parasitics, one corner a run.

================================== ==================== ==========================================
item                               aim                  measured
================================== ==================== ==========================================
``clk`` skew, routed, SS           83.3 ps (own bound)  42.6 ps (426.9 to 469.4 ps)
``clk`` skew, routed, FF           83.3 ps (own bound)  36.1 ps (277.7 to 313.8 ps)
``ctl_clk`` against its ``clk``    within 41.7 ps       +21.7 ps at SS (482.3 against 460.6 ps),
partners (405 registers)                                -28.6 ps at FF (270.1 against 298.8 ps)
insertion delay, routed, SS        --                   ``clk`` 449.4 ps, ``ctl_clk`` 482.3 ps
insertion delay, routed, FF        --                   ``clk`` 290.8 ps, ``ctl_clk`` 270.1 ps
clock gates                        --                   2,839, reached from 279.4 to 452.2 ps at SS
clock buffers                      LVT                  3,707, none SLVT (SLVT barred in the tree)
clock wires                        M4 to M7             M4 to M7 (``clock_layers``)
================================== ==================== ==========================================

The tree is now LVT throughout: the tree step bars SLVT, and the clock nets
are routed on M4 to M7, whose resistance is close to that of M5, on which
the tree is estimated. On the first routed layout, a third of the clock
wire lay on M2 and M3 and the registers spread over 103.9 ps at SS
(runs/route_second.rst, run A).

The ``ctl_clk`` tree ends 21.7 ps after its ``clk`` partners at SS and 28.6
ps before them at FF: its 16 BUFx2 delay buffers scale with the corner less
than the ``clk`` tree's wires do. Both lie inside the bound, and the
crossings meet setup and hold at both corners.

There are 2,839 clock gates where the first layout had 4,261. Synthesis
now gates none of the registers with a synchronous reset ahead of their
enable (runs/signoff_second.rst, Flops behind clock gates), so 6,607 flops
are clocked directly by the tree.
