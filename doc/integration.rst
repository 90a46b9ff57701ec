Integration of mrx_rx
=====================

``mrx_rx`` is the receive side of the expander's x16 CXL.mem port, one flat
hard block on ASAP7 for 1.2 GHz at the SS corner. It sits between the link
layer at its west edge, the transmit path at its north edge, the four media
controllers at its east edge and the control fabric at its south edge. Its
ports, fields and registers are specified in Interface of mrx_rx, and its
design in the plan. These notes give what the chip must provide around the
block, what it must know to use it, and the views it is handed.

Clocks
------

``clk`` runs at 1.2 GHz (833.3 ps). ``ctl_clk`` runs at 600 MHz and must be
derived from ``clk`` by dividing by two in the chip's clock unit, with its
rising edges aligned with rising edges of ``clk`` at the block's pins. The
block times every path between the two clocks as synchronous, over one core
period, from clocks that arrive together at its pins. The two clocks must
therefore reach the pins with matched arrival. Any difference between them
comes out of the slack of the paths between the domains. There are no
asynchronous clocks.

In scan shift both clock pins are driven with the same 100 MHz clock, in
phase, and ``scan_en`` is held at 1. In functional operation ``scan_en`` is
held at 0.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may be asserted and released at any time, because each
is synchronised inside the block. Every flip-flop resets synchronously, so
the clocks must run while a reset is asserted, and each reset must be held
low for at least two cycles of its own clock. What each reset alone does,
and what each port does in the first cycle after it ends, is specified in
Interface of mrx_rx, section Resets.

The core reset empties every queue in the block and frees every buffered
line and tracker entry. It must therefore also be the reset of the link
layer's credit count and of each media controller's outstanding commands,
pulls and acknowledges. A controller that kept a line handle across the
core reset could pull another write's line or free a line that is in use.

A core reset returns the registers to their reset values, which disable
every address range and every LD-ID but 0. Software must program the ranges
and LD_ENABLE again after each core reset before requests can pass the
checks. A control reset alone keeps the registers.

Link layer
----------

The link layer sends a header only against a credit (Interface of mrx_rx,
section Link ingress). After each core reset it holds no credit, and the
block returns the whole pool of 16 once its completion cache has been
cleared, about 256 cycles after the reset ends.

Every header carries a 12-bit sequence number in ``rx_sb``. New headers are
numbered consecutively, and transaction-layer retry sets ``replay`` and
repeats the number of the header that it sends again. The block remembers
the last 1,024 numbers, so a header may be sent again only while its number
is among the last 1,024 numbers that the link layer has used. A later retry
of a write is taken as a write whose first copy never arrived and is
executed as new, which writes media a second time if the first copy did
arrive. The link layer's retry window must be sized so that this cannot
happen.

Media controllers
-----------------

Line address A goes to media port ``A[1:0]``. Each controller must keep the
order of the commands to one address that it takes from its port, because
the block relies on that order for a read that follows a write to the same
address.

A controller pulls the line of each write command exactly once, after it has
taken the command. Its pulls are at least two cycles apart, and at most
eight are outstanding on its port. It acknowledges a write only after the
write's line has been pulled, and acknowledges every read once it is done.
A read's data does not pass through the block. The controller returns it to
the transmit path with the fields that the read command carries.

The four media ports leave the east edge in order, port 0 at the north. Each
port's pins, with their layer, position, pitch and clock, and the gaps
between the ports, are given in Media port pins, which is written from the
routed layout by ``make media-pins`` and names the layout it was taken from.
The floorplan places the pins from the east edge's pin order file, and
``make own-media-pins`` checks the routed pins against that file.

Transmit path and control
-------------------------

The transmit path takes completions on ``cpl_`` with valid and ready, and
may hold ``cpl_ready`` low for as long as it needs. Once the completion
queue is full, the block stops taking headers from its ingress queue and
stops returning credits, and no completion is lost.

The control fabric reaches the registers through the AXI4-Lite slave on
``ctl_clk``. An access that a core reset cuts off is answered with SLVERR. A
control reset alone abandons an access in progress without an answer, so
``ctl_rst_n`` must also reset the fabric's side of the interface.

Port budgets
------------

The block meets its port timing against these external delays, counted from
the mean clock arrival at the block's port registers.

=============== ============= ======================= ======================================
ports           clock         input and output delay  far side
=============== ============= ======================= ======================================
``rx_``         ``clk``       330 ps                  link layer, adjacent on the west
``cpl_``        ``clk``       375 ps                  transmit path, north
``mpN_``        ``clk``       415 ps                  media controllers, across the die
``s_axi_``      ``ctl_clk``   0.9 ns                  control fabric, far
other ports     ``clk``       500 ps                  functional mode
every port      shift clock   4.0 ns                  tester, scan shift
=============== ============= ======================= ======================================

Every input is taken as driven by a BUFx4_ASAP7_75t_L cell and every output
as loaded with 4 fF.

Paths that start or end at the 44 SRAM macros rest on the macros' only
timing view, which is typical (0.7 V, 25 C) and derated by 10%. Setup and
hold figures of those paths, at SS and at FF, are therefore estimates.

Pins and outline
----------------

================ =================================================== ==============
edge             pins                                                layers
================ =================================================== ==============
west             ``rx_``                                             M4, M6
north, west end  ``cpl_``                                            M5, M7
east             ``mp0_`` to ``mp3_``, port 0 at the north           M4, M6
south, west end  ``s_axi_``, ``scan_``, ``clk``, ``ctl_clk``,        M5, M7
                 ``rst_n``, ``ctl_rst_n``
================ =================================================== ==============

The block routes signals on M1 to M7. M8 and M9 carry its power grid only.
The outline was fixed at RTL freeze at 437.292 x 292.680 um (a core of
432.972 x 288.360 um inside a 2.16 um margin), as the block's LEF gives it.

Power
-----

The block has one supply (VDD and VSS), closed at 0.63 V at the SS corner.
Its grid ends in a coarse mesh on M8 and M9. The M9 straps are the block's
supply pins in its LEF, 1.6 um wide, in 18 columns 25 um apart across the
core, each column holding one VDD and one VSS strap 3.2 um apart; the outer
straps lie 2.4 and 5.6 um inside the core's west and east edges (plan,
Layers and power grid).

The block's IR drop analysis feeds the straps at the points of a 25 um
bump array with VDD and VSS in a checkerboard: 108 points for each rail, 50
um apart along a column, on 12 rows. The power grid script writes them with
every layout to signoff/power_sources.toml, and the chip's bump array must
have a bump of the same rail above each point.

Static IR drop is checked within the block from those points, taken as
ideal, at most 3% per rail. That limit is the block's own. The chip's drop
above the M9 points (bumps, package and any grid above the block) adds to
it, so it must be budgeted separately within the chip's total. On the
layout of 321d9cc the block's drop was 1.47% on VDD and 2.11% on VSS, from
108 feed points for each rail (Third whole sign-off run, from a run of the
power checks alone on that layout).

Power estimates
~~~~~~~~~~~~~~~

Idle and full-load power come from the workload run of the testbench on the
routed layout's netlist. The full-load window is 3,000 cycles of sustained
traffic, one request and one 64-byte line per cycle, and the idle window is
the 2,000 cycles that follow once every request has completed, with the link
up and all credits returned. The activity of every cell pin in each window
is read by ``make own-power`` at the typical corner (TT), with parasitics
estimated from placement. Every figure below is an estimate, because the
SRAM macros have a typical view only and their power is that view's.

The figures are those of ``make own-power`` on five routed layouts: that
of 321d9cc, which went through the third whole sign-off run; that of
c2c3808, whose units stop at coarse clock gates when idle; that of the
first release run, 4b0fec0 (the RTL of c2c3808 with the clock balancing of
d2f06ed); and that of the second release run, 96ddac2 (the layout of
006bd5d, with ``scan_en`` buffered). The third release run, on 5d4c21a,
rebuilt the same layout (the same routed DEF, by SHA-256) and ``make
own-power`` gave the same figures to the last digit, so the rows of 96ddac2
are also those of the third release run (runs/release_1_0.rst). The fourth
release run, on 74ef600, laid out the RTL of 734fd8a (the counts and the
completion cache code written as trees). The layout of aa656a6 holds the
RTL of 680a903, with the failure marks of failed first copies and the rules
of the replay models (runs/port_faults.rst), and that of a2ffeed the same
RTL with the port registers held near the clock mean (runs/port_window.rst).
Standard cells include the
clock network, which is also given alone.

=========== ============== ============== ============== ============== ==============
layout      window         standard cells clock network  macros         total
                           (mW,           (mW,           (mW,           (mW,
                           estimate)      estimate)      estimate)      estimate)
=========== ============== ============== ============== ============== ==============
321d9cc     full load      74.30          18.85          41.49          115.79
321d9cc     idle           12.57          10.48          5.67           18.25
c2c3808     full load      80.44          19.77          41.49          121.93
c2c3808     idle           1.32           0.96           5.67           6.99
4b0fec0     full load      76.33          18.55          41.49          117.82
(first
release
run)
4b0fec0     idle           1.43           1.09           5.67           7.10
(first
release
run)
96ddac2     full load      79.38          19.02          41.49          120.87
(second
release
run)
96ddac2     idle           1.60           1.25           5.67           7.27
(second
release
run)
74ef600     full load      78.00          19.14          41.49          119.49
(fourth
release
run)
74ef600     idle           1.50           1.16           5.67           7.17
(fourth
release
run)
aa656a6     full load      78.69          19.42          41.49          120.18
aa656a6     idle           1.84           1.46           5.67           7.51
a2ffeed     full load      77.56          19.42          41.49          119.05
a2ffeed     idle           1.84           1.46           5.67           7.51
=========== ============== ============== ============== ============== ==============

The full-load window runs from 518.3 to 3,020.3 ns (3,000 cycles) and the
idle window from 3,367.3 to 5,035.3 ns in all seven runs. Idle
standard-cell power is 16.92% (estimate) of full load on 321d9cc, over the
limit of 15%, because the clock tree from the ports down to its 3,124 leaf
gates runs in every idle cycle; it is 1.64% (estimate) on c2c3808
(runs/idle_power.rst), 1.87% (estimate) on the first release layout, whose
idle standard-cell power is 0.11 mW above that of c2c3808, with 0.13 mW
more in the clock network, and 2.01% (estimate) on the second, 0.17 mW
above the first, 0.16 mW of it in the clock network, 1.92% (estimate)
on the fourth, and 2.34% (estimate) on aa656a6, whose idle clock network
takes 0.30 mW more than the fourth's, with 26,199 flops and 3,309 clock
gates against 24,800 and 3,142; those differences were not traced
further. On a2ffeed it is 2.38% (estimate), with full load 1.13 mW below
that of aa656a6 in the standard cells outside the clock network. The
macros' idle power is their leakage.

The sign-off command's own power check gave 172.69 mW (estimate) in total
for the full-load window of the layout of 321d9cc at TT, because it adds a
charge of its own for each macro to the macros' Liberty power (Third whole
sign-off run, from a run of the power checks alone on that layout), and
177.45 mW (estimate) for the layout of aa656a6, 89.97 mW of it in the
macros.

Scan
----

=================== ================================================================
item                value
=================== ================================================================
chains              16, from ``scan_in[i]`` to ``scan_out[i]``
shift               ``scan_en`` = 1, both clocks at 100 MHz in phase
functional mode     ``scan_en`` = 0, ``scan_out`` to be ignored
clock domains       no chain mixes ``clk`` and ``ctl_clk`` flops
polarity            inverted at every stage, because the scan flop has only an
                    inverted output
=================== ================================================================

The length and order of each chain are those of the stitched netlist that
comes with the hand-off views, and a tester pattern must allow for one
inversion per stage.

What the chip supplies
----------------------

=========================== ====================================================================
item                        what the block needs
=========================== ====================================================================
``clk``                     1.2 GHz from the chip's clock unit, with jitter within the block's
                            uncertainty of 25 ps for setup and 8 ps for hold
``ctl_clk``                 a divider by two of ``clk`` in the chip's clock unit, rising edges
                            aligned with rising edges of ``clk`` and arriving with it at the
                            block's pins; in scan shift the same 100 MHz clock on both pins
reset sequence              clocks running, ``rst_n`` and ``ctl_rst_n`` each low for at least
                            two cycles of its clock, released in any order
after each core reset       the link layer's credit count and every media controller's
                            outstanding commands, pulls and acknowledges reset with it;
                            traffic waits for the credit pool (about 256 cycles); software
                            programs the address ranges and LD_ENABLE again
after each control reset    the fabric's side of the AXI4-Lite interface reset with it
supply                      VDD at 0.63 V (SS) and VSS from a bump array that lands on the
                            block's M9 straps at the feed points given under Power
IR drop above the block     the chip's share of the drop between its supply and the M9 feed
                            points, budgeted on top of the block's own 3% per rail
SRAM layouts                the layouts of the 40 ``fakeram_256x128`` and 4 ``fakeram_256x64``
                            cells, which stand empty in the block's GDS (below)
drive and load at the ports every input driven as by BUFx4_ASAP7_75t_L and every output loaded
                            with at most 4 fF, within the budgets under Port budgets
=========================== ====================================================================

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/flow/handoff``. Each Liberty view is written in a session of its
own, from the functional constraints without their port drivers, so that
its arcs hold no driver that the chip adds again.

============ ======================= ============================ ==================================================
view         file                    corner                       use
============ ======================= ============================ ==================================================
GDS          ``mrx_rx.gds``          none                         layout merge into the chip; the SRAM cells are
                                                                  empty, because the kit has abstracts of them only
LEF          ``mrx_rx.lef``          none                         chip floorplan and routing: outline, signal pins
                                                                  on M4 to M7, VDD and VSS pins on M9, obstructions
                                                                  on M1 to M9
Liberty      ``mrx_rx_slow.lib``     SS, 0.63 V, 100 C            chip setup timing with the block as one cell
Liberty      ``mrx_rx_fast.lib``     FF, 0.77 V, 0 C              chip hold timing with the block as one cell
netlist      ``mrx_rx.v``            none                         chip timing through the block, gate-level
                                                                  simulation, LVS; holds the stitched scan chains
                                                                  and the fill and tap cells
SPEF         ``mrx_rx.spef``         SS and FF                    parasitics of the netlist for chip timing through
                                                                  the block; the kit's extraction rules have one
                                                                  corner, so one file serves both
SDC          ``mrx_rx_func.sdc``     SS and FF                    the block's constraints in functional mode
SDC          ``mrx_rx_shift.sdc``    SS and FF                    the block's constraints in scan shift
============ ======================= ============================ ==================================================

Both SDC files take their port budgets from the mean clock arrival at the
block's registers, through ``at_mean_arrival``, which they source from the
sign-off installation (``/opt/signoff/sdc.tcl``). A chip timer must be able
to read that file, or must replace the two ``at_mean_arrival`` lines with
its own reference. The SPEF file holds the same parasitics as the
``mrx_rx.slow.spef`` and ``mrx_rx.fast.spef`` files that the Liberty
sessions leave beside it, which differ from it only in the numbering of
their nodes.

``make handoff-read`` reads every view back once with the tools a chip team
would use on it: the GDS in KLayout, the LEF and the netlist in the layout
tool, and the timing models, the SPEF and both SDC files in OpenSTA at SS
and at FF. It fails when a session fails or reports an error, or when the
GDS labels, the LEF, the netlist and the timing models do not name the same
pins with the same directions. The runs are recorded in Hand-off
views read back, in runs/. On the views of run C in Second routed layout it
passed, and the timing models agreed with the netlist and its SPEF in output
setup but gave up to 62 ps more slack at the block's inputs. On the
views of the first release run it passed again, and the models gave 100 ps
more slack at the inputs and 97 ps more at the outputs at SS; on those of
the second, 89 ps and 116 ps; on those of the fourth (74ef600), 95 ps and
82 ps; on those of aa656a6, 79 ps and 124 ps; on those of a2ffeed, 78 ps and
122 ps. Until that is explained, the
block's port
paths should be timed on the netlist with its SPEF. In shift mode the timer
left 38,600 endpoints of the netlist without a clock check (50,464 on the
views of the second and fourth release runs, 52,077 on those of aa656a6
and a2ffeed),
among them the scan inputs of 18,172 flops,
because the open timer passes no edge through a clock gate whose test
enable is held at 1 (runs/handoff_views.rst, Unconstrained endpoints in
shift mode); a chip team that times shift mode in that timer should leave
``scan_en`` free.
