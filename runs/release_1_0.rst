Release 1.0
===========

Four release runs have been made, each from a clean checkout
with ``build/`` a link to an empty folder, on a machine of 15 cores and
47 GB. None gave SIGNOFF PASS, so release 1.0 has not been made. The
fourth is the first in which every check of the sign-off command but
``routing`` and the closing checks (``levels``, ``goals``, ``faults``,
``record``) was judged on one layout, in the whole run or in the audit
alone beside it.

Fourth release run, on 74ef600
------------------------------

The fourth release run was made on commit 74ef600, the head of main: the
RTL of 734fd8a (the counts and the completion cache code written as trees,
runs/rtl_equivalence.rst, section Applied) with the flow, constraints and
records of the third release run. The clone was made at 02:50 UTC, with the
locked limits beside it as CI has them, and ``make signoff`` started at
once on an otherwise idle machine. Beside it, in the same checkout and at
low priority, the machine ran a run of the timing audit alone (Timing audit
alone, below) from 03:01, the route check, the floorplan check, the
picture, the hand-off views, the media pin table and the read-back of the
views.

make signoff
~~~~~~~~~~~~

``make signoff`` (with ``SIGNOFF_JOBS=12``) started at 02:50:12 UTC. It
rebuilt every stage from synthesis to GDS in under 10 minutes (floorplan
5 s, scan swap 2 s, power grid 2 s, placement 71 s, clock trees 187 s,
routing 155 s, ECO round 87 s, then the GDS merge at 02:59:51). Synthesis
reported 79,952 cells (78,809 on the RTL before 734fd8a); the routed DEF
has the SHA-256 d2fc0f7640092e37..., the layout of 734fd8a's own trial
(runs/rtl_equivalence.rst). Then the three steps ran side by side:

- ``signoff-targets`` passed: 127,264 cells, 91,731 of them logic, 24,800
  flops, 3,142 clock gates, 44 macros, SLVT 3.16% of cells, 99.73% of flops
  behind clock gates (``TARGETS MET``).
- ``own-checks`` failed on the clock check's skew alone (Own checks, below).
- ``signoff-run``: see Sign-off command, below.

Sign-off command
~~~~~~~~~~~~~~~~

``signoff run signoff/mrx_rx.toml --out build/signoff_full --record -j 12``
started at 02:59:58 UTC, once the GDS was written. The lines below are the
run's own, with the notes shortened to those that bear on a figure, as far
as the run had come when it was stopped::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 110 s
          note: the design has 79655 of the 160000 cells planned
  PASS  design       14 of 14 items passed, 112 s
  PASS  structure    7 of 7 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 1733 s
  PASS  coverage     3 of 3 items passed, 1899 s
  PASS  crossings    3 of 3 items passed, 1903 s
  PASS  bench        16 of 16 items passed, 2176 s
  PASS  rtl          6 of 6 items passed, 3399 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      24 of 24 items passed, 4016 s
  PASS  mutants      2 of 2 items passed, 4636 s
          note: survivor 99 (control): rtl/mrx_xbar.sv:157: g_port[3].u_port.pull_select[3] stuck at 1
  PASS  drc          3 of 3 items passed, 5030 s
  PASS  placement    4 of 4 items passed, 5572 s
  PASS  lvs          7 of 7 items passed, 6340 s
  PASS  power        4 of 4 items passed, 7210 s
          note: activity is counted from 518.331 to 3020.33 ns of the run's 5084.06
  PASS  grid         7 of 7 items passed, 8138 s
  PASS  ir           2 of 2 items passed, 9563 s
          note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 108 points of power.sources
  PASS  electrical   13 of 13 items passed, 10695 s
  PASS  parasitics   3 of 3 items passed, 10699 s
  PASS  slack        36 of 36 items passed, 10702 s
  PASS  corners      11 of 11 items passed, 10702 s
  PASS  macros       11 of 11 items passed, 10703 s

``rtl`` proved every compare point: it gave no note of points left to
random cycles, which every release run before it gave for the 55 points
of ``u_alloc.part``. Unlike the third release run, this one judged
``placement``, ``power``, ``grid``, ``ir`` and ``macros`` before its timing
audit. Static IR drop is 1.44% on VDD (10.1 mV) and 2.11% on VSS
(14.8 mV), against the limit of 3% (1.76% and 2.33% on the layout of the
third release run).

The run timed the six sessions of both modes at SS, TT and FF one after
another, from 04:06 to 05:58 UTC, beside its other checks and the audit run
below, and began its timing audit of shift mode at SS at 05:59. The worst
slacks of its sessions, in ps:

=========== ========== ========== ========== ==========
mode        setup SS   hold SS    setup FF   hold FF
=========== ========== ========== ========== ==========
func        +2.4       +22.5      +151.6     +9.7
shift       +5,567.7   +22.5      +5,737.8   +9.7
=========== ========== ========== ========== ==========

At TT, func setup is +97.7 ps and hold +16.4 ps, shift setup +5,679.8 ps
and hold +16.4 ps. The worst func setup path at SS runs from the input
``scan_in[14]`` to the scan input of ``g_bank[4].u_bank.stash[16]``, as in
the ``slack`` run alone on 734fd8a's layout (runs/rtl_equivalence.rst), and
the worst hold path at FF in both modes is a scan shift path inside
``g_port[3].u_port.store``. The outputs hold with +43.7 ps or more at FF in
both modes (``mp2_cmd[19]``).

The whole run's audit of shift mode at SS ran from 05:59 to 07:36 UTC and
that of func mode began at 07:37; it takes about 110 minutes on this
layout (Timing audit alone, below). The run was stopped when the session
landed, at 08:23 UTC, in that audit, so ``sdc``, ``constrained``,
``exceptions``, ``clocks``, ``routing``, ``levels``, ``goals``, ``faults``
and ``record`` gave no line in it and runs/signoff.csv was not written.
The same layout's audit alone had failed ``clocks`` by then, so this run's
verdict could not have been SIGNOFF PASS. Every check that it judged
passed.

Own checks
~~~~~~~~~~

====================================== ===============================================
check                                  result
====================================== ===============================================
idle power (``own-power``)             1.92% of full load (1.495 mW against 77.998 mW,
                                       estimates, TT), met; its broken input reads
                                       53.40% and fails
scan shift, 16 chains                  passed: 15 chains of 1,647 or 1,648 flops and
                                       one of 85, 200 or more bits each, 0 wrong; the
                                       broken input fails one chain
four-state reset check                 passed on the RTL and the synthesized netlist;
                                       the broken input leaves ``cpl_valid`` unknown
function proof (``own-functions``)     5 functions proved equal to the forms they
                                       replaced; both broken inputs fail
clock skew, ``clk`` (own bound 83.3)   154.5 ps at SS, 119.9 ps at FF, missed
                                       (``signoff/pending``)
insertion, ``clk`` (600 / 400 ps)      537.7 ps at SS, 334.9 ps at FF, met
``ctl_clk`` against its partners       -7.1 ps at SS, -35.7 ps at FF, within 41.7 ps
media pin order                        1,648 pins on the east edge in the order of
                                       ``flow/pins/media_east.txt``; a moved pin fails
flops behind clock gates, SLVT share   99.73% and 3.16% of 127,264 cells; the broken
                                       inputs read 50.00% and 40.00% and fail
utilization                            61.7% placed (``make flow-check`` in the same
                                       checkout, 35 s), target 62%; the broken input
                                       reads 73.7% and fails
route check                            0 router markers, setup +3.1 ps at SS, hold
                                       +10.4 ps at FF (``make route-check`` in the
                                       same checkout, 34 s)
====================================== ===============================================

``own-checks`` failed on the clock check alone, as it must while the skew
misses its bound: every other check passed, and each broken input failed.
The skew is 25 ps lower at SS and 36 ps lower at FF than on the layout of
the third release run, from the same clock tree scripts; the latest
register is still in ``u_ingress`` (``wbus_data[2]``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` (102 s) built the views from the checkout's own routed
database, and ``make media-pins`` (5 s) wrote ``doc/media_pins.rst`` from
them: every pin position equals that of the earlier layouts, and only the
header now names the layout of 74ef600. ``make flow-image`` (52 s) drew
``doc/layout.png``. ``make handoff-read`` (1,217 s, 04:07 to 04:27 UTC)
passed (``HANDOFF READ PASS: 9 sessions, 9 pin lists, 0 failures``), with
the figures under Views of the release in runs/handoff_views.rst.

Timing audit alone
~~~~~~~~~~~~~~~~~~

The checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` were
judged on the routed layout in a run of their own. Since the whole
run reaches its audit only after its other timing sessions, these four
checks ran alone on the same checkout and layout, at low priority beside
the whole run (``signoff run signoff/mrx_rx.toml --only
sdc,constrained,exceptions,clocks --out build/signoff_audit -j 4``), from
03:01 to 07:52 UTC (17,463 s). It timed the six sessions one after another
(03:05 to 04:27), then audited func mode at SS (04:27 to 06:17) and shift
mode at SS (06:17 to 07:52), one after the other on one thread each::

  PASS  exceptions   3 of 3 items passed, 17459 s
  FAIL  clocks       15 of 16 items passed, 17461 s
          fail port_skew/func/SS/clk: 0.042674 ns (at most 0.041665), u_cpl_queue.out_data[22]$_DFFE_PP_/CLK at 0.5557, mean 0.513; 15 of 2475 port registers over
  PASS  constrained  19 of 19 items passed, 17461 s
          note: timed by set_max_delay alone, with no port budget: ctl_rst_n, rst_n
  PASS  sdc          21 of 21 items passed, 17463 s
  figures: timed_endpoints=1.1979e+05 exceptions=10 excepted_endpoints=8 max_delays_ns=12.5
  SIGNOFF FAIL mrx_rx (not signed off): 3 passed; failed: clocks; ...

It is the first run in which these four checks were judged on a layout with
the coarse clock gates. ``sdc``, ``constrained`` and ``exceptions`` pass.
``clocks`` passes the tree, the clock slew at TT (39.2 ps, against at most
60 ps), ``ctl_clk`` at every corner and ``clk`` at TT (32.7 ps) and FF
(27.2 ps), and fails ``clk`` at SS: the registers on port paths must lie
within 5% of the period (41.7 ps) of their mean arrival, 513.0 ps, and 15
of 2,475 do not. From the run's SS session (``sta.tsv``, the arrival at
each clock pin):

================================= ===== ============================================
registers                         over  arrival against the mean at SS
================================= ===== ============================================
``u_cpl_queue.out_data``          11    +41.7 to +42.7 ps (``out_data[21]`` to
(``cpl_data`` outputs)                  ``[27]`` and ``[69]`` to ``[74]``); the
                                        other 70 from +13.9 ps
``u_ingress.rx_credit``           4     -41.7 to -42.3 ps (``rx_credit[11]``,
(``rx_credit`` outputs)                 ``[12]``, ``[13]``, ``[15]``); the others
                                        from -41.4 to +4.9 ps
================================= ===== ============================================

Cause: the clock tree stage (``flow/cts.tcl``) balances each register
clock net's group on placement estimates, toward the mean of all ``clk``
registers, and moves a group up only when its mean is late by more than
41.7 ps, the same figure as this bound. It has no aim of its own for the
registers on port paths, and none for a single register that lies far from
its group's mean. After routing and the ECO round the two output groups
end just outside the bound, by 1.0 ps late and 0.6 ps early. The fix
belongs in the clock tree stage (a narrower window for port registers,
judged register by register) and needs a new layout and a new whole run;
it has not been made. ``port_skew/func/SS/clk`` stands in
``signoff/pending``, so the verdict of a run on this layout can at best be
SIGNOFF OPEN.

Local CI
~~~~~~~~

A run of ``.ci/run`` with an empty HOME on a fresh clone of d24b84b (the
records of this run, the pending row of ``clocks`` and the picture, on the
layout inputs of 74ef600), with the locked limits beside it, passed from
07:56 to 08:22 UTC (``ci: 9 passed, 0 failed``), beside the whole run.

Not run
~~~~~~~

- The whole run's verdict: stopped in its func-mode audit (above).
- ``signoff run signoff/mrx_rx.toml --release``: the own row ``clock_skew``
  and ``mrx_rx:clocks:port_skew/func/SS/clk`` stand in ``signoff/pending``.

Third release run, on 5d4c21a
-----------------------------

The third release run was made on commit 5d4c21a: the layout of 006bd5d,
the shift constraints of 3073192 (chain 15's ports timed against
``ctl_clk``) and the records of the second release run, none of which
changes an input of the layout. The clone was made at 20:07 UTC, with the
locked limits beside it as CI has them. Beside the run, the machine ran
the hand-off views, their read-back, the route check, the floorplan check
and the picture of the same checkout in the first 50 minutes; from 20:30
to 22:20, in a checkout of its own and at low priority, the layout of the
RTL change proposed in the run record "Compare points of the RTL check left
to random cycles"; from 23:20 a run of the sign-off command's layout checks
alone (Layout checks alone, below); and from 00:04 a run of the ``slack``
check alone on that changed layout.

make signoff
~~~~~~~~~~~~

``make signoff`` (with ``SIGNOFF_JOBS=12``) started at 20:07:17 UTC. It
rebuilt every stage from synthesis to GDS in 14 minutes (floorplan 10 s,
scan swap 1 s, power grid 4 s, placement 110 s, clock trees 348 s, routing
221 s, ECO round 116 s, then the GDS merge). Synthesis reported 78,809
cells, the same as in the second release run, and the routed DEF has the
same SHA-256 (d72e1a12a17bdc6f...) as those of 96ddac2 and 006bd5d. Then
the three steps ran side by side:

- ``signoff-targets`` passed: 129,954 cells, 90,323 of them logic, 24,800
  flops, 3,142 clock gates, 44 macros, SLVT 2.91% of cells, 99.73% of flops
  behind clock gates (``TARGETS MET``).
- ``own-checks`` failed on the clock check's skew alone (Own checks, below).
- ``signoff-run``: see Sign-off command, below.

Sign-off command
~~~~~~~~~~~~~~~~

``signoff run signoff/mrx_rx.toml --out build/signoff_full --record -j 12``
started at 20:26 UTC, once the GDS was written. The lines below are the
run's own, with the notes shortened to those that bear on a figure::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  size         2 of 2 items passed, 123 s
          note: the design has 78531 of the 160000 cells planned
  PASS  structure    7 of 7 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 1796 s
  PASS  crossings    3 of 3 items passed, 2019 s
  PASS  coverage     3 of 3 items passed, 2051 s
  PASS  bench        16 of 16 items passed, 2122 s
  PASS  lvs          7 of 7 items passed, 2444 s
  PASS  rtl          7 of 7 items passed, 2905 s
          note: not a full proof: 55 of 82043 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed, 4414 s
  PASS  mutants      2 of 2 items passed, 5173 s
          note: survivor 99 (control): rtl/mrx_xbar.sv:157: g_port[3].u_port.pull_select[3] stuck at 1
  PASS  drc          3 of 3 items passed, 5754 s
  PASS  electrical   13 of 13 items passed, 9360 s
  PASS  parasitics   3 of 3 items passed, 9367 s
  PASS  slack        36 of 36 items passed, 9373 s
  PASS  corners      11 of 11 items passed, 9373 s

The run timed the six sessions of both modes at SS, TT and FF one after
another, from 21:31 to 22:58 UTC, about 13 minutes each, on one thread.
Then it spent 92 minutes, from 22:59 to 00:31 UTC, in the timing audit of
shift mode at SS, and began that of functional mode, which decides with it
``sdc``, ``constrained``, ``exceptions`` and ``clocks``. When this record was written, at 01:20 UTC, that audit had run
49 minutes. The run was stopped when the session landed, before the audit
ended, so ``sdc``, ``constrained``, ``exceptions``, ``clocks``,
``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``,
``goals``, ``levels``, ``faults`` and ``record`` gave no line in it, and
runs/signoff.csv was not written. Every check that it judged passed.

The worst slacks of the run's timing sessions, in ps:

=========== ========== ========== ========== ==========
mode        setup SS   hold SS    setup FF   hold FF
=========== ========== ========== ========== ==========
func        +0.9       +24.5      +137.5     +9.9
shift       +5,549.2   +24.5      +5,719.1   +9.9
=========== ========== ========== ========== ==========

At TT, func setup is +91.6 ps and hold +16.3 ps, shift setup +5,661.5 ps
and hold +16.3 ps. The worst func setup path runs from the input
``mp0_pull_valid`` to ``g_port[0].u_port.outstanding[3]``, and the worst
hold path at FF in both modes is a scan shift path inside
``u_ingress.pin_data``. In shift mode at FF the outputs hold with +43.2 ps
or more (``mp1_cmd[92]``), so the miss at ``scan_out[15]`` of the second
release run is closed by the constraints of 3073192.

Own checks
~~~~~~~~~~

Every figure of the run's ``own-checks`` and ``signoff-targets`` equals that
of the second release run, as the layout does:

====================================== ===============================================
check                                  result
====================================== ===============================================
idle power (``own-power``)             2.01% of full load (1.597 mW against 79.375 mW,
                                       estimates, TT), met; its broken input reads
                                       52.68% and fails
scan shift, 16 chains                  passed: 15 chains of 1,647 or 1,648 flops and
                                       one of 85, 200 or more bits each, 0 wrong; the
                                       broken input fails one chain
four-state reset check                 passed on the RTL and the synthesized netlist;
                                       the broken input leaves ``cpl_valid`` unknown
clock skew, ``clk`` (own bound 83.3)   179.9 ps at SS, 156.1 ps at FF, missed
                                       (``signoff/pending``)
insertion, ``clk`` (600 / 400 ps)      525.7 ps at SS, 339.6 ps at FF, met
``ctl_clk`` against its partners       -4.4 ps at SS, -28.4 ps at FF, within 41.7 ps
media pin order                        1,648 pins on the east edge in the order of
                                       ``flow/pins/media_east.txt``; a moved pin fails
flops behind clock gates, SLVT share   99.73% and 2.91% of 129,954 cells; the broken
                                       inputs read 50.00% and 40.00% and fail
utilization                            61.6% placed (``make flow-check`` in the same
                                       checkout, 33 s), target 62%; the broken input
                                       reads 73.6% and fails
route check                            0 router markers, setup +1.6 ps at SS, hold
                                       +7.0 ps at FF (``make route-check`` in the same
                                       checkout, 36 s)
====================================== ===============================================

``own-checks`` failed on the clock check alone, as it must while the skew
misses its bound: every other check passed, and each broken input failed.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` (152 s) and ``make handoff-read`` (1,364 s) ran in the same
checkout on its own routed database while the sign-off command ran. The
read-back passed (``HANDOFF READ PASS: 9 sessions, 9 pin lists, 0
failures``) with the figures of the second release run's views under Views
of the release in runs/handoff_views.rst, the same routed database. ``make
flow-image`` drew ``doc/layout.png`` from it.

Layout checks alone
~~~~~~~~~~~~~~~~~~~

The whole run leaves ``placement``, ``macros``, ``grid``, ``routing``,
``power`` and ``ir`` until after the timing audit, as in the third whole run
(runs/signoff_third.rst). To judge them in this session, they ran alone on
the same checkout and layout, with ``goals``, ``levels`` and ``faults``,
from 23:20 to 00:49 UTC beside the whole run (``signoff run
signoff/mrx_rx.toml --only placement,macros,grid,routing,power,ir,goals,levels,faults
--out build/signoff_rest -j 4``)::

  PASS  placement    4 of 4 items passed, 426 s
  PASS  power        4 of 4 items passed, 3221 s
          note: activity is counted from 518.331 to 3020.33 ns of the run's 5084.06
  PASS  grid         7 of 7 items passed, 3457 s
  PASS  macros       11 of 11 items passed, 4242 s
  PASS  ir           2 of 2 items passed, 4536 s
          note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 108 points of power.sources
  PASS  routing      6 of 6 items passed, 5312 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        1 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  figures: die_area_um2=1.2799e+05 core_area_um2=1.2485e+05 cell_area_um2=20499 wire_length_um=2.5231e+06 power_mw=178.08
  SIGNOFF FAIL mrx_rx (not signed off): 6 passed; failed: goals; ...

Static IR drop is 1.76% on VDD (12.3 mV) and 2.33% on VSS (16.3 mV), against
the limit of 3%, the first figures on a coarse-gated layout (1.47% and
2.11% on 321d9cc). ``goals`` passed the die area (437.292 by 292.680 um,
127,986.6 um2, against at most 127,987) and had nothing to judge in the
four bench figures, which come from
the ``bench`` check that this run left out; they are judged in the whole
run. The power check's figure for the busy window at TT is 178.08 mW
(estimate), against 172.69 mW on 321d9cc.

Not run
~~~~~~~

- ``signoff run signoff/mrx_rx.toml --release``: the own row ``clock_skew``
  stands in ``signoff/pending``.

Second release run, on 96ddac2
------------------------------

The second release run was made on commit 96ddac2: the layout of 006bd5d,
whose placement holds only the port nets that join a port to one buffer
(runs/clock_balance.rst), with the records and a probe of 7928722 and
96ddac2 that change no input of the layout. The clone was made at 13:42 UTC.
Beside the run, the machine ran the hand-off views of the same checkout in
the first 25 minutes of the sign-off command; from 16:00, in a checkout of
their own, the layout, a run of the ``slack`` check and an early run of the
constraint fix below; and from 18:00 a local run of CI.

make signoff
~~~~~~~~~~~~

``make signoff`` (with ``SIGNOFF_JOBS=12``) ran as one command from
13:42:04 UTC until it was stopped by hand at 18:17:50 UTC (4 hours 36
minutes), before the sign-off command's verdict, so that this session could
land its records. It rebuilt every stage from synthesis to GDS in 12
minutes (synthesis 24 s, floorplan 4 s, scan swap 2 s, power grid 2 s,
placement 67 s, clock trees 266 s, routing 220 s, ECO round 113 s, then the
GDS merge: 179 cells, 0 errors). The ECO round ended with worst slacks of
+1.51 ps in setup at SS and +9.70 ps in hold at FF, and the routed DEF has
the same SHA-256 as that of 006bd5d. Then the three steps ran side by side:

- ``signoff-targets`` passed: 129,954 cells, 90,323 of them logic, 24,800
  flops, 3,142 clock gates, 44 macros, SLVT 2.91% of cells, 99.73% of flops
  behind clock gates (``TARGETS MET``).
- ``own-checks`` failed on the clock check's skew alone (Own checks, below).
- ``signoff-run``: see Sign-off command, below.

Sign-off command
~~~~~~~~~~~~~~~~

``signoff run signoff/mrx_rx.toml --out build/signoff_full --record -j 12``
started at 13:54 UTC, once the GDS was written. When it was stopped, after
4 hours 23 minutes, it had printed the lines below (notes shortened to
those that bear on a figure, and the reason of the ``lock`` line put in
other words), and it had spent the last two hours in the
timing audit, first of shift mode at SS (16:14 to about 18:12 UTC, on one
thread), then of functional mode at SS, which had run 5 minutes::

  N/A   lock         (the checkout held no locked limits to compare)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 116 s
          note: the design has 78531 of the 160000 cells planned
  PASS  design       14 of 14 items passed, 117 s
  PASS  structure    7 of 7 items passed, 144 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 1626 s
  PASS  equiv        6 of 6 items passed, 1629 s
  PASS  coverage     3 of 3 items passed, 1637 s
  PASS  placement    4 of 4 items passed, 1903 s
  PASS  rtl          7 of 7 items passed, 2573 s
          note: not a full proof: 55 of 82043 compare points rest on 20000 random cycles
  PASS  crossings    3 of 3 items passed, 3518 s
  PASS  gatesim      24 of 24 items passed, 3710 s
  PASS  mutants      2 of 2 items passed, 3944 s
          note: survivor 99 (control): rtl/mrx_xbar.sv:157: g_port[3].u_port.pull_select[3] stuck at 1
  PASS  drc          3 of 3 items passed, 4904 s
  PASS  grid         7 of 7 items passed, 6135 s
  PASS  electrical   13 of 13 items passed, 8123 s
  PASS  parasitics   3 of 3 items passed, 8129 s
  PASS  corners      11 of 11 items passed, 8140 s
  FAIL  slack        35 of 36 items passed, 8141 s
          fail output_hold/shift/FF: -0.0119 ns (at least 0), u_ctl_rst_sync.q$_DFF_P_/QN to scan_out[15];
          1 of 1697 endpoints miss, by 0.0119 ns in all
  PASS  lvs          7 of 7 items passed, 14696 s
  PASS  power        4 of 4 items passed, 15448 s

``electrical`` passes in all 13 items, so the slew of ``scan_en`` that
failed the first release run is closed by 006bd5d. ``slack`` fails on one
path (Shift-mode hold at ``scan_out[15]``, below). ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` (the timing audit),
``macros``, ``ir``, ``routing``, ``goals``, ``levels``, ``faults`` and
``record`` had not printed a line, so they are not judged on this layout,
and runs/signoff.csv was not written. With ``slack`` failed, the run could
not have ended in SIGNOFF PASS. The ``lock`` check, which compares
``signoff/mrx_rx.limits.toml`` with the locked limits, found none in this
checkout; it passes in CI, which has them.

The worst slacks of the run's timing sessions, in ps:

=========== ========== ========== ========== ==========
mode        setup SS   hold SS    setup FF   hold FF
=========== ========== ========== ========== ==========
func        +0.9       +24.5      +137.5     +9.9
shift       +5,549.2   +24.5      +5,719.1   -11.9
=========== ========== ========== ========== ==========

At TT, func setup is +91.6 ps and hold +16.3 ps, shift setup +5,661.5 ps
and hold +16.3 ps.

Own checks
~~~~~~~~~~

From the run's ``own-checks`` and ``signoff-targets``, unless named
otherwise.

====================================== ===============================================
check                                  result
====================================== ===============================================
idle power (``own-power``)             2.01% of full load (1.597 mW against 79.375 mW,
                                       estimates, TT), met; its broken input reads
                                       52.68% and fails
scan shift, 16 chains                  passed: 15 chains of 1,647 or 1,648 flops and
                                       one of 85, 200 or more bits each, 0 wrong; the
                                       broken input fails one chain
four-state reset check                 passed on the RTL and the synthesized netlist;
                                       the broken input leaves ``cpl_valid`` unknown
clock skew, ``clk`` (own bound 83.3)   179.9 ps at SS, 156.1 ps at FF, missed
                                       (``signoff/pending``)
insertion, ``clk`` (600 / 400 ps)      525.7 ps at SS, 339.6 ps at FF, met
``ctl_clk`` against its partners       -4.4 ps at SS, -28.4 ps at FF, within 41.7 ps
media pin order                        1,648 pins on the east edge in the order of
                                       ``flow/pins/media_east.txt``; a moved pin fails
flops behind clock gates, SLVT share   99.73% and 2.91% of 129,954 cells; the broken
                                       inputs read 50.00% and 40.00% and fail
utilization                            61.6% placed (``make flow-check`` in the same
                                       checkout), target 62%; the broken input reads
                                       73.6% and fails
route check                            0 router markers, setup +1.6 ps at SS, hold
                                       +7.0 ps at FF (``make route-check`` in the same
                                       checkout)
====================================== ===============================================

``own-checks`` failed on the clock check alone, as it must while the skew
misses its bound: every other check passed, and each broken input failed.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` (72 s) and ``make handoff-read`` (1,272 s) ran in the same
checkout on its own routed database at the start of the sign-off command.
The read-back passed (``HANDOFF READ PASS: 9 sessions, 9 pin lists, 0
failures``); its figures are under Views of the release in
runs/handoff_views.rst. ``make flow-image`` drew ``doc/layout.png`` from the
same database.

Shift-mode hold at ``scan_out[15]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's shift-mode session at FF found one hold miss, at the
output ``scan_out[15]``, whose path runs from ``u_ctl_rst_sync.q``, the last
register of chain 15, through one output buffer::

  Startpoint: u_ctl_rst_sync.q$_DFF_P_ (rising edge-triggered flip-flop clocked by ctl_clk)
  Endpoint: scan_out[15] (output port clocked by clk)
     0.2472 ^ u_ctl_rst_sync.q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3029   data arrival time
     0.3148   data required time
    -0.0119   slack (VIOLATED)

Chain 15 holds the 85 ``ctl_clk`` registers, and the functional
constraints time its two ports against ``ctl_clk``, the others against
``clk``. The shift constraints timed every scan port against ``clk``. On
this layout the ``ctl_clk`` tree reaches its registers at FF 28 ps before
the mean of the ``clk`` registers it exchanges data with (own clock check,
-28.4 ps), so a path of one register and one buffer falls short of the zero
hold budget taken at the mean ``clk`` arrival. In the first release run the
gap was 12.7 ps and the same path passed. The flow's repairs time
functional mode only, where the port is timed against ``ctl_clk`` and
passed with +49.6 ps, so they did not see it.

3073192 times chain 15's ports against ``ctl_clk`` in shift mode too, as in
functional mode; the layout does not read the shift constraints and is not
changed. A run of the ``slack`` check alone on the layout rebuilt from a
clean checkout of 3073192 (the same routed DEF, by SHA-256), with its own
``--out``, from 16:19 to 17:32 UTC beside the release run, gave::

  PASS  slack        36 of 36 items passed, 4333 s
  figures: period_ns=0.8333 setup_slack_ns=0.000938 hold_slack_ns=0.009877

=================================== =============== ===============
shift mode, FF, hold (ps)           96ddac2         3073192
=================================== =============== ===============
``scan_out[15]``                    -11.9           +49.6
``scan_in[15]`` to chain 15         +78.8           +17.3
worst of the mode                   -11.9           +9.9
=================================== =============== ===============

At SS the two ports pass with +97.9 and +39.9 ps in hold and more than
5,750 ps in setup. The early run of CI's steps on the placed DEF of the
same checkout (``make early-place``, 8 minutes, 17:33 to 17:41 UTC) passed
``placement``, ``exceptions``, ``constrained`` and ``sdc`` with the changed
constraints. A local run of ``.ci/run`` on a fresh clone of 3073192, with
an empty home folder, passed from 17:52 to 18:23 UTC (1,826 s, beside the
release run's timing audit)::

  ci: 9 passed, 0 failed

The whole sign-off run has not been made on 3073192.

Not run
~~~~~~~

- ``signoff run signoff/mrx_rx.toml --release``: the own row ``clock_skew``
  stands in ``signoff/pending``, and the run did not pass.

First release run, on 4b0fec0
-----------------------------

The first release run was made on commit 4b0fec0: the RTL of c2c3808
(coarse clock gates, runs/idle_power.rst) with the clock balancing and port
net holds of d2f06ed (runs/clock_balance.rst). Everything below was run on
one checkout of that commit, cloned into an empty folder with ``build/`` a
link to an empty folder, on a machine of 15 cores and 47 GB. The run did not
give SIGNOFF PASS: the sign-off command's ``electrical`` check failed on the
slew of ``scan_en``, and the run was stopped before its verdict. 4b0fec0 is
therefore not released as signed off; the next release run is to be made on
006bd5d or later, which corrects the failure (Sign-off command, below).

make signoff
~~~~~~~~~~~~

``make signoff`` ran as one command from 02:55:32 to 03:42:54 UTC (2,842 s)
and ended with exit 2::

  signoff: signoff-run failed
  signoff: own-checks failed
  signoff: 1 passed, 2 failed

It rebuilt every stage from synthesis to GDS in about 12 minutes
(floorplan 6 s, scan swap 2 s, power grid 3 s, placement 62 s, clock trees
258 s, routing 205 s, ECO round 102 s, then the GDS merge: 179 cells, 0
errors). The routed DEF has the same SHA-256 as that of the run of d2f06ed
in runs/clock_balance.rst. Then the three steps ran side by side:

- ``signoff-targets`` passed: 122,408 cells, 90,479 of them logic, 24,800
  flops, 3,142 clock gates, 44 macros, SLVT 3.11% of cells, 99.73% of flops
  behind clock gates (``TARGETS MET``).
- ``signoff-run`` was killed by the kernel's out-of-memory killer about half
  an hour in, after ``lock``, ``rebuilt``, ``size``, ``design`` and
  ``structure`` had passed. Beside it the machine ran the project's own
  checks, a CI test of the head, a run of the sign-off slack check on the
  same layout and the hand-off read-back, although a whole run needs the
  machine to itself. The sign-off command was therefore run
  again alone on the same build (below).
- ``own-checks`` failed on the clock check: its SS session stopped on a
  garbled parasitics file (``STA-1670 ... clock_report_slow.spef line
  3406701, syntax error``), because the same check on its broken input,
  run beside it, wrote the same file. 1dfd67e gives the broken-input run a
  file of its own. Every other own check passed, each -bad target failed on
  its broken input as it must, and the FF session of the clock check ran to
  its end (skew over the bound, below).

Sign-off command
~~~~~~~~~~~~~~~~

``signoff run signoff/mrx_rx.toml --out build/signoff_full --record -j 14``
ran alone on the same build from 03:50:15 UTC. It was stopped by hand at
06:40:01 UTC, after 2 hours 50 minutes, so that the session could land its
records in time; it printed no verdict. The lines below are the run's own,
with the notes shortened to those that bear on a figure::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 99 s
  PASS  size         2 of 2 items passed, 101 s
          note: the design has 78531 of the 160000 cells planned
  PASS  structure    7 of 7 items passed, 115 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 517 s
  PASS  crossings    3 of 3 items passed, 2264 s
  PASS  placement    4 of 4 items passed, 2356 s
  PASS  coverage     3 of 3 items passed, 2447 s
  PASS  bench        16 of 16 items passed, 2568 s
  PASS  rtl          7 of 7 items passed, 2985 s
          note: not a full proof: 55 of 82043 compare points rest on 20000 random cycles
  PASS  gatesim      24 of 24 items passed, 3471 s
  PASS  mutants      2 of 2 items passed, 3956 s
          note: survivor 99 (control): rtl/mrx_xbar.sv:157: g_port[3].u_port.pull_select[3] stuck at 1
  PASS  drc          3 of 3 items passed, 4126 s
  PASS  lvs          7 of 7 items passed, 4948 s
  PASS  grid         7 of 7 items passed, 5724 s
  PASS  macros       11 of 11 items passed, 7067 s
  PASS  parasitics   3 of 3 items passed, 7758 s
  FAIL  electrical   7 of 13 items passed, 7758 s
          fail slew/func/SS: 3101 pins over; worst clockgate$_1746/SE 58.81 ns (at most 0.32), ...
          (the same 3,101 pins in func and shift at SS, TT and FF, up to 62.62 ns at FF)
  PASS  slack        36 of 36 items passed, 7762 s
  PASS  corners      11 of 11 items passed, 7762 s
  PASS  power        4 of 4 items passed, 8321 s

When it was stopped, the timing audit of func at SS, which decides ``sdc``,
``constrained``, ``exceptions`` and ``clocks``, had run 31 minutes on one
thread (it took 101 minutes in the third whole run). ``ir``, ``routing``,
``goals``, ``levels``, ``faults`` and ``record`` had not been reached, so
runs/signoff.csv was not written. With ``electrical`` failed, the run could
not have ended in SIGNOFF PASS.

The worst slacks in the run's timing sessions: func setup +7.4 ps at SS,
hold +25.2 ps at SS and +10.0 ps at FF; shift setup +5,577 ps at SS, hold
+10.0 ps at FF. The port buffers of every input and output pass (the
``port_buffers`` item of ``electrical``), so the miss of 321d9cc is closed.

``electrical`` fails on the slew at the test enables (SE) of 3,100 clock
gates and one more pin: ``scan_en`` drives them all with no buffer. The
placement step of d2f06ed holds every port net once ``buffer_ports`` has
run, but ``buffer_ports`` passes ``scan_en`` by, since the constraints hold
it at 0 there, so the held net was the port's whole fan-out and no repair
could buffer it. In 321d9cc, where nothing was held, the repairs had built a
buffer tree on it and the check passed. 006bd5d holds only a port net that
joins its port to one buffer alone; on its layout ``scan_en`` drives two
buffers, and a run of the ``electrical`` check alone (stopped before its
verdict, when the session landed) found in its func sessions at SS, TT and
FF no pin over the slew limit (worst slack +37 ps at SS, at
``hold47305/A``, +66 ps at TT and +76 ps at FF; runs/clock_balance.rst). No whole sign-off run was made
on that layout in this session.

Own checks
~~~~~~~~~~

From the release run's ``own-checks`` unless named otherwise. The clock
check at SS is from ``make own-clocks`` with the script of 1dfd67e on the
same layout (the routed DEF of d2f06ed, with the same SHA-256).

====================================== ===============================================
check                                  result
====================================== ===============================================
idle power (``own-power``)             1.87% of full load (1.430 mW against 76.326 mW,
                                       estimates, TT), met; its broken input reads
                                       54.59% and fails
scan shift, 16 chains                  passed: 15 chains of 1,647 or 1,648 flops and
                                       one of 85, 200 or more bits each, 0 wrong; the
                                       broken input fails one chain
four-state reset check                 passed on the RTL and the synthesized netlist;
                                       the broken input leaves ``cpl_valid`` unknown
clock skew, ``clk`` (own bound 83.3)   179.6 ps at SS, 122.3 ps at FF, missed
                                       (runs/clock_balance.rst)
insertion, ``clk`` (600 / 400 ps)      510.3 ps at SS, 316.0 ps at FF, met
``ctl_clk`` against its partners       +16.3 ps at SS, -12.7 ps at FF, within 41.7 ps
media pin order                        1,648 pins on the east edge in the order of
                                       ``flow/pins/media_east.txt``; a moved pin fails
flops behind clock gates, SLVT share   99.73% and 3.11% (``signoff-targets``); the
                                       broken inputs read 50.00% and 40.00% and fail
utilization                            61.6% placed (``make flow-check`` in the same
                                       checkout), target 62%; the broken input fails
route check                            0 router markers, setup +5.6 ps at SS, hold
                                       +10.2 ps at FF (``make route-check`` in the same
                                       checkout)
====================================== ===============================================

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` (133 s) and ``make handoff-read`` (1,170 s) ran in the same
checkout on its own routed database while the release run went on. The
read-back passed (``HANDOFF READ PASS: 9 sessions, 9 pin lists, 0
failures``); its figures are under Views of the release in
runs/handoff_views.rst.

Not run
~~~~~~~

- ``signoff run signoff/mrx_rx.toml --release``: the own row ``clock_skew``
  stands in ``signoff/pending``, so the release bars were not applied.
