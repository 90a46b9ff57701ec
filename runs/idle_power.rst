Idle power and the coarse clock gates
====================================

Idle power is the standard-cell power of the workload run's idle window
(link up, no requests, 2,000 cycles after the block has gone quiet) against
that of its sustained window, from ``make own-power`` on the routed layout.
Both windows are simulated on the layout's netlist, and the power is
estimated at the typical corner with parasitics estimated from placement.
The target is at most 15%.

Leaf gating alone
-----------------

With the reset registers gated (runs/clock_gating.rst), 98.46% of the flops
are behind a leaf clock gate, and idle power fell from 30.89% of full load
on the layout of 006b92c to 16.92% on the layout of 321d9cc:

::

  busy  standard cells   74.297 mW (clock network  18.852 mW), macros   41.491 mW, total  115.788 mW (estimates)
  idle  standard cells   12.574 mW (clock network  10.477 mW), macros    5.672 mW, total   18.246 mW (estimates)
  IDLE POWER MISS: idle standard-cell power is 16.92% of full load, over 15%

The clock network is 10.48 mW of the 12.57 mW. An instance report of the
idle window on the clock-tree database of 9514df9 put 11.34 mW in the
tree's buffers, of which 951 toggle in idle: those from the clock ports down
to the 3,124 leaf gates and the flops without a gate. The leaf gates
themselves took 1.42 mW and the flops 0.84 mW. No leaf gating can stop that
part of the tree, so leaf gating alone cannot reach the target.

Coarse gates
------------

53e6a64 gives each unit a coarse gate at the root of its sub-tree (plan,
Clock gating). All 18 share one enable, open while a header, pull or
acknowledge is held in the free-clock input registers, while an output is
valid, while the completion cache clears, and for 127 cycles after the last
of these. The change was reviewed before its layout (doc/design_review.rst,
C1 to C6), and three bench runs were added for its cases: the latency
bounds on the first pull and the first request after 1,000 idle cycles
(``wake``), resets while the units sleep (``reset_asleep``) and traffic
with long idle gaps and register accesses while asleep (``idle_gaps``).
Both bounds hold after idle: pull to first beat 6 cycles, replayed
completion 6 cycles.

In the workload run the units sleep 2,096 of its 6,096 cycles, nearly all
of them in the idle window.

On the routed layout of c2c3808 (``make own-power``):

::

  busy  standard cells   80.436 mW (clock network  19.765 mW), macros   41.491 mW, total  121.927 mW (estimates)
  idle  standard cells    1.316 mW (clock network   0.964 mW), macros    5.672 mW, total    6.988 mW (estimates)
  IDLE POWER MET: idle standard-cell power is 1.64% of full load, at most 15%

======================================= ============== ============== ==============
figure (TT, estimates)                  006b92c        321d9cc        c2c3808
======================================= ============== ============== ==============
gating                                  leaf, 73.35%   leaf, 98.46%   coarse and leaf
                                        of flops       of flops
full load, standard cells               86.85 mW       74.30 mW       80.44 mW
full load, clock network                22.46 mW       18.85 mW       19.77 mW
idle, standard cells                    26.83 mW       12.57 mW       1.32 mW
idle, clock network                     15.19 mW       10.48 mW       0.96 mW
idle against full load                  30.89%         16.92%         1.64%
clock tree buffers                      --             3,626          3,749
======================================= ============== ============== ==============

Full load is 6.1 mW higher than on 321d9cc, 0.9 mW of it in the clock
network, whose trees below the 18 gates start at the middle of the die,
where the placer put the gates. Where the other 5.2 mW goes was not traced. The macros' 5.67 mW at idle is
their leakage from the typical view, which no gate reaches. A first layout
of the coarse gates (53e6a64, with the coarse gates' trees not yet
balanced) had 90.07 mW at full load, 29.48 mW of it in the clock network,
and 1.72 mW at idle (1.91%).

Layout of the coarse gates
--------------------------

Each run below took the RTL of its commit through the whole flow on 8
threads. Slacks are the flow's own, in ps, the worst over both clocks.

====================================== ========== ========== ========== ==========
run                                    53e6a64    cd4801e    c2c3808    321d9cc
====================================== ========== ========== ========== ==========
coarse gates                           18         18         18         none
clock tree, setup at SS                -42.7      -41.9      -57.9      +5.3
global route, repaired, setup at SS    --         -151.2     -60.4      -32.7
ECO round, setup at SS                 +0.7       -13.0      -0.3       +8.5
ECO round, hold at FF                  +10.2      +10.3      +10.4      +10.4
router markers                         0          0          0          0
``clk`` insertion at SS, routed        579.4      --         see below  459.3
====================================== ========== ========== ========== ==========

53e6a64 had the received table as an unpacked array (fixed in 321d9cc for
the sign-off command's RTL reader), and its ``ctl_clk`` tree ended 43.3 ps
after its ``clk`` partners at SS, over the bound of 41.7 ps, with an
insertion of 615.7 ps, over 600 ps. Its routed delay chain was 37 ps later
than the tree step's estimate, so the chain is now counted with 1.5 ps more
for each buffer.

A try that built the coarse gates' trees after the leaf trees (b926e4c)
balanced them better but took the ``clk`` insertion at the tree step to
645.9 ps, over the bound, and was taken back (cd4801e).

In cd4801e the ingress queue's registers, below the ingress coarse gate,
arrived about 100 ps before the free-clock pin registers that feed them
through the header checks (439.5 against 541.4 ps at SS), and that path
missed setup by 13.0 ps. c2c3808 delays every coarse gate's sub-tree whose
registers are early on average (doc/clock_tree.rst). The gap on that path
fell to 47 ps, and it then misses by 0.3 ps, with 68 ps of
hold buffers on it that the ECO round's hold repair put there at FF. Two
further tries on the ECO round, a setup margin of 5 ps and a second setup
repair after the hold repair, gave -2.2 ps and -0.3 ps and were not kept.

The setup miss of 0.3 ps at SS on c2c3808 stands in ``signoff/pending``,
and no whole sign-off run was made on this layout.

Own checks on c2c3808
---------------------

====================================== ===============================================
check                                  result
====================================== ===============================================
idle power (``make own-power``)        1.64% of full load, met; its broken input
                                       (gates held open) reads 52.46% and fails
scan shift, 16 chains                  passed, every chain's length and inversion;
                                       every coarse gate opens through its test enable
four-state reset check                 passed on the RTL and the synthesized netlist
clock skew (``make own-clocks``)       284.3 ps at SS, over 83.3 ps, missed
                                       (doc/clock_tree.rst)
flops behind clock gates, SLVT share   99.73% and 2.94% (``make signoff-targets``)
utilization                            61.6% placed (floorplan check, CI on a fresh
                                       clone of 835da6d)
====================================== ===============================================

CI on a fresh clone of 835da6d, the RTL and flow of c2c3808 with these
records, passed all nine steps in 36 minutes. Its bench ran all 12 runs
with both latency figures at 6 cycles; coverage was 100% of lines and
99.6% of branches, and the mutant check caught 29 of 30 over the block and
19 of 20 in control logic.
