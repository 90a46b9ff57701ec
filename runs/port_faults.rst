Faults at the ports and the layout of aa656a6
=============================================

Directed cases at the block's ports on the RTL of 734fd8a found four faults
(doc/design_review.rst, F1 to F4). This record gives the causes, the
mends, the tests that fail without them, the trial layouts, and the routed
layout of aa656a6, which holds all of them and the four rules that the
replay models added.

Faults and mends
----------------

F1. The received table marked every accepted header's number, whatever its
outcome, and classification took a received number to mean that the write's
own completion was cached. A write that reused the tag of a completed write
to the same address and failed the poison, LD-ID or range check had a clean
retry that found the older completion and got a replayed Cmp, with no media
write. 0e72a5b adds a mark for each number whose first copy failed a check,
lets such a copy erase the completion of its key at its index, and gives a
marked retry a new write on an invalid index and error code 5 otherwise
(plan, Rules for the RTL, step 6).

The replay models, run with failed first copies, refuted that rule in four
ways, and 680a903 adds the four rules that remove them (plan, Rules the
models add). A write that executes with ``replay`` set is matched only by
headers with ``replay`` set. An unmarked replay that finds its index invalid
is refused with code 5. A replay whose number was not received sets the mark
until it executes. A failed write's erase compares its key with the
youngest cache write into its index among the headers one to three cycles
ahead of it.

F2. A read acknowledge reached the tracker entries two cycles after the pins
and was judged against the entry as it was then, so an entry allocated in
the cycle between was freed. 0e72a5b ignores an acknowledge for an entry
allocated in either of those two cycles.

F3. A retry left the ingress queue only while the free pending entries
outnumbered the headers in cycles 2 to 5. With four entries and a full
stream this never held, and every retry waited for a gap. 0e72a5b gives the
pending buffer seven entries under the same rule.

F4. The route check timed functional mode only. bca86b8 adds the shift
constraints at SS and FF on the same extraction.

Tests
-----

The testbench cases were written from the interface specification and the
fault report's inputs (tests/cases/bench_runs.rst, runs ``checks``,
``backpressure`` and ``fill``).

=================== ========================================= ============================================
case                RTL of 734fd8a                            RTL of 4c056bb
=================== ========================================= ============================================
``failed_copy``     every case fails: replayed Cmp (kind 2)   passes at depths 72 and 224, in the simulator
                    where a new write or code 5 is due        and in Verilator
``read_ack_race``   fails for the acknowledge in cycle 1 or   passes at depths 72 and 224
                    2: two read commands name one entry
``retry_rate``      2,799, 2,662 and 2,603 requests in 3,000  3,000 in each window (1,000 per kcycle)
                    cycles at 10%, 25% and 50% retries
``random``, seed 1  fails: a clean retry of a poisoned tag    passes, and with seeds 2 to 10
                    reuse gets the earlier write's Cmp
=================== ========================================= ============================================

The sign-off command's ``design`` and ``bench`` checks alone passed on the
RTL and testbench of 97e97c2 (bench 16 of 16 items). On the RTL of 680a903,
with the four rules of the replay models, the reference model of 505e799
and the models' counterexamples as directed cases (080457d), every run
passes at depths 72 and 224 in both simulators, and each new case fails on
the RTL of 4c056bb or on a copy with one rule broken
(tests/cases/bench_runs.rst, Results on the RTL of 680a903).

For F4, on the routed layout of afb0558 the route check gave, in ps:

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     +3.1      +15.7
func   FF     +154.3    +10.4
shift  SS     +5,577.9  +15.7
shift  FF     +5,744.0  +10.4
====== ====== ========= ========

Its broken input now also gives ``scan_out[15]`` a shift-mode minimum
output delay of -2 ns and fails with
``FAIL hold-shift-fast: worst -1692.8 ps``. The check takes about 27 s and
4.0 GB, up from 19 s and 2.3 GB.

Trial layouts
-------------

Synthesis of 0e72a5b gave 86,256 cells, up from 79,952, and the flow
reached the routed layout in the same stage times as before. The route
check failed setup at SS by 13.4 ps, on 196 endpoints, almost all the clock
gate enables of the failure mark rows::

  Startpoint: u_ingress.pin_seq[8]$_DFFE_PP_
  Endpoint: u_ingress.g_mark[10].u_gate.u_icg
        -13.4   slack (VIOLATED)

The rows were loaded only for a number not yet received, so the received
table's lookup lay in every row's gate enable. 4c056bb loads a row on every
accepted header and keeps the mark of a received number through the data,
which took the lookup out of the enables. Synthesis then gave 88,722 cells.

That layout's detailed routing took 1,484 s, against 86 s before. Global
routing left 6% of the die above what detailed routing can fill, most of it
in the pin channel between two macros of bank 6 at the south edge
(x = 236 to 241 um), where M6 carries the horizontal wires.

The route check then failed by 8.5 ps on scan input paths, which sign-off
met. Its session reads the constraints before the parasitics, so the
register that the port budgets count from is chosen on unextracted arrivals
(listed below under Not done). The sign-off command's ``slack`` check alone
gave one miss::

  fail setup/func/SS: -0.021795 ns (at least 0), u_xbar.write_data[230]$_DFFE_PP_/QN to
    g_bank[3].u_bank.g_data[1].u_data_ram.u_macro/wd_in[102]; 1 of 61013 endpoints miss

The ECO round's own timer read that path at +5.3 ps. Its wires run through
small inverters and buffers (INVx2, BUFx2, INVx3 driving 17 to 37 fF), and
the router's extraction read them about 27 ps faster than the extraction
that sign-off makes. A setup margin alone (30 ps) took the path to -12.8 ps,
because the repair stops once its steps cost more area than they gain.
572253a keeps the margin and makes every inverter and buffer of a path into a
macro data pin that is not a hold buffer at least x8 (69 cells).

=========================== ============ ============ =========== ============
layout                      cells, synth route check  extraction  hold FF,
                                         setup SS     as sign-off route check
=========================== ============ ============ =========== ============
0e72a5b                     86,256       -13.4        not run     -6.9
4c056bb                     88,722       -8.5         -21.8       +6.5
4c056bb, 30 ps margin       88,722       -6.6         -12.8       +6.5
572253a (0b74299)           88,722       +2.2         +3.8        +10.3
=========================== ============ ============ =========== ============

"Extraction as sign-off" is an OpenROAD session that extracts the routed
DEF with the kit's via resistance and times functional mode at SS with one
corner loaded, as the sign-off command does. On 4c056bb it gave the same
-21.8 ps as the ``slack`` check.

Layout of aa656a6
-----------------

Synthesis of 680a903 gave 89,727 cells, 26,199 of them registers, and the
flow reached the routed layout in 6 minutes (placement 47 s, clock tree
147 s, detailed routing 102 s, ECO round 81 s). Two changes to the flow came
first.

On the layout of 680a903 the ECO round left ``cpl_ready``'s path into the
completion queue count 34.6 ps short of setup at SS. Its register was
clocked 95 ps before the mean arrival that the port's budget counts from,
and the round that delays early captures took no path from an input port.
49fe4b4 treats such a path as launched at that mean arrival and reads the
constraints again in each round, because the delay buffers of a round move
the mean.

The route check then read the constraints before the parasitics, so its
port budgets counted from a register chosen on unextracted arrivals, and its
scan input slacks came out up to 15 ps below sign-off's. aa656a6 reads both
modes' constraints again once the parasitics are in.

The routed DEF of aa656a6 (SHA-256 73474a3048e47f8c) was made twice from
the same files, once step by step in the worktree of the change and once
from an empty build folder, and came out the same. The route check on it
gave, in ps:

====== ====== ========= ========
mode   corner setup     hold
====== ====== ========= ========
func   SS     +2.3      +28.0
func   FF     +152.7    +10.5
shift  SS     +5,555.1  +28.0
shift  FF     +5,723.2  +10.5
====== ====== ========= ========

with 0 router markers and no unrouted net. The sign-off command ran in
parts on a clean checkout of aa656a6 with that build, each with its own
output folder, from 22:10 UTC. The part with the layout checks was killed
by the kernel's out-of-memory killer at 22:44, after ``grid``,
``placement``, ``lvs`` and ``macros`` had passed, while the project's own
checks and a testbench build ran beside it, and its other checks ran again
from 23:58. The bench part ran from a checkout of 69dd38b, which adds the
models' counterexamples to the testbench and changes no RTL or layout input.
A local CI run of 6631454, with the same RTL and testbench, judged
``bench``, ``coverage`` and ``mutants`` (9 passed, 43 min 42 s).

=================================================== ===================================================
checks                                              result
=================================================== ===================================================
``corners``, ``parasitics``, ``slack``,             pass; setup +7.5 ps func at SS
``electrical``                                      (``mp0_pull_valid`` to a port's outstanding count),
                                                    +5,559.7 ps shift at SS, hold +10.1 ps at FF in
                                                    both modes, outputs in shift +41.8 ps at FF;
                                                    electrical 13 of 13
``lock``, ``rebuilt``, ``design``, ``size``,        pass (synthesis 89,683 cells by the ``size``
``equiv``, ``rtl``, ``structure``, ``crossings``,   count); ``rtl`` proved every compare point;
``record``                                          ``goals`` cannot judge in a partial run (no
                                                    bench or die figure); ``frozen`` and ``levels``
                                                    N/A
``grid``, ``placement``, ``lvs``, ``macros``,       pass; ``antenna`` N/A (no rules in the kit)
``routing``, ``drc``
``power``, ``ir``                                   pass; 177.45 mW in total at TT (estimate),
                                                    89.97 mW of it in the macros; VDD 1.61%, VSS
                                                    2.23%
``sdc``, ``constrained``, ``exceptions``            pass, after 3 h 4 min (func audit 67 minutes)
``clocks``                                          fail at SS, 15 of 16 items: 5 of 2,475 port
                                                    registers over 41.7 ps from the mean (below)
``bench``, ``coverage``, ``mutants``                pass in the local CI run; bench 16 of 16, lines
                                                    100%, branches 99.6%, mutants 27 of 30 and 17
                                                    of 20 (control)
``gatesim``, ``goals``                              not reported when this record was written
=================================================== ===================================================

The ``clocks`` miss is at five registers of bank 4's stash, the heads of
scan chains 2, 3 and 8 and the tails of chains 4 and 5, which are port
registers through ``scan_in`` and ``scan_out``::

  fail port_skew/func/SS/clk: 0.044505 ns (at most 0.041665),
    g_bank[4].u_bank.stash[175]$_DFFE_PP_/CLK at 0.5606, mean 0.5161;
    5 of 2475 port registers over

At TT and FF the same register is 38.2 ps and 34.9 ps from the mean and
passes. On the layout of 74ef600 15 registers of the completion and credit
outputs missed by up to 1.0 ps. The cause is the one given in
``signoff/pending``, and the fix in the clock tree stage has not been made.

The project's own checks and the netlist targets ran in a checkout of main
with the same layout. All passed, and each broken input failed, but the
clock check: the ``clk`` registers spread over 181.4 ps at SS and 128.2 ps
at FF against the bound of 83.3 ps (154.5 and 119.9 ps on 74ef600), with
insertion 540.0 ps at SS. Idle power is 2.34% of full load (estimates, TT),
16 scan chains shift, the four-state reset check and the function proof
pass, 99.74% of the flops are gated, SLVT cells are 4.39%, the placed
utilization is 62.8%, and the media pins keep their order. The hand-off
views were read back (runs/handoff_views.rst).


Not done
--------

- No whole sign-off run was made on this layout, so ``goals`` and
  ``record`` did not judge its figures together, and the run gave no
  verdict. ``gatesim`` had not reported when this record was written.
- ``clocks`` fails at SS on five scan chain ends (above), and the ``clk``
  skew misses the project's own bound; both stand in ``signoff/pending``.
- The router's extraction and sign-off's differ by up to about 27 ps on
  long nets into the macros. The ECO round's margin and driver sizes cover
  the paths seen here, and no check in CI uses sign-off's extraction.
