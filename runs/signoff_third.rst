Third whole sign-off run
========================

The routed layout of 321d9cc (RTL with the reset registers' clock gates
written in the RTL, runs/clock_gating.rst; power grid reaching the core's
edges, runs/ir_grid.rst; 30% less M6 for the global router over the bank
rows, 4698a50) went through ``signoff run signoff/mrx_rx.toml --out
build/signoff_full --record -j 10``, in both modes at every corner, from a
checkout of 321d9cc. Its pending file held only the idle power row, which
names no sign-off check. The run started at 21:08 and shared the machine
with layout runs of the coarse clock gates and with the project's own
checks.

A first start of the same run on 4698a50 stopped at the ``rtl`` check: the
received table, now on 128 row clocks, read as a memory that the sign-off
command's RTL reader could not map (``$mem_v2``). 321d9cc declares it as a
packed array, and the layout was made again.

Checks
------

The lines below are the run's own, with the notes shortened to those that
bear on a figure.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 92 s
          note: the design has 78610 of the 160000 cells planned
  PASS  structure    7 of 7 items passed, 121 s
  PASS  equiv        6 of 6 items passed, 815 s
  PASS  bench        16 of 16 items passed, 968 s
  PASS  coverage     3 of 3 items passed, 999 s
  PASS  gatesim      24 of 24 items passed, 2209 s
  PASS  rtl          7 of 7 items passed, 2865 s
          note: not a full proof: 55 of 82013 compare points rest on 20000 random cycles
  PASS  crossings    3 of 3 items passed, 3548 s
  PASS  mutants      2 of 2 items passed, 3675 s
          note: survivor 1 (all): rtl/mrx_ingress.sv:177: u_ingress.seen_rows[1826] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 3)
          note: survivor 12 (all): rtl/mrx_sram_256x128.sv:21: u_xbar.write_select[2] stuck at 1 at pin we_in of g_bank[2].u_bank.u_meta_ram.u_macro
          note: survivor 100 (control): rtl/mrx_xbar.sv:157: g_port[3].u_port.pull_select[3] stuck at 1 in 'if (pull_select[p][b]) begin', in the logic of u_xbar.bank_pulled
  PASS  drc          3 of 3 items passed, 4182 s
  PASS  grid         7 of 7 items passed, 5452 s
  PASS  placement    4 of 4 items passed, 5470 s
  PASS  lvs          7 of 7 items passed, 7238 s
  PASS  parasitics   3 of 3 items passed, 8142 s
  FAIL  electrical   12 of 13 items passed, 8142 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: mp3_pull_valid
  PASS  slack        36 of 36 items passed, 8153 s
  PASS  corners      11 of 11 items passed, 8153 s

The whole run then spent 101 minutes, from 23:26 to 01:07 on one thread, in
the timing audit of func at SS, which decides ``sdc``, ``constrained``,
``exceptions`` and ``clocks``; it ran to its end within the time-out of
``patience = 3``. On the layout of the second run, the same audit session,
in a run of those checks alone beside layout runs, took 86 minutes.
``power``, ``ir``, ``macros``, ``routing`` and the closing checks came
after it. To judge those sooner, the same checks ran alone
from the same checkout on the same layout (``signoff run
signoff/mrx_rx.toml --only power,ir,macros,routing,goals -j 4 --out
build/signoff_rest``), beside the whole run:

::

  PASS  power        4 of 4 items passed, 2755 s
          note: activity is counted from 518.331 to 3020.33 ns of the run's 5084.06
  PASS  ir           2 of 2 items passed, 3955 s
          note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 108 points of power.sources
  PASS  macros       11 of 11 items passed, 4074 s
  PASS  routing      6 of 6 items passed, 4890 s
  ERROR goals        0 of 5 items passed, 0 s
  figures: wire_length_um=2.4817e+06 power_mw=172.69

``goals`` has nothing to judge in a run of those checks alone: its figures
come from the bench and size checks, which that run left out. The power
check's figure for the busy window at TT is 172.69 mW (estimate), against
186.1 mW for the layout of runs/signoff_second.rst.

The whole run's own lines after ``corners`` were, when this record was
written (01:08)::

  PASS  macros       11 of 11 items passed, 13922 s

and it was still closing ``sdc``, ``constrained``, ``exceptions``,
``clocks``, ``power``, ``ir``, ``routing`` and ``record``. The session
ended before it did, so its verdict line and runs/signoff.csv are not
recorded here. With ``electrical`` failed, the verdict cannot be SIGNOFF
PASS.

Figures
-------

Static IR drop is 1.47% on VDD (10.3 mV) and 2.11% on VSS (14.8 mV), from
the 25 um bump array of runs/ir_grid.rst; the second run gave 3.031% on VDD
with the old grid.

=========================== ========= ========= ==========================================
mode and corner             setup     hold      worst setup path
=========================== ========= ========= ==========================================
func, SS                    +2.9 ps   +23.7 ps  ``u_xbar.write_meta[96]`` to bank 3's
                                                metadata macro
func, TT                    +106.0 ps +16.5 ps
func, FF                    +152.9 ps +9.8 ps
shift, SS                   +5,549 ps +23.4 ps
shift, TT                   +5,657 ps +16.5 ps
shift, FF                   +5,719 ps +9.8 ps
=========================== ========= ========= ==========================================

The worst hold path at FF runs from ``g_bank[1].u_bank.read_data[218]`` to
``g_bank[1].u_bank.sending_first``. The flow's own timer, in the route
check on the same database, gave +8.5 ps of setup at SS and +10.4 ps of
hold at FF, 5.6 ps more optimistic in setup than the sign-off command, where
on the layout of runs/signoff_second.rst it had been 4.6 ps more
pessimistic.

Port buffer
-----------

``mp3_pull_valid`` reaches an AND3 with no buffer between. The placement
step buffers every port, and one of the later timing repairs, which remove
buffers where that gains slack, took this one out; which repair was not
traced. The coarse-gated layout of c2c3808 has a buffer
or an inverter on every input, by a scan of its netlist that is not the
sign-off check. The fix, keeping the port buffers out of the repairs'
reach, was not made in this session.

Mutants
-------

The draw changed with the RTL, and survivor 1 is new: bit 2 of one entry of
the received table, the bit that marks a sequence number as received,
stuck at 1. It was not analysed. Survivor 12 is the old survivor 13, which
``test=pull_ahead`` catches; that run joined the bench after this run's
checkout (tests/cases/bench_runs.rst). Survivor 100 writes zero over zero
and cannot be caught (tests/cases/bench_runs.rst).
