Runs
====

Each row is one run of the flow that decided something. Times are at the slow corner. Synthesis slack is that of
the netlist as written, with ideal clocks and wires by fan-out, before the buffering and repair of placement. Area
is the standard-cell area, without the macros. A dash marks a figure the run did not reach. Each record named in
the first column gives the paths, diagnosis and fix.

========================== ===================== ========== ========== ====== ======== ===== ============ ========
run                        stage reached         WNS (ps)   TNS (ns)   hold   overflow DRC   area (um2)   commit
========================== ===================== ========== ========== ====== ======== ===== ============ ========
`synth_partial`_           synthesis, 2 units    -206       -22.3      --     --       --    13,735       86ef760
                           as black boxes
`synth_first`_             synthesis             -674       -2,175     --     --       --    15,736       82a0f68
`tracker_depth`_           synthesis, depth 72   -661       -2,004     --     --       --    14,078       bc2129b
`logic_placed`_            placement, structure  --         --         --     --       --    --           de242ec
                           and crossings
`outline`_                 placement, fixed      +3.8       0.000      --     --       --    18,280       1bb4b55
                           outline
`clock_tree`_              clock tree, repaired  -20.7      -1.86      +2.1   --       --    20,448       e14c60c
                           at SS and FF
`ci_first`_                CI, placement         +3.8       0.000      -10.6  --       --    19,478       4eb6133
`route_equivalence`_       routed netlist proved --         --         --     --       19    --           aa7336b
`route`_                   routed, ECO round     -42.2      -1.08      +8.9   0        0     21,130       8f2ba46
`signoff_first`_           whole sign-off, in    --         --         --     --       --    21,130       8f2ba46
                           part
`route_second`_            routed, ECO round,    +19.9      0.000      +7.3   0        0     20,086       99061f4
                           RTL of 006b92c
`signoff_second`_          whole sign-off, both  +24.5      0.000      +9.3   --       0     20,086       99061f4
                           modes
`rtl_equivalence`_         routed, ECO round,    +5.5       0.000      +9.7   0        0     20,209       4c12cc3
                           proposed RTL change,
                           RTL check proved
`ir_grid`_                 placement, power      +31.0      --         --     --       --    --           c1b2f3b
                           grid to the core's
                           edges
`clock_gating`_            routed, ECO round,    +8.5       0.000      +10.4  0        0     19,893       321d9cc
                           reset registers gated
`signoff_third`_           whole sign-off, both  +2.9       0.000      +9.8   --       0     19,893       321d9cc
                           modes
`idle_power`_              routed, ECO round,    -0.3       -0.000     +10.4  0        0     21,149       c2c3808
                           coarse clock gates
`clock_balance`_           routed, ECO round,    +1.0       0.000      +10.2  0        0     20,432       d2f06ed
                           register groups
                           balanced
`release_1_0`_             whole sign-off, both  +7.4       0.000      +10.0  --       0     20,432       4b0fec0
                           modes, stopped before
                           its verdict
`clock_balance`_           routed, ECO round,    +1.5       0.000      +9.7   0        0     21,095       006bd5d
                           port nets held only
                           at port buffers
`release_1_0`_             whole sign-off, both  +0.9       0.000      -11.9  --       0     21,095       96ddac2
                           modes, second
                           release run; shift
                           hold at FF missed;
                           stopped before its
                           verdict
`release_1_0`_             sign-off ``slack``    +0.9       0.000      +9.9   --       0     21,095       3073192
                           alone, chain 15's
                           shift ports timed
                           against ctl_clk
`release_1_0`_             whole sign-off, both  +0.9       0.000      +9.9   --       0     21,095       5d4c21a
                           modes, third release
                           run, every check
                           reached passed;
                           layout checks and IR
                           drop passed alone;
                           stopped before its
                           verdict
`rtl_equivalence`_         routed, ECO round,    -0.07      -0.000     +10.4  0        0     20,706       734fd8a
                           RTL change applied,
                           RTL check proved
`rtl_equivalence`_         sign-off ``slack``    +2.4       0.000      +9.7   --       0     20,706       734fd8a
                           alone on that layout
`release_1_0`_             whole sign-off, both  +2.4       0.000      +9.7   --       0     20,706       74ef600
                           modes, fourth release
                           run; every check
                           judged passed;
                           stopped before its
                           verdict
`release_1_0`_             sign-off audit alone  --         --         --     --       --    20,706       74ef600
                           (sdc, constrained,
                           exceptions, clocks):
                           clocks failed at SS,
                           15 port registers
`port_faults`_             routed, ECO round,    +2.3       0.000      +10.5  0        0     22,153       aa656a6
                           failure marks and
                           the replay models'
                           four rules
`port_faults`_             sign-off in parts,    +7.5       0.000      +10.1  --       0     22,153       aa656a6
                           both modes: every
                           check judged passed
                           but clocks at SS, 5
                           port registers
`port_window`_             routed, ECO round,    +13.1      0.000      +10.3  0        0     21,998       a2ffeed
                           port registers held
                           near the clk mean
`port_window`_             whole sign-off, both  +4.3       0.000      +9.5   --       0     21,998       a2ffeed
                           modes: SIGNOFF PASS
========================== ===================== ========== ========== ====== ======== ===== ============ ========

.. _synth_partial: synth_partial.rst
.. _synth_first: synth_first.rst
.. _tracker_depth: tracker_depth.rst
.. _logic_placed: logic_placed.rst
.. _outline: outline.rst
.. _clock_tree: clock_tree.rst
.. _ci_first: ci_first.rst
.. _route_equivalence: route_equivalence.rst
.. _route: route.rst
.. _signoff_first: signoff_first.rst
.. _route_second: route_second.rst
.. _signoff_second: signoff_second.rst
.. _rtl_equivalence: rtl_equivalence.rst
.. _ir_grid: ir_grid.rst
.. _clock_gating: clock_gating.rst
.. _signoff_third: signoff_third.rst
.. _idle_power: idle_power.rst
.. _clock_balance: clock_balance.rst
.. _release_1_0: release_1_0.rst
.. _port_faults: port_faults.rst
.. _port_window: port_window.rst
