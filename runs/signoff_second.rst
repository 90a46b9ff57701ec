Second whole sign-off run
=========================

The routed layout of runs/route_second.rst, run C (RTL of 006b92c, flow
scripts of 99061f4: build/flow/7_eco.def, its netlist and the GDS that
flow/merge_gds.py merged from it), went through ``signoff run
signoff/mrx_rx.toml --out build/signoff_full --record``, in both modes at
every corner, from a checkout of 99061f4. The run read the pending file of
that commit, which still held a row for every check that had waited for this
layout, so each check that passed apart from that row is marked FAIL with
"nothing fails under the pending row". Those rows were removed (2c2a2de).
The run shared the machine with the project's own checks and a CI run for
part of its time, and took 4 hours 48 minutes.

Checks
------

The lines below are the run's own, with the notes shortened to those that
bear on a figure.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  size         2 of 2 items passed, 151 s
  PASS  structure    7 of 7 items passed, 199 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 787 s
  FAIL  placement    4 of 5 items passed, 1027 s
          fail pending/*: nothing fails under the pending row mrx_rx:placement: remove the row
  PASS  bench        16 of 16 items passed, 1062 s
  PASS  coverage     3 of 3 items passed, 1084 s
  FAIL  gatesim      24 of 25 items passed, 2017 s
          fail pending/*: nothing fails under the pending row mrx_rx:gatesim: remove the row
  PASS  mutants      2 of 2 items passed, 2296 s
          note: survivor 13 (all): rtl/mrx_sram_256x128.sv:21: u_xbar.write_select[2] stuck at 1 at pin we_in of g_bank[2].u_bank.u_meta_ram.u_macro
          note: survivor 100 (control): rtl/mrx_xbar.sv:156: g_port[3].u_port.pull_select[3] stuck at 1 in 'if (pull_select[p][b]) begin', in the logic of u_xbar.bank_pulled
  FAIL  rtl          7 of 8 items passed, 2687 s
          fail pending/*: nothing fails under the pending row mrx_rx:rtl: remove the row
          note: not a full proof: 55 of 82013 compare points rest on 20000 random cycles (u_alloc.part[0], u_alloc.part[10], u_alloc.part[12] and 52 more)
  FAIL  drc          3 of 4 items passed, 3360 s
          fail pending/*: nothing fails under the pending row mrx_rx:drc: remove the row
          note: the deck ran on 264 of the die's 1320 windows; --seed draws others
  FAIL  grid         7 of 8 items passed, 4845 s
          fail pending/*: nothing fails under the pending row mrx_rx:grid: remove the row
  FAIL  power        4 of 5 items passed, 5673 s
          fail pending/*: nothing fails under the pending row mrx_rx:power: remove the row
  FAIL  lvs          7 of 8 items passed, 6877 s
          fail pending/*: nothing fails under the pending row mrx_rx:lvs: remove the row
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  OPEN  ir           1 of 2 items passed, 7788 s
          fail drop/VDD: 3.031 % (at most 3), 21.2 mV at clkbuf_leaf_395_clk (4.752, 37.53) [open: needs the power, which waits for the workload on the final netlist]
          note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 54 points of power.sources
  FAIL  macros       11 of 12 items passed, 7789 s
          fail pending/*: nothing fails under the pending row mrx_rx:macros: remove the row
  FAIL  crossings    3 of 4 items passed, 7922 s
          fail pending/*: nothing fails under the pending row mrx_rx:crossings: remove the row
  FAIL  parasitics   3 of 4 items passed, 8636 s
          fail pending/*: nothing fails under the pending row mrx_rx:parasitics: remove the row
  FAIL  electrical   13 of 14 items passed, 8636 s
          fail pending/*: nothing fails under the pending row mrx_rx:electrical: remove the row
  FAIL  slack        36 of 37 items passed, 8642 s
          fail pending/*: nothing fails under the pending row mrx_rx:slack: remove the row
  FAIL  corners      11 of 12 items passed, 8642 s
          fail pending/*: nothing fails under the pending row mrx_rx:corners: remove the row

Every check above but ``ir`` passed on the design: a FAIL with "nothing
fails under the pending row" failed only for that row. ``ir`` shows as OPEN
because the stale row mrx_rx:ir still stood; its miss is real and is listed
again with its figure. The ``rtl`` check's note is a weakness: 55 of its
82,013 compare points, the allocator's per-bank sweep counts
(``u_alloc.part``), rest on 20,000 random cycles and not on a proof.

Four timing checks were not judged. Their timing audit session, func mode
at SS, had not finished after 60 minutes, and ``sdc``, ``constrained``,
``exceptions`` and ``clocks`` failed with it (shown as OPEN under their stale
rows):

::

  OPEN  sdc          0 of 1 items passed, 15914 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The session had checked 2,004 of the 2,534 ports in its second pass when it
was stopped; it shared the machine with the project's own checks, a CI run
and the hand-off views for most of that hour. ``patience = 3`` is now set in
signoff/mrx_rx.toml, and the four checks stand in signoff/pending until the
next whole run. The early run on the placed layout passes ``sdc``,
``constrained`` and ``exceptions``, in CI on a fresh clone of 2c2a2de and
again at the commit of this record; the project's own clock check passes on
the routed layout.

The run ended after 4 hours 48 minutes with these lines:

::

  FAIL  routing      6 of 7 items passed, 17278 s
          fail pending/*: nothing fails under the pending row mrx_rx:routing: remove the row
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row mrx_rx:record: remove the row
          note: 18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mrx_rx (not signed off): 10 passed; failed: gatesim, rtl, crossings, placement, macros,
  grid, routing, power, drc, lvs, corners, parasitics, slack, electrical, record; open: ir, clocks, sdc,
  constrained, exceptions

``routing`` passed apart from its stale row, and the run wrote its figures
to runs/signoff.csv (committed with this record). With the pending file of
e36f417 the same results would read OPEN for ``ir``, ``sdc``,
``constrained``, ``exceptions`` and ``clocks``, failures listed under their
rows, and PASS or N/A for every other check. That run was not made.

Figures
-------

======================================= ======================================================
figure                                  value
======================================= ======================================================
setup, func, worst at SS                +24.5 ps, u_csr.range_limit[40] to u_ingress.queue[5][97]
hold, func and shift, worst at SS       +28.8 ps, u_csr.response_error to u_csr.access_word[4]
                                        (scan link)
hold, func and shift, worst at FF       +9.3 ps, g_port[0].u_port.store[0][90] to
                                        g_port[0].u_port.cmd[70] (scan link)
setup, func, worst at FF and TT         +159.8 and +120.2 ps (scan_in[11] to its first flop)
setup, shift, worst at SS               +5,562 ps (rx_valid to a clock gate enable)
power, workload's busy window, TT       186.1 mW (the run's figure): 96.4 mW of standard cells
                                        and 43.4 mW of macro Liberty power by its instance
                                        table, the rest the check's own charge for the macros
static IR drop, VDD                     3.031% (21.2 mV) at clkbuf_leaf_395_clk, x 4.752 um,
                                        y 37.53 um; limit 3%
static IR drop, VSS                     1.70% (11.9 mV)
gate-level runs                         every bench run passed on the synthesized and the
                                        final netlist
mutants                                 29 of 30 caught over the block, 19 of 20 in control
                                        logic (tests/cases/bench_runs.rst)
======================================= ======================================================

The flow's own timer, in the route check on the same database, gave +19.9
ps of setup at SS and +10.0 ps of hold at FF, 4.6 ps more pessimistic in
setup and 0.7 ps less in hold than the sign-off command.

IR drop
-------

The worst VDD point lies at the west edge of the core. The VDD feed points
stand in columns at x = 39.66 to 389.66 um and the VSS points at 14.66 to
414.66 um, so the west and east edges of the core are 35 and 43 um from the
nearest VDD column and 12 and 16 um from the nearest VSS column. VSS drops
1.70%, VDD 3.03%. The flops that synthesis left without a clock gate
(below) are clocked in every cycle and add to the load. A grid
whose VDD straps and bump points reach nearer the core's edges, or the
power that the clock gates save, are the next steps; neither was run.

Flops behind clock gates
------------------------

``make signoff-targets`` on the routed netlist found 73.35% of the 24,793
flops behind a clock gate, under the target of 90%; the first layout
(RTL of bc2129b) had 98.9%. The synthesis log tells the same:

::

  Note: [SEQ-011] module mrx_rx: 2795 clock gates for 18190 bits, of which 0 keep a multiplexer;
  no gate for 35 bits in small sets and 0 with a late or untimed enable

The 6,607 flops without a gate are all registers with a synchronous reset
ahead of their enable: ``u_ingress.seen_rows`` (3,072), ``u_alloc.free_map``
(2,048), ``u_xbar.bank_wait`` (512) and ``port_wait`` (256),
``u_csr.range_base`` and ``range_limit`` (320), ``u_tracker.entry_valid``
(72) and 48 bank registers. Each keeps its enable as a multiplexer: the
netlist has 88,131 cells from synthesis, against 82,273 for the same RTL with
those registers gated (the separate synchroniser below).

The cause is c434232, which delays the core reset by three flops after its
synchroniser (design review T2). Synthesis runs of the same script on
other RTL, made for this diagnosis and not kept, gave:

=========================================================== ===================================
RTL                                                         gated bits (SEQ-011)
=========================================================== ===================================
d7eab34, before c434232                                     24,398 in 3,872 gates
006b92c with the core reset taken at the synchroniser       24,513 in 3,889 gates
006b92c with the core reset one, two or three flops later   18,190 in 2,795 gates
006b92c with a separate two-flop synchroniser for the core  24,537 in 3,896 gates
006b92c as is, with the reset inputs named, with the
power-up rules relaxed, or with reset declared as held for six edges   18,190 in 2,795 gates
=========================================================== ===================================

So synthesis gates such a register only when its reset comes through at
most two flops from the ``rst_n`` pin. The fix needs an RTL change: either
gates written in the RTL for these registers, or a core reset that reaches
the registers through two flops while the AXI slave still stops accepting
first. It is open, under ``gated_flops`` in signoff/pending, and it also
weighs on idle power and on IR drop below.


The project's own checks
------------------------

On the same layout, ``make own-checks signoff-targets flow-check`` gave:

=========================== ===========================================================================
check                       result
=========================== ===========================================================================
idle power                  MISS: 30.89% of full load (estimates, TT). Busy: 86.85 mW of standard
                            cells, 22.46 mW of it in the clock network. Idle: 26.83 mW, of which
                            15.19 mW in the clock network and 10.42 mW in the flops, whose clock pins
                            toggle behind no gate
clock skew and insertion    PASS at SS and FF (doc/clock_tree.rst)
scan shift                  PASS, all 16 chains (24,793 flops)
four-state reset check      PASS on the RTL and on the synthesized netlist
SLVT share                  1.84% synthesized, 2.75% routed
flops behind clock gates    MISS: 73.35%
floorplan check             PASS, utilization 62.3% on the placed design
broken inputs               each check failed on its own
=========================== ===========================================================================
