Clock balance of the coarse-gated layout
========================================

The aim was setup met at SS and the project's own clock checks met on the
coarse-gated layout. The layout of c2c3808 (runs/idle_power.rst)
missed setup at SS by 0.3 ps in the flow's own timer, its ``clk`` registers
spread over 284.3 ps at SS against the own bound of 83.3 ps, and the layout
before it (321d9cc) had failed the sign-off command's electrical check on
one port. This record gives the three changes of d2f06ed and the routed
layout that they made. That layout is the one of the release run
(runs/release_1_0.rst): the checkout of 4b0fec0 rebuilt it from synthesis
with the same DEF, byte for byte (the same SHA-256 in both runs' logs). The
port net holds of d2f06ed held ``scan_en`` too, which failed the sign-off
electrical check in that run; 006bd5d corrects them (Port nets, below).

Report lines
------------

From ``make own-clocks`` on c2c3808 (extracted, SS)::

  clk slow: 24759 registers, insertion 530.9 ps (mean), 407.0 to 691.4 ps, skew 284.3 ps
    earliest u_xbar.queue_tail[2]$_SDFFE_PP0P_/CLK, latest g_bank[0].u_bank.read_done_late$_DFFE_PP_/CLK
  CLOCK FAIL clk skew 284.3 ps at slow, over 83.3 ps

From the third whole sign-off run, on 321d9cc::

  FAIL  electrical   12 of 13 items passed, 8142 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: mp3_pull_valid

Diagnosis
---------

A probe of the arrivals at the tree step of c2c3808 (estimated wires, SS),
grouped by the coarse gate above each register, showed where the spread
came from:

- the few flops of a unit that hang straight on its coarse gate's tree
  came early: the crossbar's 23 at 432.9 ps on average and the ingress
  unit's 38 at 441.3 ps, against a ``clk`` mean of 526.7 ps;
- within a unit, the leaf gates' registers spread over up to 200 ps
  (crossbar 436.8 to 643.0 ps), since the tree builder takes a leaf gate's
  clock pin as a plain sink of the coarse gate's tree and knows nothing of
  the tree below it;
- 106 registers lay below 480 ps and 172 above 580 ps; the late ones sat
  below chains of leaf buffers that drive one to seven registers each.

The setup miss was of the same kind: the ingress queue's capture registers
were clocked about 48 ps before the free-clock pin registers that feed
them.

The port buffer: ``buffer_ports`` puts a buffer on every port at
placement, and a later timing repair moved an AND3 onto the port net of
``mp3_pull_valid``, ahead of its buffer.

Fix (d2f06ed)
-------------

- Tree step (flow/cts.tcl, doc/clock_tree.rst): after the coarse gates are
  delayed as before, every register clock net whose registers arrive on
  average more than 15 ps before the ``clk`` mean gets a delay buffer at
  its driver for those registers, one a round, for up to 12 rounds. The
  buffer grows with the registers it drives (BUFx2 up to 12, then BUFx4,
  BUFx6f, BUFx8 and BUFx12f), and any whose registers' clock edges are then
  slower than the tree's aim of 50 ps at SS is made one size larger. A
  group more than 41.7 ps late (half the skew bound) moves one buffer up,
  onto the net that feeds its buffer, where that net with the group spans
  at most 40 um; a move that leaves the group later or its edges over the
  aim is undone.
- ECO round (flow/eco.tcl): in three rounds before the setup and hold
  repairs, each register clock net that captures a path with less than
  6 ps of setup slack at SS, and is clocked no later than that path's
  launch, gets one to three delay buffers for the gap; in the two later
  rounds a capture net clocked up to 50 ps after the launch gets one more.
- Placement (flow/place.tcl): the nets between the ports and their
  buffers are held (``set_dont_touch``) once ``buffer_ports`` has run. The
  clock ports and the supplies are not held.

Tries within this change that were not kept, all at the tree step or the
ECO round on the same placement:

- moving late groups up without a bound on the wire: 125 groups moved, the
  latest group came to 811 ps, and four tracker registers on a 233 um net
  got clock edges of 410 ps;
- BUFx2 for every delay buffer: about 600 register clock pins over 50 ps at
  SS, up to 133 ps (62 allocator registers on one BUFx2);
- the ECO capture step against the ``clk`` mean instead of the launch: it
  found one group, and setup stayed at -4.9 ps;
- the ECO round at the layout tool's high effort: no change (-4.98 ps);
- one capture round with a gap of 5 ps or more: -2.8 ps, where hold
  buffers that the hold repair put at the capture pin of
  ``u_ingress.queue[8][97]`` took 76 ps of the path.

Before and after
----------------

Flow figures are the flow's own timer, SS setup and FF hold, worst over both
clocks; clock figures are from ``make own-clocks`` (extracted, one corner a
run).

====================================== ====================== ======================
item                                   c2c3808                d2f06ed
====================================== ====================== ======================
tree step, setup at SS                 -57.9 ps               -21.3 ps
global route, repaired, setup at SS    -60.4 ps               -87.5 ps
ECO round, setup at SS                 -0.3 ps                +1.0 ps
ECO round, hold at FF                  +10.4 ps               +10.2 ps
router markers                         0                      0
``clk`` skew, routed, SS               284.3 ps (407.0 to     179.6 ps (452.8 to
                                       691.4), missed         632.4), missed
``clk`` skew, routed, FF               190.3 ps, missed       122.3 ps (289.3 to
                                                              411.6), missed
``clk`` insertion, routed, SS          530.9 ps               510.3 ps
``clk`` insertion, routed, FF          337.1 ps               316.0 ps
``ctl_clk`` against its partners       +2.6 ps SS,            +16.3 ps SS,
                                       -38.3 ps FF            -12.7 ps FF
clock delay buffers                    9 (coarse gates)       7 coarse gates, 1,607
                                                              register groups, 14
                                                              capture groups
standard-cell area                     21,149 um2             20,432 um2
flops behind clock gates, SLVT         99.73%, 2.94%          99.73%, 3.11%
====================================== ====================== ======================

The skew stays over the bound. The earliest register is
``g_port[3].u_port.cmd_pop``, the latest ``g_bank[0].u_bank.read_done_late``;
at the tree step a few dozen registers of the tracker, the ingress unit and
banks 0 and 4 lay 60 to 180 ps after the mean, below leaf gates whose few
registers lie up to 240 um apart, where a buffer cannot be taken out without
a long wire. This is the third attempt at the skew after c2c3808's coarse
gate delays and b926e4c's later coarse trees (runs/idle_power.rst), and the
row ``clock_skew`` stays in ``signoff/pending`` with this figure.

Port nets
---------

The whole sign-off run of the release (runs/release_1_0.rst) passed the
port buffer item of ``electrical``, but failed its slew items: 3,101 pins,
the test enables (SE) of 3,100 clock gates and one more, at up to 62.62 ns
at FF against 0.32 ns. ``buffer_ports`` passes ``scan_en`` by, because the
constraints hold it at 0 when it runs, so the held port net was the whole
fan-out of ``scan_en`` and no repair could buffer it. 006bd5d holds only a
port net that joins its port to one buffer alone (2,585 nets; ``scan_en``
and the 22 unread inputs stay free). Its layout, from the same RTL:

====================================== ======================
item                                   006bd5d
====================================== ======================
``scan_en`` net                        two buffers (a repair's
                                       and a hold buffer)
ECO round, setup at SS                 +1.5 ps
ECO round, hold at FF                  +9.7 ps
route check (extracted, own session)   0 markers, setup +1.6
                                       ps at SS, hold +7.0 ps
                                       at FF
slew and capacitance violators,        none
flow's timer, SS and FF
clock delay buffers                    5 coarse gates, 2,348
                                       register groups (109
                                       made larger), 21 capture
standard-cell area                     21,095 um2
``clk`` skew, routed (own check)       179.9 ps at SS (477.9
                                       to 657.8), 156.1 ps at
                                       FF, missed
``clk`` insertion, routed              525.7 ps SS, 339.6 ps FF
``ctl_clk`` against its partners       -4.4 ps SS, -28.4 ps FF
====================================== ======================

A run of the sign-off command's ``electrical`` check alone on this layout
(``signoff run signoff/mrx_rx.toml --only electrical --out
build/signoff_electrical -j 2``, from 06:35 UTC) wrote the max slew reports
of its func sessions at SS, TT and FF before the session landed: no pin
over its limit, the worst slack +37 ps at SS (``hold47305/A``), +66 ps at TT
and +76 ps at FF. The shift sessions and the check's verdict had not come
when it was stopped. No whole sign-off run was made on this layout in this
session. A local run of CI (``.ci/run``, empty HOME) on a fresh clone of
006bd5d passed all nine steps in 30 minutes.
