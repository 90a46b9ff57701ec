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

The figures are from ``make own-clocks`` with extracted parasitics, one
corner a run, on two routed layouts: 321d9cc, leaf gates only, which went
through the whole sign-off run of runs/signoff_third.rst, and c2c3808, with
the coarse gates. Insertion delay is the mean clock arrival at the
registers.

================================== ==================== =========================== ===========================
item                               aim                  321d9cc                     c2c3808
================================== ==================== =========================== ===========================
``clk`` skew, routed, SS           83.3 ps (own bound)  44.6 ps (437.4 to 482.0)    284.3 ps (407.0 to 691.4),
                                                                                    missed
``clk`` skew, routed, FF           83.3 ps (own bound)  36.9 ps (270.4 to 307.3)    190.3 ps (258.8 to 449.1),
                                                                                    missed
``ctl_clk`` against its ``clk``    within 41.7 ps       +26.3 ps at SS,             +2.6 ps at SS,
partners (405 registers)                                -17.6 ps at FF              -38.3 ps at FF
insertion delay, routed, SS        600 ps               ``clk`` 459.3, ``ctl_clk``  ``clk`` 530.9, ``ctl_clk``
                                                        487.4 ps                    521.0 ps
insertion delay, routed, FF        400 ps               ``clk`` 288.6, ``ctl_clk``  ``clk`` 337.1, ``ctl_clk``
                                                        271.3 ps                    290.2 ps
clock gates                        --                   3,124, reached from 267.9   3,142, reached from 200.0
                                                        to 457.4 ps at SS           to 512.6 ps at SS
================================== ==================== =========================== ===========================

On c2c3808 the ``clk`` registers spread over 284.3 ps at SS. The earliest
is ``u_xbar.queue_tail[2]``, one of a unit's few flops without a leaf gate,
which hang straight on the tree below its coarse gate, and the latest is
``g_bank[0].u_bank.read_done_late``, behind a leaf gate. The tree builder
balances the branches below a coarse gate against each other only roughly,
and the step that delays early coarse gates evens out their means, not the
spread within one. This miss is open: a layout that builds the trees below
the coarse gates once the leaf trees stand, without raising the insertion
delay over 600 ps, has not been found (runs/idle_power.rst).
