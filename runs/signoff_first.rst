First whole sign-off run
========================

The routed layout of runs/route.rst (build/flow/7_eco.def and the GDS that
flow/merge_gds.py merged from it, at commit 8f2ba46 of the flow scripts)
went through ``signoff run signoff/mrx_rx.toml --out build/signoff_full
--record``, in both modes at every corner. The netlist was synthesized from
the RTL of commit bc2129b. Two RTL changes landed while the layout ran
(c434232 and 8ce9527, both in the reset of the AXI slave), and the bench
checks their behaviour, so every simulation of a netlist failed. The run
shared the machine with other jobs and took over 30 minutes.

Checks
------

The lines below are the run's own. A check marked FAIL with nothing failing
under its pending row passed, and the row was removed.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 136 s
  PASS  size         2 of 2 items passed, 139 s
          note: the design has 79644 of the 160000 cells planned
  FAIL  structure    7 of 8 items passed, 169 s
          fail pending/*: nothing fails under the pending row mrx_rx:structure: remove the row
  FAIL  antenna      0 of 1 items passed, 268 s
          fail pending/*: nothing fails under the pending row mrx_rx:antenna: remove the row
          note: the kit has no antenna rules
  FAIL  equiv        6 of 7 items passed, 536 s
          fail pending/*: nothing fails under the pending row mrx_rx:equiv: remove the row
          note: compared only with scan_en = 0
  PASS  bench        15 of 15 items passed, 872 s
  PASS  coverage     3 of 3 items passed, 911 s
  OPEN  gatesim      0 of 22 items passed, 1455 s
          fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: mrx_tb.sv:284: Assertion
          failed in mrx_tb.fail: pool returned 254 cycles after reset, before the 256-cycle cache clear
  FAIL  mutants      1 of 2 items passed, 1614 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  OPEN  power        0 of 1 items passed, 1766 s
          error run: the workload test=workload fails on the final netlist
  OPEN  ir           0 of 1 items passed, 1766 s
          error run: the workload test=workload fails on the final netlist

The run had not reached its remaining checks (setup and hold in func mode
and at SS and FF, clocks, electrical, crossings, placement, routing, DRC,
LVS and the record) when this record was written, 40 minutes in. Its first
timing session, shift mode at the typical corner, met setup by 5.67 ns and
hold by 16.3 ps, with the worst slew at a scan enable pin 101 ps inside its
limit. The run writes runs/signoff.csv and build/signoff_full/report.json
when it ends.

Misses
------

============= ================================================================ ==========================================
check         figure                                                           cause and next step
============= ================================================================ ==========================================
gatesim       0 of 22 runs pass, on the synthesized and the final netlist     netlist from the RTL of bc2129b, bench
                                                                               of c434232; synthesize and lay out again
power, ir     not measured                                                     the workload fails on the final netlist,
                                                                               as above
mutants       23 of 30 caught                                                  bench, not layout
============= ================================================================ ==========================================

The flow's own timer gave -42.2 ps of setup at SS after the ECO round, in
the allocator's free count (runs/route.rst), and hold met by 8.9 ps at FF.
