Hand-off views read back
========================

The hand-off views of the routed layout of run C in Second routed layout
(RTL of 006b92c, flow scripts of 99061f4), as ``make handoff`` wrote them,
were read back once by ``make handoff-read`` at 88b8da9, with no tool on
more than 4 threads. The nine sessions took 26 minutes, of which about 7
went to each session that reads the netlist with its SPEF in the timer. The
summary was written again from the same logs by the summary script of
7316caf, which tells apart the messages that have no number. It ended with:

::

  HANDOFF READ PASS: 9 sessions, 9 pin lists, 0 failures

Every session ended with exit 0 and no error, and the GDS labels, the LEF,
the netlist as both tools read it and both timing models name the same 2,610
signal pins, each with the same direction.

Sessions
--------

=========================== ============ ============================ ====== ======== ===========================================
views                       reader       session                      errors warnings result
=========================== ============ ============================ ====== ======== ===========================================
GDS                         KLayout      ``gds``                      0      0        one top cell ``mrx_rx``, 437.292 x 292.680
                                                                                      um at the origin, 178 cells, 2,612 pin
                                                                                      labels; the 44 SRAM cells are empty
LEF (with the SS Liberty)   layout tool  ``lef``                      0      3        a BLOCK of the same size, 2,610 signal
                                                                                      pins, VDD and VSS on M9; placed as a
                                                                                      macro in a floorplan of its own
netlist                     layout tool  ``netlist``                  0      5        130,188 cells, 44 macros, 1,391,698 fill
                                                                                      and tap cells, 136,964 nets, 2,610 ports
netlist, SPEF, func SDC     OpenSTA      ``netlist_func_slow``,       0      9, 9     all nets annotated but 706 drivers
                                         ``netlist_func_fast``                        without load
netlist, SPEF, shift SDC    OpenSTA      ``netlist_shift_slow``,      0      9, 9     as above
                                         ``netlist_shift_fast``
Liberty, func SDC           OpenSTA      ``model_slow``,              0      2, 2     2,610 pins, placed in a top of their own
                                         ``model_fast``
=========================== ============ ============================ ====== ======== ===========================================

The pins of the LEF lie on M4 (1,169), M6 (1,168), M5 (137) and M7 (136),
its 8 VDD and 9 VSS straps on M9, and its obstructions on M1 to M9 and the
threshold layers. The GDS carries the same pins as labels, with VDD and VSS.

Messages
--------

The timer also gave 30 warnings in each session on the kit's own libraries
(1212, a timing group from an output port), which are not counted against
the views.

================================= ===== ===================================================================
session and message               count cause
================================= ===== ===================================================================
``lef``                           3     the test floorplan's core snapped to the site grid; the placed
                                        block's inputs on no net, since its top has no nets; 49 pins of
                                        the SS model with no timing group, the outputs that the block
                                        drives constant (``cpl_data[127:81]``, ``s_axi_bresp[0]``,
                                        ``s_axi_rresp[0]``)
``netlist``                       5     one for each fill and tap master, which has no Liberty view
netlist sessions, 198             5     the same five masters made black boxes by the timer
netlist sessions, 1062            2     ``ctl_clk`` is declared as generated from ``clk`` by a divider
                                        outside the block, so no path inside leads from one to the other
netlist sessions, unnumbered      2     ``rst_n`` and ``ctl_rst_n`` without an input delay (each is bounded
                                        by a maximum delay instead); in func mode the D pins of the two
                                        reset synchronisers' first flops, in shift mode 38,600 endpoints,
                                        without a clock check (section Unconstrained endpoints in shift
                                        mode)
model sessions, unnumbered        2     the same two reset inputs; 51 endpoints without a check, the 49
                                        constant outputs and the two reset pins of the model
================================= ===== ===================================================================

The SPEF left 706 drivers without parasitics in every netlist session. Each
drives no load and so has no wire: 512 read-data bits of the eight bank
metadata macros, 193 carry outputs of full adders and one inverter output.
Of the netlist's ports, 22 inputs have no load: ``rx_sb[15:2]``,
``rx_sb[31:28]``, ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``, which the
interface specification has the block ignore.

Unconstrained endpoints in shift mode
-------------------------------------

In func mode the timer found two endpoints without a clock check, the D pins
of the reset synchronisers' first flops, which the maximum delays from
``rst_n`` and ``ctl_rst_n`` bound. In shift mode it found 38,600, at SS and
at FF:

=================================== ======
pin                                 count
=================================== ======
flop scan inputs (SI)               18,172
flop data inputs (D)                13,437
SRAM write data and enables         5,160
output ports                        1,663
clock gate enables (ENA)            168
=================================== ======

The D pins are expected, because ``scan_en`` at 1 leaves only the scan input
of each flop timed. The scan inputs are not. Traced on one pair of the
chain, ``g_bank[0].u_bank.arrive_index[4]`` to ``arrive_index[1]``, the
flop's SE pin is at 1 and its CLK pin carries ``clk``, but its clock arrives
there with one edge only, no path leaves the CLK pin and none reaches the
next flop's SI, not even unconstrained. The clock gate in front of both has
its SE pin at 1 from ``scan_en``. The cause was not found in the time of
this run. A later probe found it in the open timer: ``sta -no_splash -exit
tests/probes/icg_held_open.tcl`` times one clock gate in front of two scan
flops, and with the gate's pins free it finds one path into the second
flop's SI and one into its D, but none into either once SE is held at 1 by
case analysis (as ``scan_en`` is in shift mode), nor once ENA is held at 1.
A clock gate held open so passes no rising edge in this timer, and every
register below a leaf gate is left without a clock check. The shift-mode
figures of the netlist sessions below therefore cover only the registers
that no leaf gate clocks, and shift timing of the whole block rests on the
sign-off command's timing sessions (+5,562 ps of setup at SS in the Second
whole sign-off run). A chip team that times shift mode in the same open
timer must leave ``scan_en`` free rather than hold it at 1, or it loses the
same paths.

Timing figures
--------------

Worst slacks in ps, over both clocks. The netlist figures agree with the
sign-off run of the same layout (Second whole sign-off run: +24.5 ps setup
at SS, +28.8 ps hold at SS, +9.3 ps hold at FF, +5,562 ps setup in shift at
SS).

=============================== ========== ========== ========== ==========
path                            netlist SS model SS   netlist FF model FF
=============================== ========== ========== ========== ==========
setup, func, all                +20.8      --         +160.2     --
hold, func, all                 +28.0      --         +10.0      --
setup, shift, all               +5,559.3   --         +5,731.5   --
hold, shift, all                +30.7      --         +10.6      --
setup from inputs, func         +26.3      +88.6      +160.2     +199.0
setup to outputs, func          +74.4      +75.5      +191.5     +194.1
hold from inputs, func          +39.7      +88.0      +17.9      +43.8
hold to outputs, func           +75.9      +51.5      +39.3      +26.2
=============================== ========== ========== ========== ==========

The timing models agree with the netlist in output setup, within 2.6 ps,
are pessimistic in output hold by 24 ps at SS and 13 ps at FF, and are
optimistic at the inputs. On the same pin the SS model gives 62 ps more
setup slack from ``mp2_pull_valid`` (+88.6 against +26.3 ps, to
``g_port[2].u_port.pull_select[2]``) and 47 ps more hold slack at
``s_axi_wdata[6]`` (+88.0 against +41.3 ps). At FF the worst input setup
is 39 ps and the worst input hold 26 ps more optimistic in the model. The
cause was not found. Until it is, a chip timer should take the paths from
the block's inputs from the netlist with its SPEF.

Views of the release
--------------------

The views of the fourth release run (runs/release_1_0.rst) were built by
``make handoff`` (102 s) and read back by ``make handoff-read`` (1,217 s,
04:07 to 04:27 UTC) in the checkout of 74ef600 that made that run, from its
own routed database, while the sign-off command ran beside them. That
layout has the RTL of 734fd8a, so its figures differ from those of the
second and third release runs (96ddac2 and 5d4c21a, the layout of 006bd5d),
which are given beside them. The summary ended with::

  HANDOFF READ PASS: 9 sessions, 9 pin lists, 0 failures

Every session ended with exit 0 and no error, with the same warnings as
above, and all nine pin lists name the same 2,610 signal pins with the same
directions. The GDS has 177 cells (179 on 5d4c21a), the 44 SRAM cells
empty; the netlist 127,264 cells (129,954), 44 macros, 1,398,454 fill and
tap cells (1,384,271) and 133,945 nets (136,727); the shift-mode sessions
left 50,464 endpoints without a clock check, as on 5d4c21a, for the cause
given above. The views of the first three release runs had passed the same
read-back, with the same warnings.

=============================== ========== ========== ========== ========== ==========================
path                            netlist SS model SS   netlist FF model FF   netlist SS / FF, 5d4c21a
=============================== ========== ========== ========== ========== ==========================
setup, func, all                +1.3       --         +151.3     --         +4.1 / +137.7
hold, func, all                 +15.7      --         +10.4      --         +27.8 / +9.7
setup, shift, all               +5,577.1   --         +5,751.6   --         +5,604.8 / +5,762.2
hold, shift, all                +39.6      --         +14.5      --         +39.0 / +8.3
setup from inputs, func         +1.3       +96.7      +151.3     +207.7     +4.1 / +137.7
setup to outputs, func          +98.0      +179.8     +205.5     +281.5     +73.8 / +204.6
hold from inputs, func          +27.0      +79.0      +13.3      +40.2      +30.3 / +17.8
hold to outputs, func           +84.0      +70.0      +42.7      +36.6      +80.9 / +41.8
=============================== ========== ========== ========== ========== ==========================

The worst func setup at SS in OpenSTA on the netlist with its SPEF is
+1.3 ps, on a path from an input. The models are optimistic at the inputs by
95 ps at SS and 56 ps at FF in setup, and by 52 ps and 27 ps in hold, and at
the outputs by 82 ps and 76 ps in setup (on 5d4c21a: 89 and 70, 61 and 24,
116 and 100 ps), so the advice above stands: a chip timer should take the
block's port paths from the netlist with its SPEF. In hold to the outputs
the models are pessimistic by 14 ps at SS and 6 ps at FF. The shift-mode
hold miss at ``scan_out[15]`` that the sign-off command found at FF in the
second release run (-11.9 ps, runs/release_1_0.rst) did not show in the
netlist figures of that run's views (worst shift hold +8.3 ps at FF); the
difference was not traced. With the shift constraints of 3073192 the
sign-off command passes that path in the third release run. The shift-mode
sessions list ``scan_out[2]`` to ``scan_out[14]`` among the endpoints
without a check.

Not read or not checked
-----------------------

- The GDS was opened, not checked: no DRC or LVS of the views was run here.
- The ``mrx_rx.slow.spef`` and ``mrx_rx.fast.spef`` files that the Liberty
  sessions of ``make handoff`` leave beside the SPEF view were not read.
  They hold the same extraction with other node numbers.
- Both SDC files source the sign-off installation's ``sdc.tcl`` by its path.
  They read here because it is installed, and a chip team without it cannot
  read them as they are.
- The netlist was not simulated, and no chip-level timing through the model
  with a propagated chip clock was run.
- The first views above were copies in the build folder, not the
  release's; the release's own were read as given under Views of the
  release.

Broken input
------------

``make handoff-read-bad`` (at 7316caf) reads a copy of the views whose LEF
lacks the pin ``mp2_ack_id[3]`` with the layout tool, and the summary then
fails as it must:

::

  FAIL pins: netlist differs from lef: missing [], extra ['mp2_ack_id[3]'], direction []
  handoff-read-bad: the check failed on its bad input

Views of the layout of aa656a6
------------------------------

The views of the routed layout of aa656a6, which holds the failure marks
and the four rules of the replay models (runs/port_faults.rst), were built
by ``make handoff`` (40 s, 23:38 UTC) and read back by ``make
handoff-read`` (23:39 to 23:50 UTC) in a checkout of main with the same
layout files, beside the sign-off command's parts. The summary ended with::

  HANDOFF READ PASS: 9 sessions, 9 pin lists, 0 failures

Every session ended with exit 0 and no error, with the same warnings as
above, and all nine pin lists name the same 2,610 signal pins with the same
directions. The GDS has 185 cells, the 44 SRAM cells empty; the netlist
136,260 cells, 44 macros, 1,350,139 fill and tap cells and 142,898 nets; the
shift-mode sessions left 52,077 endpoints without a clock check, for the
cause given above.

=============================== ========== ========== ========== ==========
path                            netlist SS model SS   netlist FF model FF
=============================== ========== ========== ========== ==========
setup, func, all                +2.3       --         +152.5     --
hold, func, all                 +27.9      --         +10.5      --
setup, shift, all               +5,584.6   --         +5,748.0   --
hold, shift, all                +39.4      --         +14.7      --
setup from inputs, func         +9.4       +88.1      +152.5     +201.9
setup to outputs, func          +103.6     +227.8     +215.8     +308.7
hold from inputs, func          +32.7      +86.2      +12.8      +41.3
hold to outputs, func           +87.9      +61.8      +42.4      +28.9
=============================== ========== ========== ========== ==========

The models are optimistic at the inputs by 79 ps at SS and 49 ps at FF in
setup, and by 54 ps and 29 ps in hold, and at the outputs by 124 ps and
93 ps in setup. In hold to the outputs they are pessimistic by 26 ps at SS
and 14 ps at FF. The advice above stands: a chip timer should take the
block's port paths from the netlist with its SPEF. The netlist's worst func
setup at SS, +2.3 ps in OpenSTA on the router's SPEF, is the route check's
figure, against +7.5 ps in the sign-off command's ``slack`` check on its own
extraction of the same layout.

Views of the layout of a2ffeed
------------------------------

The views of the routed layout of a2ffeed, which holds the port registers
near the clock mean (runs/port_window.rst), were built by ``make handoff``
and read back by ``make handoff-read`` in a checkout of main with the same
layout files, beside the whole sign-off run. The summary ended with::

  HANDOFF READ PASS: 9 sessions, 9 pin lists, 0 failures

Every session ended with exit 0 and no error, with the same warnings as
above, and all nine pin lists name the same 2,610 signal pins with the same
directions. The GDS has 188 cells, the 44 SRAM cells empty; the netlist
135,858 cells, 44 macros, 1,355,679 fill and tap cells and 142,496 nets;
the shift-mode sessions left 52,077 endpoints without a clock check, for
the cause given above. ``make handoff-read-bad`` failed on its broken
netlist, as it should.

=============================== ========== ========== ========== ==========
path                            netlist SS model SS   netlist FF model FF
=============================== ========== ========== ========== ==========
setup, func, all                +13.4      --         +156.7     --
hold, func, all                 +26.7      --         +10.3      --
setup, shift, all               +5,566.2   --         +5,742.7   --
hold, shift, all                +38.8      --         +14.4      --
setup from inputs, func         +13.4      +91.0      +156.7     +203.8
setup to outputs, func          +111.7     +234.0     +209.1     +301.2
hold from inputs, func          +26.7      +88.3      +12.7      +40.8
hold to outputs, func           +88.9      +62.9      +42.4      +28.2
=============================== ========== ========== ========== ==========

The models are optimistic at the inputs by 78 ps at SS and 47 ps at FF in
setup, and by 62 ps and 28 ps in hold, and at the outputs by 122 ps and
92 ps in setup. In hold to the outputs they are pessimistic by 26 ps at SS
and 14 ps at FF, as on aa656a6. The advice above stands.
