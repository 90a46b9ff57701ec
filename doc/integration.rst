Integration of mrx_rx
=====================

``mrx_rx`` is the receive side of the expander's x16 CXL.mem port, one flat
hard block on ASAP7 for 1.2 GHz at the SS corner. It sits between the link
layer at its west edge, the transmit path at its north edge, the four media
controllers at its east edge and the control fabric at its south edge. Its
ports, fields and registers are specified in the interface specification
(doc/interface.rst), and its design in the plan (doc/plan.rst). These notes
give what the chip must provide around the block, and what it must know to
use it.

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
the interface specification (section Resets).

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

The link layer sends a header only against a credit (interface
specification, section Link ingress). After each core reset it holds no
credit, and the block returns the whole pool of 16 once its completion cache
has been cleared, about 256 cycles after the reset ends.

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

The pin order of the four media ports on the east edge is in
flow/pins/media_east.txt, north to south with port 0 at the north. The
floorplan script reads the same file, so the block's pins follow it.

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
The outline is
a rectangle of about 1.5:1, wider than high, fixed at RTL freeze and given
by the block's LEF. Until then the trial outline is a 450 x 300 um core.

Power
-----

The block has one supply (VDD and VSS), closed at 0.63 V at the SS corner. Its grid
ends in a coarse mesh on M8 and M9 and is fed from points on M9, 50 um
apart, that stand for the chip's bump array. Static IR drop is checked
within the block from those points, at most 3% per rail. That limit is the
block's own, so the chip's drop above the M9 points (bumps, package and any
grid above the block) must be budgeted separately and comes on top of it.

Idle and full-load power come from the workload run of the testbench, and
are estimates because the SRAM macros have only a typical view. They have
not been measured yet.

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

Hand-off views
--------------

The Makefile builds these views from the routed database.

================ ====================================================================
view             contents
================ ====================================================================
GDS              the routed block with the SRAM macros merged in
LEF              outline, pins and obstructions of the block
Liberty          timing views of the block, one for each corner
netlist          final Verilog netlist, with the scan chains stitched
SPEF             extracted parasitics, one file for each corner
SDC              constraints of the ``func`` and ``shift`` modes
================ ====================================================================
