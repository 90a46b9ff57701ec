Port registers at the clock tree and the layout of a2ffeed
==========================================================

The routed layout of aa656a6 failed sign-off's ``clocks`` check at SS on
five port registers (runs/port_faults.rst). This record gives the cause, the
changes to the clock tree step and the ECO round in a2ffeed, the trial runs
on the way, and the layout of a2ffeed with its whole sign-off run, which
ends in ``SIGNOFF PASS``. The RTL is that
of 680a903 throughout, so synthesis and placement are those of aa656a6.

Cause
-----

Sign-off holds every register on a port path within 5% of the period
(41.7 ps) of the mean ``clk`` arrival at each corner. The port registers are
the captures of paths from the inputs (all but the clocks, the held scan
enable and the two resets, which are timed by a maximum delay alone) and the
launches of paths to the outputs, 2,475 ``clk`` registers here. A session of
the tree step's estimate on the database of aa656a6 found the same 2,475.

Two steps had put port registers near the bound:

- The tree step balances register groups to the mean by their group means
  and has no aim for single registers. The gate of bank 4's stash
  registers 175 to 181 drives seven registers over 70 um through three
  levels of BUFx12f. Registers 175 to 179, the heads of scan chains 2, 3
  and 8 and the tails of chains 4 and 5, lie at the south edge beside the
  scan ports, and came 43.0 ps after the mean at the tree estimate and
  44.5 ps after it in sign-off.
- The ECO round delays early captures without regard to port registers.
  Three BUFx2 took the completion queue's count registers from 7.8 ps
  before the mean at the tree estimate to 40.2 ps after it in sign-off,
  1.5 ps inside the bound.

Against sign-off's arrivals the tree estimate was 4.5 ps early on average
and never more than 12.5 ps late for a port register that no later step
moved.

Changes
-------

a2ffeed finds the port registers in the layout's own sessions by their
fan-in and fan-out at the ports (``port_registers`` in flow/settings.tcl)
and holds them:

- at the tree step, each one estimated more than 28 ps from the mean at SS
  is mended: an early net's port registers get a delay buffer, and late
  ones try each net above their own, one buffer at a time up to their gate,
  and stay where they arrive earliest with clock edges within 50 ps;
- in the ECO round, a capture delay buffer that puts the port registers of
  its net more than 35 ps after the mean is taken back, and one for the
  registers of the short paths alone is tried instead.

Holding the completion queue back cost setup, and the trial runs below
found two more causes of misses, so the ECO round also

- takes out each hold buffer on a path within the setup margin (30 ps) at
  SS where the hold slack through it at FF is at least 30 ps, and
- ends with one setup round that may swap a cell's threshold voltage,
  followed by the hold repair.

Trial runs
----------

Each row is a run of the tree step or the ECO round on the same placement;
slacks are the flow's own at the end of the ECO round, in ps.

============================================ ============ ============ =============================
change                                       worst port   setup SS     worst endpoint
                                             register,
                                             tree
============================================ ============ ============ =============================
tree step moves late ones one buffer up      +43.1        not routed   one buffer up, the stash
                                                                       registers' edges were 57 and
                                                                       59 ps, and the moves were
                                                                       undone
tree step searches up to the gate            +23.1        -14.4        completion queue count and
                                                                       clock gate enables
ECO takes back buffers by measure            +23.1        -11.4        clock gate enables
hold buffers out, 200 worst paths            +23.1        -10.4        clock gate enable
hold buffers out, 5,000 paths                +23.1        -1.7         clock gate enable, no hold
                                                                       buffer on the path
closing round with threshold swaps (a2ffeed) +23.1        +14.0        (met)
============================================ ============ ============ =============================

The stash registers came 10.0 and 7.7 ps before the mean two buffers up,
with edges of 21 and 25 ps. On the paths into the clock gate enables, the
tree step's hold repair had left 40 to 56 ps of hold buffers, whose hold
slack at FF was 31 ps and more once routed. The search over 200 paths
missed most of them, because the scan input links, with their own chains of
hold buffers, fill the list near zero slack. The closing round swapped 185
cells to SLVT and resized 86.

Layout of a2ffeed
-----------------

The flow reached the routed layout from the placement of aa656a6 in clock
tree 167 s, detailed routing 88 s and ECO round 96 s. The tree step gave 3
delay buffers to the early output registers of the link credits and moved
two nets of stash registers two buffers up. The ECO round put in 58 capture
delay buffers and took 7 of them back, took out 124 hold buffers, and made
403 drivers into the macros at least x8. The routed DEF (SHA-256
e33e9aafe3444aee) came out the same from an empty build folder in a clean
checkout of 5e1966a.

The route check gave, in ps, with 0 router markers and no unrouted net:

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     +13.1     +26.7
func   FF     +155.5    +10.3
shift  SS     +5,556.7  +26.7
shift  FF     +5,722.1  +10.3
====== ====== ========= ========

Its broken input failed as before, on a supply pin, overlapping macros,
setup at SS (-2,008.9 ps) and shift-mode hold at FF (-1,689.5 ps).

The port registers lie from 22.3 ps before to 28.5 ps after the mean
arrival of 509.5 ps at SS in the router's extraction, the reset
synchronizer and the port's outstanding counts the latest.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/mrx_rx.toml --out build/signoff_full --record -j 14``
ran on that build in the checkout of 5e1966a from 03:43:47 UTC, and ended
at 08:40 UTC after 4 hours 56 minutes (17,788 s).
For part of that time the machine also ran the project's own checks, the
hand-off views, a separate run of the timing checks, a local CI run and a
testbench build. The kernel's out-of-memory killer stopped the separate
timing run's audit session and two of the CI run's compile jobs at about
05:50; both runs were then stopped by hand, and the whole run, which
alone kept its processes' default priority for that killer, went on. The
lines below are the run's own, with the notes left out::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 61 s
  PASS  structure    7 of 7 items passed, 94 s
  PASS  design       14 of 14 items passed, 105 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 232 s
  PASS  equiv        6 of 6 items passed, 469 s
  PASS  crossings    3 of 3 items passed, 2770 s
  PASS  lvs          7 of 7 items passed, 2864 s
  PASS  bench        16 of 16 items passed, 3077 s
  PASS  rtl          6 of 6 items passed, 3129 s
  PASS  coverage     3 of 3 items passed, 3166 s
  PASS  grid         7 of 7 items passed, 3527 s
  PASS  drc          3 of 3 items passed, 4691 s
  PASS  mutants      2 of 2 items passed, 4852 s
  PASS  gatesim      24 of 24 items passed, 5113 s
  PASS  macros       11 of 11 items passed, 6815 s
  PASS  power        4 of 4 items passed, 7341 s
  PASS  electrical   13 of 13 items passed, 8558 s
  PASS  parasitics   3 of 3 items passed, 8564 s
  PASS  slack        36 of 36 items passed, 8567 s
  PASS  corners      11 of 11 items passed, 8567 s
  PASS  ir           2 of 2 items passed, 13654 s
  PASS  exceptions   3 of 3 items passed, 17328 s
  PASS  constrained  19 of 19 items passed, 17329 s
  PASS  clocks       16 of 16 items passed, 17329 s
  PASS  sdc          21 of 21 items passed, 17330 s
  PASS  routing      6 of 6 items passed, 17788 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mrx_rx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed or had nothing to judge, and the run ends in
``SIGNOFF PASS``. Its func audit at SS took 76 minutes (06:11 to 07:27 UTC)
and its shift audit at SS 60 minutes, both on one thread. The run wrote its
figures to runs/signoff.csv, committed with this record.

In the run's extraction the worst setup path at SS runs from
``u_xbar.write_data[344]`` into a data pin of a macro of bank 3, +4.3 ps,
against +13.1 ps in the route check on the router's extraction: the known
gap on long wires into the macros. The port registers lay from 22.1 ps
before to 27.4 ps after the mean of 512.5 ps at SS, against 44.5 ps after it
on aa656a6.

=========================================== ==================== ====================
item                                        aa656a6, in parts    a2ffeed, whole run
=========================================== ==================== ====================
setup, func, SS                             +7.5 ps              +4.3 ps
hold, FF                                    +10.1 ps             +9.5 ps
setup, shift, SS                            +5,559.7 ps          +5,557.4 ps
port registers from the clk mean, SS        +44.5 ps, failed     +27.4 ps
static IR drop, VDD and VSS                 1.61%, 2.23%         1.63%, 2.58%
total power, TT (sign-off estimate)         177.45 mW            175.41 mW
mutants caught, all and control             27/30, 17/20         27/30, 17/20
=========================================== ==================== ====================

The mutant survivors of this run and the cases that catch two of them are
in tests/cases/bench_runs.rst (Survivors of the draw at 5e1966a).

Not done
--------

- The check's copies of mutant survivors 4 and 97 survive the new cases,
  and which slot pair, source and row they change has not been traced.
- The ``clk`` skew still misses the project's own bound of 83.3 ps (180.1
  ps at SS); the port register window moves only port registers.
- The flow repairs no shift-mode hold, and its router's extraction reads
  long wires into the macros faster than sign-off's (13.1 ps against 4.3 ps
  here).
