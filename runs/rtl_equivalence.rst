Compare points of the RTL check left to random cycles
=====================================================

The sign-off command's ``rtl`` check compares the final netlist with the RTL
register by register. A compare point that its prover leaves undecided rests
on 64 random runs of 20,000 cycles, and the check still passes, with a note.
In the whole sign-off run of the routed layout of 006b92c (Second whole
sign-off run, section Checks) the note read:

::

  note: not a full proof: 55 of 82013 compare points rest on 20000 random cycles (u_alloc.part[0], u_alloc.part[10], u_alloc.part[12] and 52 more)

The check's list of open points (``points.txt`` in its folder) names three
structures, of which the allocator's sweep counts are only the first:

================================== ===== ==============================================================
registers                          bits  logic in front of them
================================== ===== ==============================================================
``u_alloc.part``                   40    free lines of one bank in the two rows of a sweep step, a
                                         count of 32 bits (bits 0 to 4 of all eight banks; bit 5 was
                                         proved)
``u_tracker.in_use``               7     entries in use, a count of 72 bits (bit 7 is constant)
``u_cpl_cache.l4_syndrome``,       7     syndrome and overall parity of the word read from the
``l4_parity``                            completion cache, behind the read multiplexer
``u_cpl_cache.insert_code[0]``     1     overall parity of the encoded insert word
================================== ===== ==============================================================

The synthesized netlist of 006b92c gives the same 55 points. It was written
to a DEF by the floorplan stage alone and checked with ``signoff run
--only rtl`` on a configuration that names that DEF (1,412 s on 2 cores).

Cause
-----

The RTL writes each count as a chain that adds one bit at a time. Synthesis
builds sums that feed each other as one adder tree with one carry network,
of a shape that it chooses by timing. The prover matches inner nets that are
equal in both designs and proves what is left by SAT. None of the chain's
partial sums (the count of the first k bits) exists in the adder tree, and a
count of 32 bits is too hard for SAT at the check's effort. Trials on small
modules cut from the RTL showed the same: a count of 16 bits was proved and
one of 32 was not, and a balanced tree of additions in the text gave the same
adder tree and stayed open.

The RTL writes each check bit of the completion cache as its own XOR chain,
and the overall parity of the insert word as the XOR of data bits and of the
check bits, which contain the same data bits again. Synthesis shares one XOR
network among the check bits and builds the overall parity from it in a form
of its own, so again no inner net of the netlist matches one of the text.

The check has no setting for its prover's effort. ``patience = 3``, set since
the whole run, left the same 55 points open, and a ``[[retimed]]`` entry would
only add points to the random runs. The synthesis setting that leaves out the
rewrites hardest to prove did not change the adder tree of a 32-bit count
(Tools, section Equivalence).

A structure that closes the proof
---------------------------------

Synthesis keeps adders and XOR networks that the text writes out in gates in
the text's shape. Written so, the three structures are proved:

- each count as a tree of ripple adders in gates (a ``count_ones`` function
  in ``mrx_pkg``, used by the allocator and the tracker);
- the syndrome and parity of a code word as one tree over aligned blocks of
  positions, each block carrying its parity and the syndrome of its inner
  positions, used by both the encoder and the read side of the completion
  cache.

The change was first made on copies of the RTL, while the RTL stayed frozen
at 006b92c, and was applied later to the RTL of 5d4c21a (section Applied). Each new
function was proved equal to the one it replaces (a miter of the old and new
functions, reduced to a constant by BDDs). On a copy of 4c12cc3 with the
change, these runs were made:

=================================================== ================== ==================
figure                                              006b92c            006b92c with the
                                                                       change
=================================================== ================== ==================
``rtl`` check, synthesized netlist: points left to  55 of 82,013       0 of 82,013
random cycles
registers whose next state was proved               24,782 of 24,837   24,837 of 24,837
time of the check (2 cores)                         1,412 s            632 s
cells, buffers and ties aside                       87,836             88,764
standard-cell area, synthesis (um2)                 14,476             14,590
SLVT share, synthesis                               1.84%              2.95%
synthesis estimate of the clock                     met by 1 ps        met by 22 ps
project's own equivalence rule                      proved (routed     proved (synthesized
                                                    netlist, CI)       netlist, 72 s)
bench in Verilator, 12 runs                         12 passed (CI)     12 passed
bench in the four-state simulator, 12 runs          12 passed          12 passed
four-state reset check, RTL and synthesized netlist passed             passed
=================================================== ================== ==================

The 928 more cells are about 1% of the block. Part of them are the written
adders (in the trial at a loose clock a count of 32 bits took 101 cells,
against 44 for the chain), and any change of the text also redraws cells
elsewhere, as the estimate of the clock, moved by 21 ps, shows.

Routed netlist
--------------

The routed netlist of 006b92c shows the same weakness: the whole sign-off
run's ``rtl`` check left the 55 points above to random cycles. Its ``equiv``
check, which proves the routed netlist against the synthesized one, left no
point open, and the project's own equivalence rule proved the routed netlist
against the RTL in CI. The 55 points are thus proved by the project's own
check, whose proof follows the stages of synthesis, and not by the sign-off
command's.

The changed RTL was taken through the whole flow on the same copy (4
threads) and its routed layout checked with ``signoff run --only rtl,equiv``:

=================================================== ================== ==================
figure                                              006b92c, run C of  006b92c with the
                                                    Second routed      change
                                                    layout
=================================================== ================== ==================
``rtl`` check, routed netlist: points left to       55 of 82,013       0 of 82,013
random cycles
``equiv`` check, routed against synthesized         passed, none open  passed, none open
project's own equivalence rule, routed netlist      proved             proved (54 s)
setup at SS after the ECO round, flow's timer       +19.9 ps           +5.5 ps
hold at FF after the ECO round, flow's timer        +7.3 ps            +9.7 ps
router markers after the ECO round                  0                  0
standard-cell area after the ECO round (um2)        20,086             20,209
=================================================== ================== ==================

The worst setup path of the changed layout runs from the port
``scan_in[7]`` to ``g_bank[4].u_bank.stash[188]``, outside the changed
logic. Its margin is 14.4 ps below that of run C, and no whole sign-off run
of this layout was made.

Later RTL
---------

The change does not touch the rows of the free map, the received table or
the other registers that later RTL gates with clock gates of its own. It
applies to the RTL of main at c4b53be as it stands, and the same runs on the
synthesized netlist gave:

=================================================== ================== ==================
figure                                              c4b53be            c4b53be with the
                                                                       change
=================================================== ================== ==================
``rtl`` check, synthesized netlist: points left to  55 of 82,013       0 of 82,013
random cycles                                       (1,063 s)          (333 s)
cells, buffers and ties aside                       78,610             79,535
SLVT share, synthesis                               3.95%              2.90%
synthesis estimate of the clock                     met by 20 ps       met by 10 ps
project's own equivalence rule, synthesized netlist --                 proved (64 s)
bench in Verilator and the four-state simulator     --                 12 and 12 passed
=================================================== ================== ==================

The latest path of the changed build runs from ``u_alloc.next_bank[1]`` to
the enable of a clock gate, through the offer logic of the allocator and
not through the changed counts.

Applied
-------

The change was applied to the RTL of 5d4c21a in 734fd8a. Both code functions
moved into ``mrx_pkg`` beside ``count_ones``, so that ``make own-functions``
can read them. That check proves each new function equal to the form it
replaced on a miter, by SAT and then by BDDs: the tracker's count of 72 bits,
the allocator's count of 32, the count at its full 256 bits, the parity and
syndrome of a code word, and the encoder (74 s). Its two broken inputs, a
count whose carry does not ripple and a syndrome that takes the parity of the
wrong half of a block, both fail it.

734fd8a was synthesized, simulated and laid out to GDS (``make flow-gds``, 847
s on 8 threads), and the routed layout was checked with ``signoff run --only
rtl,equiv`` (334 s). The figures before the change are those of 5d4c21a's
synthesis and of the routed layout of 006bd5d, which has the same RTL
(runs/clock_balance.rst).

=================================================== ==================== ====================
figure                                              before               734fd8a
=================================================== ==================== ====================
``rtl`` check, routed netlist: points left to       55 of 82,013         none
random cycles
registers whose next state the ``rtl`` check        --                   24,853 of 24,853
proved                                                                   (314 s)
``equiv`` check, routed against synthesized         passed, none open    passed, none open
cells, buffers and ties aside                       78,531               79,655
SLVT share, synthesis                               3.68%                3.93%
synthesis estimate of the clock                     missed by 18 ps, at  missed by 28 ps, at
                                                    ``mp3_cmd_valid``    ``cpl_valid``
latest path between registers, estimate             +9.7 ps, to          +4.6 ps, to
                                                    ``u_alloc.part[16]`` ``u_ingress.queue[0]``
project's own equivalence rule                      proved (routed       proved (synthesized
                                                    netlist, CI)         netlist, 74 s)
bench in the four-state simulator and in Verilator  --                   12 and 12 passed
four-state reset check, RTL and synthesized netlist --                   passed
setup at SS after the ECO round, flow's timer       +1.5 ps              -0.07 ps
hold at FF after the ECO round, flow's timer        +9.7 ps              +10.35 ps
route check, setup at SS and hold at FF             +1.6 ps, +7.0 ps     +3.1 ps, +10.4 ps
router markers after the ECO round                  0                    0
global route, gcell edges short of tracks           0                    0
standard-cell area after the ECO round (um2)        21,095               20,706
utilization, placed                                 61.6%                61.7%
=================================================== ==================== ====================

Both estimates of the clock miss on a path from a register to an output
port, which the layouts meet. Before the change the latest path between
registers ended at the allocator's sweep count. After it, that path ends in
the ingress queue, outside the changed logic.

The flow's timer misses setup at SS by 0.07 ps on one endpoint, outside the
changed logic. The path runs from the port ``scan_in[2]``, through its input
buffer and eight hold buffers, to the scan input of
``g_bank[4].u_bank.stash[135]``:

::

   500.0 1047.4 v input external delay
    17.6 1068.3 v input32673/Y (BUFx6f_ASAP7_75t_SL)
    21.8 1239.9 v hold51190/Y (BUFx2_ASAP7_75t_L)
   -15.9 1239.9   library setup time
          -0.1   slack (VIOLATED)

The route check, which extracts the layout in a session of its own and is
what CI judges, gives +3.1 ps and passes. Global routing left 37 gcell edges
over their adjusted capacity, each with free tracks.

The sign-off command's ``slack`` check alone, on the same layout with an
``--out`` of its own (``signoff run signoff/mrx_rx.toml --only slack -j 4``,
from 00:04 to 01:20 UTC, beside the third release run of
runs/release_1_0.rst), passed in both modes at every corner::

  PASS  slack        36 of 36 items passed, 4586 s
  figures: period_ns=0.8333 setup_slack_ns=0.002377 hold_slack_ns=0.009722

Its worst setup path at SS runs from ``scan_in[14]`` to the scan input of
``g_bank[4].u_bank.stash[16]`` (+2.4 ps), and its worst hold path at FF is a
shift path inside ``g_port[3].u_port.store`` (+9.7 ps). The release run's
layout gives +0.9 ps and +9.9 ps in the same check.

A local run of ``.ci/run`` on a fresh clone of the merge af78c50, with an
empty home folder, passed beside the release run from 01:25 to 01:54 UTC
(``ci: 9 passed, 0 failed``).

Not run
-------

On the changed RTL of c4b53be: the gate-level runs, coverage, mutants and a
whole sign-off run. The changed RTL of c4b53be was not laid out.

On 734fd8a: a whole sign-off run, and of its timing checks all but
``slack``, the gate-level runs, coverage and mutants, and the project's own
checks other than the function proof and the four-state reset check. The
0.07 ps of setup that the flow's timer misses was not worked on, since the
sign-off command's timing passes.
