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
``clk``         24,589 flops, 40 256x128 and 4 256x64    about 4,200 inferred clock gates and one
                SRAM clock pins                          ``mrx_clock_gate`` in each SRAM wrapper
``ctl_clk``     85 flops of the AXI4-Lite slave and the  a few inferred clock gates
                control reset synchronizer
=============== ======================================== =========================================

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

The figures are from the routed layout that went to the first whole
sign-off run (runs/route.rst, runs/clock_tree.rst). Insertion delay is the
mean clock arrival at the registers.

================================== ==================== ==========================================
item                               aim                  measured
================================== ==================== ==========================================
``clk`` skew, tree builder         30 ps                32.8 ps (485.9 to 518.7 ps at SS)
``clk`` spread by the timer        --                   108.8 ps, derates and gated ways included
slew at register clock pins        50 ps at SS          49.8 ps at SS
``ctl_clk`` against ``clk``        within 15 ps at SS   485.0 against 487.8 ps, 19 delay buffers
insertion delay, routed, SS        --                   ``clk`` 430.7 ps, ``ctl_clk`` 480.8 ps
insertion delay, routed, FF        --                   ``clk`` 274.6 ps, ``ctl_clk`` 272.5 ps
clock buffers                      LVT                  5,867, of which 4,768 SLVT
================================== ==================== ==========================================

Two results fall short of this plan. The small trees under the gates were
built without a named root cell, and the builder took an SLVT BUFx12f for
most of them, so the tree is mostly SLVT where LVT was planned. The first
call needs an LVT root cell. With the router's extraction the ``ctl_clk``
tree ends 50 ps after the ``clk`` tree at SS, where the placement's
estimate had them within 3 ps. The crossings met setup and hold after the
ECO round all the same, but the delay at the root should be set from routed
parasitics.
