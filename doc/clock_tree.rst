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
the layout of d2f06ed this took seven buffers in two rounds.

Within a coarse gate's tree the leaf gates' clock pins are plain sinks, and
the tree builder does not see the trees below them, so the unit's few
flops without a leaf gate and the registers of leaf gates with short trees
come early. Every register clock net whose registers arrive on average
more than 15 ps before the ``clk`` mean therefore gets a delay buffer at its
driver, for those registers alone, one a round for up to 12 rounds. The
buffer grows with the registers it drives (BUFx2 up to 12, BUFx4 up to 24,
BUFx6f up to 36, BUFx8 up to 48, BUFx12f above), and one whose registers'
clock edges are still slower than 50 ps at SS is made one size larger. A
group more than 41.7 ps late moves one buffer up, onto the net that feeds
its buffer, where that net stays within 40 um; a move that leaves the group
later or its edges slower than the aim is undone. On d2f06ed this took
1,607 delay buffers, 24 of them made larger, and kept 10 of 11 moves
(runs/clock_balance.rst).

Sign-off bounds each register on a port path, a scan chain's head and tail
among them, to 41.7 ps (5% of the period) from the mean ``clk`` arrival at
every corner. The balancing aims at each group's mean, so a few registers
of a group can stay outside. The tree step therefore finds the port
registers by their fan-in and fan-out at the ports (all inputs but the
clocks, the held scan enable and the two resets, which are timed by a
maximum delay alone), and mends every one estimated more than 28 ps from
the mean at SS. An early one gets a delay buffer for its net's early port
registers, one a round. Late ones try each net above their own, one buffer
at a time up to their gate, and stay where they arrive earliest with clock
edges within the aim, and buffers left with no load are removed. The
window leaves 13 ps for the estimate, the largest gap between it and the
routed arrival of a port register that the later steps did not move on
aa656a6.

After the tree
--------------

The constraints are read again with the tree in place, so that the port
budgets count from the mean clock arrival at the registers. Setup and hold
are then repaired at SS and FF together, with the macros' typical view in
both corners and a hold margin of 5 ps, and the placement is legalized
again. In the layout's own sessions ``scan_en`` is left free, so that the
links of the scan chains get hold repair at both corners. Its paths to the
scan enables are timed in shift mode only.

The ECO round on the routed database repeats the repairs three times with
extracted wires. Before each, the register clock nets that capture paths
with less than 6 ps of setup slack at SS, and are clocked no later than
those paths' launch, get one to three delay buffers (in the later rounds,
one more where the capture is up to 50 ps after the launch). On d2f06ed
this took 14 buffers at 14 nets of the ingress queue. A net that holds port
registers gets no more of them than keep its port registers within 35 ps of
the ``clk`` mean, counted at 40 ps a buffer.

Scan chains are stitched with the flops of one clock gate next to each other,
so that most links join flops of one leaf of the tree and need no hold
buffers.

Results
-------

The figures are from ``make own-clocks`` with extracted parasitics, one
corner a run, on two routed layouts: 321d9cc, leaf gates only, which went
through the whole sign-off run of runs/signoff_third.rst, and d2f06ed, with
the coarse gates and the balancing above, which is the layout of the
release run (runs/release_1_0.rst). Insertion delay is the mean clock
arrival at the registers.

================================== ==================== =========================== ===========================
item                               aim                  321d9cc                     d2f06ed
================================== ==================== =========================== ===========================
``clk`` skew, routed, SS           83.3 ps (own bound)  44.6 ps (437.4 to 482.0)    179.6 ps (452.8 to 632.4),
                                                                                    missed
``clk`` skew, routed, FF           83.3 ps (own bound)  36.9 ps (270.4 to 307.3)    122.3 ps (289.3 to 411.6),
                                                                                    missed
``ctl_clk`` against its ``clk``    within 41.7 ps       +26.3 ps at SS,             +16.3 ps at SS,
partners (405 registers)                                -17.6 ps at FF              -12.7 ps at FF
insertion delay, routed, SS        600 ps               ``clk`` 459.3, ``ctl_clk``  ``clk`` 510.3, ``ctl_clk``
                                                        487.4 ps                    516.2 ps
insertion delay, routed, FF        400 ps               ``clk`` 288.6, ``ctl_clk``  ``clk`` 316.0, ``ctl_clk``
                                                        271.3 ps                    290.2 ps
clock gates                        --                   3,124, reached from 267.9   3,142, reached from 197.0
                                                        to 457.4 ps at SS           to 485.3 ps at SS
================================== ==================== =========================== ===========================

On d2f06ed the ``clk`` registers spread over 179.6 ps at SS (284.3 ps on
c2c3808, before the register groups were balanced). The earliest is
``g_port[3].u_port.cmd_pop``, and the latest ``g_bank[0].u_bank.read_done_late``.
A few dozen registers of the tracker, the ingress unit and banks 0 and 4
lay 60 to 180 ps after the mean at the tree step, below leaf gates whose few registers lie
up to 240 um apart: their leaf buffers drive long wires, and taking a
buffer out leaves a longer one. This miss is open after three attempts
(coarse gate delays in c2c3808, later coarse trees in b926e4c, register
groups in d2f06ed; runs/idle_power.rst, runs/clock_balance.rst).

On the layout of a2ffeed, which adds the port register window
(runs/port_window.rst), the same run gave a ``clk`` skew of 180.1 ps at SS
(499.9 to 680.0 ps) and 125.1 ps at FF (307.1 to 432.2 ps), both missed,
insertion of 536.8 ps for ``clk`` and 539.0 ps for ``ctl_clk`` at SS (328.4
and 301.5 ps at FF), ``ctl_clk`` +17.3 ps at SS and -17.9 ps at FF against
its partners, and 3,309 clock gates reached from 207.0 to 518.3 ps at SS.
Its 2,475 port registers, which sign-off bounds to 41.7 ps from the mean,
lay from 22.3 ps before to 28.5 ps after it at SS in the router's
extraction.
