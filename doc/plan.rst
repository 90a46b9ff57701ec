Plan of mrx_rx
==============

``mrx_rx`` is the whole receive side of the memory expander's x16 CXL.mem
port. In every cycle it can take one request header and one 64-byte write
line from the link layer. It checks each request, tracks it by LD-ID and
tag, buffers write lines in eight SRAM banks and hands commands and lines to
four media controllers. Completions of new writes, completions replayed from
a completion cache and error completions leave on one stream to the transmit
path. A write that transaction-layer retry sends again is never written to
media a second time. The block is one flat level on ASAP7, closed at 1.2 GHz
at the SS corner (0.63 V, 100 C), with about 80,000 standard cells and 44
SRAM macros.

Ports, fields, registers and the outcome of every case in which requests
meet are specified in the interface specification (doc/interface.rst). This
plan describes how the block meets that specification and derives its
floorplan, clocking and budgets.

Units
-----

================================ ===========================================================================
module                           function
================================ ===========================================================================
``mrx_rx``                       top level, the units below and their wiring
``mrx_ingress``                  port registers at the west edge, opcode, LD-ID, poison and range checks,
                                 key fold, received sequence numbers, ingress queue, credit return
``mrx_tracker``                  D entries keyed by {LD-ID, tag}, one-cycle match and allocation,
                                 classification, read entries held until their acknowledge
``mrx_cpl_cache``                1,024-entry completion cache on four 256x64 macros, fold, SEC-DED,
                                 pending buffer, clear after reset
``mrx_cpl_queue``                completion queue and the ``cpl_`` stream
``mrx_wbuf_alloc``               free-line bitmaps of 2,048 lines, bank choice by write slot phase, free
                                 counts per phase, line release
``mrx_wbuf_bank`` (8)            five 256x128 macros, slot control, write and read ports, output register,
                                 stash and mask register
``mrx_xbar``                     write bus register, pull routing to the banks, bank scheduling, the four
                                 eastbound read buses
``mrx_media_port`` (4)           command queue, pull intake, beat output, acknowledge intake
``mrx_csr``                      AXI4-Lite slave on ``ctl_clk``, registers and counters on ``clk``
``mrx_sram_256x128``             SRAM wrapper of a 256x128 macro, with the macro's own clock gate
``mrx_sram_256x64``              SRAM wrapper of a 256x64 macro, with the macro's own clock gate
``mrx_clock_gate``               clock gate wrapper
``mrx_sync``                     two-stage synchronizer wrapper, used for the resets
================================ ===========================================================================

The sizes are parameters in ``mrx_pkg``. The tracker depth was the only
open size, and the first full synthesis fixed it.

================= ============================================ ==================================================
parameter         value                                        use
================= ============================================ ==================================================
``TRACKER_DEPTH`` 72                                           tracker entries D; 32 to 224 accepted
``CREDITS``       16                                           credit pool and ingress queue entries
``CPLQ_DEPTH``    16                                           completion queue entries
``CMDQ_DEPTH``    8                                            command queue entries of each media port
``PULL_DEPTH``    8                                            pull intake entries of each media port
``PENDING_DEPTH`` 7                                            pending buffer entries of the completion cache
``SEEN_ENTRIES``  1,024                                        entries of the received sequence-number table
================= ============================================ ==================================================

``TRACKER_DEPTH`` moves the cell count more than any other size, because
every entry adds a 20-bit comparator to the one-cycle match. It was planned
at 192 and set after the first full synthesis to the depth in the accepted
range whose synthesized count lies nearest 80,000. That depth is 72, with
79,644 cells and about 90 cells for each entry (runs/tracker_depth.rst).
The buffer side came out larger than its estimate, which left room for
fewer entries than planned.

Request flow
------------

A request is a header on ``rx_hdr`` with ``rx_valid``. A write carries its
line on ``rx_data`` in the same cycle. The link layer sends only against
credits (see Credits). A write's line is written into its bank as soon as it
arrives, whether or not its header has to wait. The header enters the
ingress queue, which is bypassed when it is empty, and leaves it in order
when a tracker entry, a completion queue slot and a slot in its media port's
command queue are all free. A replay header waits for one more condition,
given under Completion cache. Nothing after the ingress queue stalls, so no
command or completion can be lost once a header has left the queue.

The tracker matches the header's key, {LD-ID, tag}, against every entry and
allocates an entry in the same cycle. A write with ``replay`` set also looks
up the completion cache. The header is then classified, and its outcome
decides whether a media command, a completion or both are sent and whether
its line is kept or released.

A new write sends a write command on its media port and a completion, which
is also written into the completion cache. Its tracker entry is freed as soon
as the completion is in the cache, either in the array or in the pending
buffer. Its line stays in the buffer until the controller has pulled it and
acknowledged the write. A read sends a read command and holds its entry
until the controller acknowledges it, about 160 cycles later. The controller
returns the read data to the transmit path itself.

Pipeline
~~~~~~~~

The table follows a header that meets an empty ingress queue. Cycle 0 is the
cycle in which ``rx_valid`` is sampled at the pins.

===== ============== ================================================================= ================================================
cycle unit           header                                                            line of a write
===== ============== ================================================================= ================================================
0     ingress        header and sideband sampled into the west-edge registers          line sampled into the west-edge registers
1     ingress        checks, key fold, sequence number looked up in and entered into   line reserved in a bank whose write slot
                     the received table, header into the ingress queue                 matches its arrival, launched on the write bus
2     tracker        key matched against all D entries and an entry allocated, and     carried along the spine, through the write bus
                     for a replay or a failed first copy the cache lookup launched     register in ``mrx_xbar``
                     and the pending buffer searched
3     cache          cache word read, or the pending word found in cycle 2 taken       written into its bank in the bank's write slot
4     cache, tracker word corrected and compared with key and address, header
                     classified
5     tracker,       command pushed to its port's queue from the cycle-5 register,
      cpl queue      completion registered at the north edge, and a new write's
                     completion inserted into the cache or the pending buffer, which
                     frees its tracker entry
6                    ``cpl_valid`` at the pins
===== ============== ================================================================= ================================================

An entry allocated in cycle 2 is matched by the next header in that header's
own cycle 2, so back-to-back headers with one key are caught. A write command
is pushed in cycle 5, two cycles after its line is written in cycle 3, so a
pull never finds an empty line. The completion of a new write leaves after
its line is buffered, in the order in which headers left the ingress queue.

Classification
--------------

Each header is classified once, in the order in which headers leave the
ingress queue, by the table in the interface specification (section
Classification). The rules rest on three decisions.

A read changes nothing in memory, so a duplicate read re-executes.

A write with ``replay`` set is answered from the completion cache only when
the cache holds a completion for its key and address. When the cache cannot
tell, because the entry at its index belongs to another key or its word is
uncorrectable, the replay is refused with an error completion rather than
executed. Executing it could write media a second time, after a later write
to the same address.

A replay whose sequence number was never received repeats a header that was
lost on the link before it reached the block. It is executed as a new
write, whatever the cache holds at its index (see Received sequence
numbers).

A write whose first copy failed a check left no completion in the cache, so
a completion of its key found there belongs to another write. The failed
copy erases the older completion of its key, which the host can no longer
ask for, and the received table marks its number. A marked retry is then
executed only while its index is still invalid. Any word found there was
written after the failure, and executing the retry could put older data
over newer, so it is refused.

The protocol models of these rules, and what they found, are described in
the section Replay protocol at the end of this plan.

Credits
-------

The pool is 16 credits, one for each ingress queue entry. A credit covers
one header and, for a write, one buffer line. It is returned when its header
leaves the ingress queue, by the rule and timing given in the interface
specification (section Link ingress).

That rule counts free lines by write slot phase. A line can be written only
into a bank whose write slot falls on the cycle in which the line reaches
it, so a free line in a bank of the wrong phase is of no use to the next
write. The allocator therefore keeps one count of free, unreserved lines for
banks 0, 2, 4 and 6 and another for banks 1, 3, 5 and 7, and credits stop
while either count could be exhausted by the credits that the link layer
holds.

A line that is reserved leaves its count at once. Lines that are released
come back through a sweep of the free map, which starts when the map gains
a line and reads two 16-line rows of every bank in each cycle, eight cycles
for the whole map. Each bank's count of a read is added to the sum in the
next cycle, and the sum is loaded one cycle after the last read. A
reservation in a row that the running sweep has already read, or in the
cycle of the load, is taken off the sum. The counts therefore never exceed
the lines that are free, but they lag released lines. A line whose write
acknowledge is sampled at the pins in cycle 0 is counted again from cycle 12
when no sweep is running. When a sweep is running it is counted by that
sweep or by the next, from cycle 5 to cycle 19. The lag can only delay a
credit, and only while a phase is nearly full.

Write buffer
------------

Each of the eight banks holds 256 lines in four 256x128 data macros, with a
fifth 256x128 macro for the line's metadata: address, tag, LD-ID, state and
the 64-bit byte mask. The buffer holds 2,048 lines, 128 KB of data. The
macros are single-ported. Banks 0, 2, 4 and 6 write in even cycles and read
in odd cycles, and banks 1, 3, 5 and 7 do the reverse, so every bank has one
write slot and one read slot in each pair of cycles. The cycles are counted
while the units are clocked: the slot phase stops with the coarse clock
gates (see Clock gating), so after a sleep of odd length the even banks
write in odd cycles of the pins. A line is reserved in a
bank whose write slot falls on the cycle in which the line reaches it, so a
write never waits. A line reserved in cycle T (``alloc_take``) is on the
write bus in cycle T+1 and is written in cycle T+2, after the one register
of the write bus, which sits in ``mrx_xbar`` midway along the spine.

A line handle is {bank, index}, 11 bits. A line is released by its write
acknowledge, or as soon as its write is dropped, replayed or refused. A
write acknowledge reaches the free map two cycles after it is sampled at the
pins, one register in the media port and one in the allocator. A line that
was free when it was acknowledged can be reserved again in those two cycles,
so an acknowledge of a line reserved in the cycle of the acknowledge or the
next is dropped at the map. Any other acknowledge of a free line leaves it
free, as the interface requires.

Pulls
-----

A controller pulls the line of each write command once, after it has taken
the command. Every uncontended pull has the same latency, for the farthest
bank too.

===== =================== ==========================================================
cycle place               work
===== =================== ==========================================================
0     media port (east)   pull sampled at the pins, registered
1     spine               handle carried west, registered at its bank
2     bank                early read: first half and mask read from macros 0 and 1
                          and the metadata macro, since this is a read slot
3     bank                early read: first half and low mask bits into the stash,
                          high mask bits into the mask register. On-time read:
                          whole line read in this read slot.
4     bank                early read: first half to the output register, second half
                          read from macros 2 and 3 in this read slot. On-time read:
                          first half to the output register, second half to the
                          stash.
5     spine               first half carried east on the port's read bus and
                          registered at the port, second half to the output register
6, 7  media port          first and second beat at the pins
===== =================== ==========================================================

A pull that reaches its bank in a read slot is read at once, a cycle early,
and one that reaches it in a write slot is read in the next cycle. Both
drive their first half onto the read bus in cycle 5, so the first beat
always leaves in cycle 6. Each bank has a 288-bit output register that
drives the read buses, one 288-bit stash and a 32-bit mask register. The
stash holds the second half of a line read on time, or the first half of
one read early until the cycle before it is due. An early read takes only
the first half and the mask, and macros 2 and 3 are read for the second half
in the bank's next read slot, while the mask register keeps the upper 32
mask bits. Each media port has its own 288-bit read bus (256 data and 32
byte-enable bits) running east along the spine, and every bank drives it
through an AND-OR merge under a one-hot grant.

A port pulls at most once per two cycles, so at most two lines per cycle
leave the four ports. One line per cycle therefore needs writes spread over
at least two ports. Pulls from several ports that meet at one bank are served
at that bank's successive read slots, two cycles apart, in order of arrival
and then of port number. That is contention, outside the latency bound. A
port's beats always leave in the order of its pulls, so a later pull of that
port to a free bank waits behind a delayed one.

The limit of eight outstanding pulls per port (interface specification,
section Media ports) sizes each port's pull intake at eight entries. The
intake then cannot overflow, even when all four ports pull one bank, which
serves one pull every two cycles while up to two arrive in each cycle.
Without the limit that case overflowed the intake and lost a pull. A pull
counts as outstanding up to and including the cycle of its second beat, and
only a pull that the port accepted starts the two-cycle spacing, so a pull
that is ignored does not hold back the next one.

Commands and acknowledges
-------------------------

Commands are spread over the four media ports by the low bits of the line
address (interface specification, section Media ports), so all commands to
one address use one port. They leave that port in queue order, and the
controller keeps the order of commands to one address. A read after a write
to the same address therefore returns the write's data without an address
match in this block, even while the line is still buffered. An acknowledge
carries a kind bit. A write acknowledge releases the line, and a read
acknowledge frees the read's tracker entry.

Completion cache
----------------

The cache has 1,024 entries on four 256x64 macros, and each entry holds the
last completion whose key folds to its index. The key is folded to a 10-bit index, the low two index bits
choose the macro and the upper eight its row (interface specification,
section Classification). Choosing the macro by the low bits spreads
consecutive tags of one LD-ID over all four macros.

Each entry is a 64-bit word, 57 data bits (valid, key and a 36-bit address
check) protected by a (64,57) extended Hamming code. Six Hamming check bits
correct any single-bit error and an overall parity bit tells a double-bit
error from it. A corrected word is used and counted in CORRECTED. An
uncorrectable word refuses the replay that reads it.

Only a write with ``replay`` set and a first copy that fails a check read
the cache, and a lookup has priority over an insert to the same macro. An
insert that loses waits in a seven-entry pending buffer and moves to the array in a later cycle in which its macro is
free. A pending entry holds the full 64-bit encoded word, check bits and any
bit inverted through INJECT included, so that a word read from it is decoded
and corrected like an array word. Every lookup searches the pending
buffer when it is launched, and the hit and the youngest matching word are
carried with the lookup to the compare. A completion that moves from
the pending buffer to the array between launch and compare is thus found in
one of the two, never in neither. Without that, a replay could miss both
and write media a second time.

A header that looks up the cache leaves the ingress queue only while the
free pending entries outnumber the writes past the queue that may still
insert. Each such write then finds room, and the buffer cannot overflow.
Stopping replays only once the buffer was full was not enough, because
writes already past the queue could still need entries. The four headers
in cycles 2 to 5 and the lookup itself need five free entries, and
inserts that lose their macro hold some, so seven entries let a stream
with one retry in ten headers run at one request per cycle. With four,
every retry waited for a gap in the stream.

After each core reset the cache is cleared. All 1,024 entries are written
invalid, the four macros in parallel, over 256 cycles. No credit is returned
before that ends, so no lookup can see a word left from before the reset or
from scan shift.

Received sequence numbers
-------------------------

Every header carries a 12-bit sequence number in ``rx_sb``, and a retry
repeats the number of the header that it repeats (interface specification,
section Link ingress). The block keeps a table of 1,024 entries, indexed by the low ten bits of the number,
that records which numbers arrived. It is looked up and written in cycle 1,
in arrival order, and the result travels with the header through the ingress
queue. Each entry keeps enough of the number to tell the number that last
arrived at its index from older ones with the same low bits.

A replay whose number is not found was lost before it reached the block, so
its first copy never executed. It executes as a new write and is counted in
UNSEEN. Without the table such a replay could be completed falsely from an
old completion of a reused key and address, or refused because another key
held its index. The table covers the last 1,024 numbers, which bounds the
link layer's retry window (see the integration notes). The core reset clears
it.

Control and registers
---------------------

The AXI4-Lite slave runs on ``ctl_clk`` and the registers and counters on
``clk``. The slave serves one access at a time, passes it to the core domain
and carries the answer back. Its ready is registered. It rises in the
control cycle after the idle slave sees a request, so that no AXI input
reaches an AXI output within one control cycle. In the next control cycle
the access is copied into core flops and executed, and the core holds its
acknowledge for two core cycles. The answer is registered and rises at the
second ``ctl_clk`` edge after the edge that accepted the access. The two
clocks are synchronous (see Clocks), so the crossing needs no synchronizer,
only the hold rule given there.

A core reset cuts off every access whose acknowledge the slave has not yet
sampled. The reset clears the acknowledge, and the core gives none while it
is in reset, so the slave answers such an access with SLVERR at its usual
time. The slave sees the core reset through a core flop fed by the
synchroniser's output, and the core registers see the reset three cycles
after the synchroniser, so the slave stops raising ready before the
registers behind it are reset and raises none until the core reset ends. A
reset net read in another domain would no longer be taken as a reset by
synthesis, which would then leave every register that it resets without a
clock gate, which is why the slave reads a flop and not the reset net. The
exact cycles are given in the interface specification (section Resets). Without this, a core reset
alone could leave an accepted access without a response and stall the
fabric.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each
is synchronised in its own domain by ``mrx_sync``, and the core reset then
passes three more flops, so that the AXI slave sees it before the core
registers do. Every flip-flop resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. What a
reset of each domain alone does, and what each port does in the first cycle
after each reset ends, is specified in the interface specification (section
Resets).

Inside the block a core reset also clears the received table and starts the
cache clear, and the credit pool is returned only after the clear. The
integration notes require that the link layer's credit count and the
controllers' outstanding commands, pulls and acknowledges are reset with the
core domain. Otherwise a stale pull could read another write's line, and a
stale acknowledge could free a line in use. The control domain's answer to a
core reset is described under Control and registers.

Clocks and modes
----------------

============= ============= =========== ===========================================================
clock         port          period      relation
============= ============= =========== ===========================================================
``clk``       ``clk``       833.3 ps    core
``ctl_clk``   ``ctl_clk``   1,666.7 ps  divided by two from ``clk`` in the chip's clock unit, rising
                                        edges aligned at the pins
============= ============= =========== ===========================================================

``ctl_clk`` is a generated clock of ``clk`` in every SDC, so paths between
the domains are timed as synchronous, over one core period. A core-domain
signal that the control domain samples is held for two core cycles, because
the core domain does not know which of its edges is also a ``ctl_clk`` edge.
The chip delivers both clocks with matched arrival at the pins.

The modes are ``func`` and ``shift``. In ``func`` the clocks run as in the
table and ``scan_en`` is 0. In ``shift`` both clock ports run at 100 MHz in
phase, ``ctl_clk`` is a generated clock of ``clk`` divided by one, and
``scan_en`` is 1. Each mode has its own SDC.

Clock gating
------------

The clock is gated at two levels. Each unit has a coarse gate, an
``mrx_clock_gate`` at the root of its sub-tree, and the leaf gates of its
registers and macros sit below it. The coarse gates are one for the ingress
queue, the tracker, the completion cache, the completion queue, the
allocator and the crossbar, and one for each bank and each media port, 18 in
all. They share one enable, so the units stop and start together and their
slot phases stay in step.

================================ ===========================================================
kept on the free clock           reason
================================ ===========================================================
ingress pin registers            a header held here wakes the units
media port pull intake and       a pull or acknowledge held here wakes the units
acknowledge registers
control registers and AXI slave  accesses are answered while the units sleep
reset synchronizers and delay    a reset opens the gates
================================ ===========================================================

The coarse gates are open during a core reset, while a header, pull or
acknowledge is held in the free-clock registers, while a port has pulls
outstanding, while any output is valid (``cpl_valid``, ``mpN_cmd_valid``,
``mpN_beat_valid``, ``rx_credit``), while the completion cache clears, and
for 127 cycles after the last of these. The held input opens the gates for
the edge at which the units first take it, so a wake-up costs no cycle and
both latency bounds hold on the first request and the first pull after an
idle period. The quiet time covers the work that runs on with no input
(the recount of freed lines takes at most 22 cycles, the tracker pipeline
six) with a wide margin. In ``shift`` every gate is open through its test
enable.

Every macro's clock is gated by ``mrx_clock_gate`` inside its wrapper and
runs only in cycles in which the macro is read or written. The macro's
Liberty charges energy on every clock edge whether the macro is enabled or
not, so an ungated macro costs full power at idle (see Macro power). At least
90% of the flops sit behind a clock gate, either an ``mrx_clock_gate``
instance or one that synthesis infers from a register's enable. The gate in
a macro's clock path delays the macro clock, and that delay adds to the hold
margin that the macro inputs need.

Scan
----

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Synthesis maps
every flop to a plain flop that has a scan twin, and the flow swaps them for
SDFH scan flops after the floorplan and stitches the chains by location
after a first global placement. No chain mixes the two clock domains. The
control domain's few flops form one chain of their own, and the core
domain's flops are spread evenly over the other fifteen. No chain ends on the first stage of a
synchronizer. SDFH has only the inverted output QN, so every stage inverts
the bit that it passes on.

Floorplan
---------

The core is a rectangle of about 1.5:1, wider than high. It is sized at RTL
freeze so that standard cells and macros fill 62% of it, and it never grows
after that. Until then the trial floorplan uses a 450 x 300 um core.
Utilization is (standard-cell area + macro area) / core area, measured by the
project's own script.

The core was fixed at 432.972 x 288.36 um (124,852 um2) inside a die of
437.292 x 292.68 um (127,987 um2), from the placed design of runs/outline.rst,
and the RTL was frozen at commit 006b92c. The placed design of that RTL fills
62.3% of the core (CI floorplan check). After freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

================================ ===========================================================================
region                           contents
================================ ===========================================================================
north row                        banks 0 to 3, west to east, 20 macros
south row                        banks 4 to 7, west to east, 20 macros
spine, west end                  ingress, tracker, completion cache with its four macros, completion queue
spine, middle                    write bus, bank logic beside each bank, read buses
spine, east end                  media port logic
north-west gap                   ``cpl_`` pins and their nets down to the spine
south-west gap                   CSR block, AXI, scan, clock and reset pins
west and east gaps               pin escape for the ``rx_`` and ``mpN_`` nets beside the rows
================================ ===========================================================================

The macro rows lie along the north and south edges of the core, and the
spine runs east and west between them, following the data. Lines enter at
the west, are written into the banks and leave to the media ports at the
east. Banks 0 and 4, at the west end, are the farthest from the media ports
and set the pull path.

The macros' pins all lie on one side edge, on M4. Macros are placed R0 or MY
in facing pairs, whose pin edges face one pin channel, and pairs abut back
to back. Because a bank has five macros, one pair in each half row holds
macros of two banks. The channels hold the hold buffers of the macro inputs.
M5 and M7 over each macro carry its own pin escape and its supply straps.

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges.

============== ============================================ =======
edge           pins                                         count
============== ============================================ =======
west           ``rx_``                                      689
north, west    ``cpl_``                                     130
east           ``mp0_`` to ``mp3_``, port 0 at the north    1,648
south, west    ``s_axi_``, ``scan_``, clocks and resets     143
============== ============================================ =======

The media-side pin order is a committed file (flow/pins/media_east.txt)
that the floorplan script reads, and it is handed to the controller team.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry power only. The spine's buses run on
M4 and M6 inside the spine. The grid has M1 and M2 rails, a fine mesh on M5
to M7 that also joins the macros' M4 supply straps, and a coarse mesh on M8
and M9.

The chip's bumps are taken as a square array of 25 um pitch with VDD and VSS
in a checkerboard, so each rail's bumps stand 50 um apart along a column and
35 um apart on the diagonals. The array is centered on the core. Its 18
columns lie (432.972 - 17 x 25) / 2 = 3.99 um inside the west and east core
edges, and its 12 rows (288.36 - 11 x 25) / 2 = 6.68 um inside the south and
north edges, so every point of the core, the edges included, lies within
half a pitch (12.5 um) of a column and of a row. Each column carries one M9
strap of each rail, VSS to the west and VDD to the east, and each rail is fed
on its strap at every other row, 108 points a rail. Sign-off and the flow's
own drop estimate take the same points, which the power grid script writes.

===== ====== ====================== =================================================
layer width  pitch of each rail     first strap, center from the core edge
===== ====== ====================== =================================================
M8    1.6 um 12.5 um, rails         VSS 3.555 um from the south edge, VDD 3.555 um
             alternating every 6.25 from the north edge
M9    1.6 um 25 um, one pair a      VSS 2.386 um and VDD 5.586 um from the west edge,
             column, 3.2 um apart   mirrored at the east edge
===== ====== ====================== =================================================

Sizes and margins
-----------------

Figures that rest on the SRAM model are estimates, because the macros have
only a typical view (0.7 V, 25 C). The standard-cell figures are estimates
until the first synthesis replaces them.

Throughput
~~~~~~~~~~

One 64-byte line per cycle at 1.2 GHz is 76.8 GB/s. An x16 link at 32 GT/s
carries 16 x 32 Gb/s = 64 GB/s in each direction before encoding, so the
block has 20% in hand. Throughput holds while a tracker entry is free. A
write holds its entry from cycle 2 to cycle 5, so one write per cycle keeps
about four entries busy. A read holds its entry for the 160-cycle media round
trip, so D entries cap reads at D/160 per cycle.

====== ======================
D      reads per cycle at most
====== ======================
32     0.2
72     0.45
160    1.0
192    1.2
224    1.4
====== ======================

The depth is 72 (see Units), so reads are capped at 72/160 = 0.45 per cycle,
and a stream with a larger share of reads is limited by the tracker rather
than by the request rate. Writes, which free their entries within a few
cycles, still run at one per cycle. The planned depth of 192 would have
carried reads at one per cycle. The buffer holds 2,048 lines, 1,024 in each
write phase, against about 160 lines waiting for their acknowledges at one
line per cycle.

Macro area and core size
~~~~~~~~~~~~~~~~~~~~~~~~

The LEF outlines are 16.72 x 84 um for the 256x128 macro and 16.72 x 42 um
for the 256x64 macro, or 1,404.5 and 702.2 um2. The macros take
40 x 1,404.5 + 4 x 702.2 = 58,988 um2. The Liberty files give smaller areas
(1,375.9 and 688.0 um2), which are not the placed outline, and utilization
uses the LEF.

================================= ========================
item                              figure
================================= ========================
macro area                        58,988 um2
standard-cell area after repair   about 16,000 to 20,000 um2 (estimate)
core area at 62%                  121,000 to 127,400 um2, about 125,000
core at 1.5:1                     about 435 x 290 um
macro share of that core          47%
trial core, 450 x 300 um          135,000 um2, 57% at 18,000 um2 of cells
================================= ========================

A row is 20 x 16.72 = 334.4 um of macros plus ten pin channels. With
channels of 5 to 6.5 um a row is 385 to 400 um long, which leaves gaps of 18
to 25 um at each end of a 435 um core and 25 to 32 um on the trial core. The
channel width is the room that the hold buffers of 276 macro inputs need,
and the gaps take what is left. The two rows take 2 x 84 = 168 um of height,
which leaves a spine about 120 um high in a 290 um core.

The long buses in the middle of the spine are the write bus (652 nets with
handle and valid), the four read buses (4 x 288) and the four pulls
(4 x 12), about 1,850 nets. A 120 um spine has about 2,500 M4 tracks at
48 nm pitch and 1,875 M6 tracks at 64 nm, so the buses take about 42% of
those tracks before the power straps. The 1,648 east pins would fit in the
part of the edge beside the spine at about 38% of its M4 and M6 tracks. Pins
placed beside the rows turn into the gaps, which offer about 36 vertical
tracks per um on M5 and M7 together, 650 to 900 in a gap.

Timing budget
~~~~~~~~~~~~~

=========================================== ===============================================
item                                        figure
=========================================== ===============================================
core period                                 833.3 ps
setup uncertainty                           25 ps, leaving 808.3 ps
late derate                                 5% on cells and nets, about 770 ps of delay before
                                            derating for clock-to-output, logic, wire and setup
hold uncertainty                            8 ps, checked at SS and FF
SRAM clock-to-output                        218 ps in the typical view, 240 ps with 10% derate
                                            (estimate)
SRAM setup and hold                         50 ps, 55 ps with 10% derate (estimate)
macro output to a register at its bank      568 ps left for wire, merge and setup (estimate)
register to a macro input                   753 ps less the launching clock-to-output (estimate)
=========================================== ===============================================

The pull path crosses the macro field twice, in cycle 1 westward and in
cycle 5 eastward, and each crossing has a cycle of its own. The farthest
crossing, from the east end of the spine to the logic of banks 0 and 4, is
about 400 um. By the ASAP7 flow's layer values (M6 about 12 ohm and
0.18 fF per um), 400 um of M6 has about 4.7 kohm and 70 fF, an Elmore delay
of about 170 ps without repeaters, well inside one cycle. The 6-cycle bound
is therefore set by the cycle count, which is the same for every bank, and
the wire takes a fraction of the two crossing cycles.

A replayed completion is on ``cpl_valid`` in cycle 6, one cycle inside the
7-cycle bound. Its path stays at the west end of the spine and runs up
through the north-west gap.

The tag match fans the 20-bit key out to every entry and reduces it to a hit
vector and a free entry in one cycle. At the planned 192 entries it was
estimated at about 866 ps at SS in LVT, against about 808 ps available, with
about 3,840 two-input comparisons and their reduction, fan-out and
allocation logic, some 6,000 cells or about 8% of the block. It is mapped to
SLVT, well within the cap of 25% of cells. The RTL keeps the match to one
register-to-register stage with the key registered near the entries. At the
chosen 72 entries the cone has 1,440 comparisons, and the first full
synthesis at that depth gave 8.9% SLVT cells (runs/tracker_depth.rst).

Macro power
~~~~~~~~~~~

The macro Liberty charges 1.345 pJ on each clock edge, 2.69 pJ per clocked
cycle, whether the macro is enabled or not, and 0.13 mW of leakage per
macro. Sign-off adds 1.1 mW per 256x128 and 0.6 mW per 256x64 macro for IR
drop, 46.4 mW in all. All these figures are estimates.

========================================== ============== ==========================
case                                       clock energy   with leakage and the
                                                          added 46.4 mW
========================================== ============== ==========================
one macro clocked every cycle              3.23 mW
all 44 macros clocked every cycle          142 mW         194 mW
full load, gated, about 11 macros clocked  35.5 mW        88 mW
in each cycle
idle, gated                                0              52 mW
========================================== ============== ==========================

At full load each cycle writes one line (five macros), pulls one line (five
macros) and inserts one completion (one 256x64 macro). Ungated, the macros
alone would put about 1.54 W/mm2 on a 435 x 290 um core, more than a 3% drop
allows. Gated, they put about 0.7 W/mm2 at full load.

Idle power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Idle standard-cell power, with the link up and no requests, clock tree
included, must be at most 15% of full load. With the macro clocks stopped and
at least 90% of flops gated, idle power is the clock tree up to the gates,
the ungated flops and leakage. Both figures come from the workload run.

Static IR drop is at most 3% per rail, 18.9 mV at 0.63 V, fed from the
bump points on M9.

Sign-off and measured figures
-----------------------------

There is one level, ``mrx_rx``, signed off by ``signoff`` with
``signoff/mrx_rx.toml``, which includes the locked
``signoff/mrx_rx.limits.toml``. Timing is checked in both modes at SS and FF
with 5% OCV. The project's own scripts measure utilization, the SLVT share,
the clock-gated share, idle and full-load power, clock skew and insertion
delay, and run the scan shift simulation through every chain and the
four-state reset check.

========================== =============================================================
figure                     printed by
========================== =============================================================
``requests_per_kcycle``    workload run, over its sustained window
``lines_per_kcycle``       workload run, over its sustained window
``pull_latency_cycles``    latency run, largest uncontended pull latency over every
                           bank and port
``replay_latency_cycles``  latency run, largest uncontended replay latency
========================== =============================================================

The workload run must reach 1,000 requests and 1,000 lines per 1,000 cycles,
and the latency figures are held to the bounds in the interface
specification (section Classification).

Signals between units
---------------------

The request side (``mrx_ingress``, ``mrx_tracker``, ``mrx_cpl_cache``,
``mrx_cpl_queue``, ``mrx_csr``) and the buffer side (``mrx_wbuf_alloc``,
``mrx_wbuf_bank``, ``mrx_xbar``, ``mrx_media_port``) meet at the signals
below. All are in the core domain, and ``rst`` is the synchronised core
reset, active high.

========================== ========================== ======= ====================================================================
signal                     from, to                   width   meaning
========================== ========================== ======= ====================================================================
``alloc_handle``           alloc, ingress             11      a free line whose bank can take a line launched in this cycle
``alloc_ok``               alloc, ingress             1       ``alloc_handle`` is valid
``alloc_take``             ingress, alloc             1       the line ``alloc_handle`` is reserved in this cycle; only with ``alloc_ok``
``free_even``              alloc, ingress             11      free, unreserved lines in banks 0, 2, 4 and 6, never more than are free
``free_odd``               alloc, ingress             11      free, unreserved lines in banks 1, 3, 5 and 7, never more than are free
``wbus_valid``             ingress, xbar              1       registered in the cycle of ``alloc_take``: a line is on the write bus in the next cycle
``wbus_handle``            ingress, xbar              11      its handle
``wbus_data``              ingress, xbar              512     the line
``wbus_meta``              ingress, xbar              128     {mask[63:0], addr[39:0], tag[15:0], ld_id[3:0], 4'b0001}
``release_valid``          request side, alloc        1       the line ``release_handle`` is no longer needed (dropped, replayed or refused write)
``release_handle``         request side, alloc        11      its handle
``cmd_push``               request side, ports        4       one-hot: ``cmd_word`` enters port p's command queue
``cmd_word``               request side, ports        96      the ``mpN_cmd`` word
``cmd_pop``                ports, request side        4       registered: port p's command left on its pins (``cmd_valid`` and ``cmd_ready``) in the cycle before
``read_ack_valid``         ports, tracker             4       registered: port p took a read acknowledge at its pins in the cycle before
``read_ack_entry``         ports, tracker             4 x 8   its tracker entry
========================== ========================== ======= ====================================================================

The request side reserves a command queue slot of a header's port when the
header leaves the ingress queue, and keeps its own count of slots in use:
one up at that reservation, one down for each ``cmd_pop``, and one down if
the header issues no command. Port p's queue holds ``CMDQ_DEPTH`` commands.

``wbus_*`` come straight from registers in ``mrx_ingress``. ``mrx_xbar``
registers them once more, midway along the spine, and the line is written
into bank ``wbus_handle[10:8]`` two cycles after ``alloc_take``, so a line
taken in cycle T is written in cycle T+2. ``mrx_wbuf_alloc`` offers only
lines of banks whose write slot falls on that cycle. A write command is
pushed no earlier than three cycles after its ``alloc_take``, and the line
is then written. The tracker pushes it in the header's cycle 5 from its
cycle-5 registers, at least four cycles after ``alloc_take``.

``free_even`` and ``free_odd`` lower at once for a line taken and count a
released line again only after a sweep of the free map, 5 to 19 cycles after
its write acknowledge at the pins (see Credits). A write acknowledge reaches
the free map two cycles after the pins, and ``cmd_pop`` and
``read_ack_valid`` arrive one cycle after them.

Replay protocol
---------------

Transaction-layer retry, duplicate detection and the completion cache were
model-checked before ``mrx_tracker`` and ``mrx_cpl_cache`` were written, and
again when the received table gained its first copy mark. Two Murphi models
in ``model/`` do this. ``replay_messages.m`` has the host, the tracker, the
completion cache and the media as actors that exchange messages over ordered
channels, and a message that its receiver does not expect in its state is an
error. ``replay_pipeline.m`` has the request pipeline cycle by cycle, with
the ingress queue, the tracker, the sequence number table and its marks, the
cache array, the pending buffer and the completion queue. In both models any
copy of a write may fail a check, which stands for poison set by the host or
the link and for the LD-ID and range checks. The host then gets an error
completion. It may retry the write, clean or failing again, and may reuse the
tag once the error completion is taken, as after a Cmp. ``make model`` runs
both models with the fixes below, and then runs each model with one fix
taken out, which must be refuted. The rules in this section are binding on
the RTL.

Rules for the RTL
~~~~~~~~~~~~~~~~~

Each header that leaves the ingress queue is classified once, in queue
order, by the first row below that applies.

===== ============================================================== ==================================
step  condition                                                      outcome
===== ============================================================== ==================================
1     fails the opcode, LD-ID, poison or range check                 error completion with its code
2     a read                                                         executed
3     the key matches a tracker entry that is a match target         dropped, no completion
4     ``replay`` clear                                               new write
5     ``replay`` set, sequence number not received                   new write, counted in UNSEEN
6     ``replay`` set, first copy marked as failed                    new write if the cache word of the
                                                                     index is invalid, else error
                                                                     completion, code 5
7     the cache word of the index holds the key and the address      replayed Cmp
8     the cache word of the index is invalid                         error completion, code 5
9     otherwise (another key or address, or an uncorrectable word)   error completion, code 5
===== ============================================================== ==================================

A write that fails a check at step 1, and whose number was not received when
it arrived, also looks up the cache in cycle 2. It inserts an invalid word
at its index in cycle 5, which erases the completion there, when the
youngest insert or erase into that index in its cycles 2 to 4 has its key,
or, when there is none, when the word that its lookup read holds its key,
with any address. It is not a match target and is freed
at the end of cycle 4 like every failed header. A replay that looked up the
cache compares its key in cycle 4 with the keys of the erases one to three
cycles ahead of it, whose inserts its lookup could not see, and takes its
index as invalid on a match.

The sequence number table has 1,024 entries of {valid, seq[11:10]}, indexed
by seq[9:0]. Every header that is accepted looks it up and writes it in cycle
1, in arrival order, new or replayed, whatever its outcome (section Received
sequence numbers). A number counts as received when its entry is valid and
holds seq[11:10] of the header. The model looks up and writes the table in
cycle 2, in queue order, which gives the same result because the queue keeps
arrival order. The cache is therefore read only for a replay whose number
was received and for a failed first copy, and a replay whose first copy
never arrived executes as a new write.

The failure marks are kept beside the table, 1,024 bits indexed by
seq[9:0]. A header whose number was not received writes its mark in cycle 1,
set for a write that fails a check or has ``replay`` set and clear
otherwise. A replay reads the mark of its number in cycle 2, and a replay
that step 5 or 6 makes a new write clears it in cycle 5. A copy of that replay one to three cycles behind reads
the mark before it is cleared, but it is dropped by the rule below or
matches the target entry, so it never reaches step 6.

Every header takes a tracker entry in cycle 2, but only some entries are
match targets. An entry is a target when its header may execute: a write
with ``replay`` clear that matched nothing, or a replay whose sequence
number was not received. The entry of a replay whose number was received is
not a target when it is allocated, because such a replay can execute only by
step 6, which is decided in cycle 4. The entry of a header that step 6
or 8 makes a new write is a target in cycle 5 only, the last cycle of the
entry, so it is matched by a header three cycles behind. Copies one or two
cycles behind are covered by the rule found after model checking, below. A
target entry is freed at the end of the cycle in which its completion is
written into the array or enters the pending buffer (cycle 5), and every
other entry is freed at the end of cycle 4.

A replay write whose number was received issues its cache lookup in cycle
2, whether or not it matches a tracker entry, because the match and the
macro enable are in the same cycle. A replay whose number was not received
issues none, since row 5 does not read the cache. In the same cycle the pending buffer is searched for the youngest
entry of the header's index, and the result (a hit bit and the 64-bit
encoded word) is carried to cycle 4. Cycle 4 decodes, corrects and compares
the carried pending word if there is one, and otherwise the array word read
in cycle 3, in the same way. The pending buffer is not searched again in
cycle 4. An insert of the same key between cycles 2 and 4 can come only from
a write that step 6 made new one or two cycles ahead, or from an erase
one to three cycles ahead, which the rules above and below
covers. Any other write of the key would still be a match target in the
replay's cycle 2, and the replay would be dropped. An insert of another key
of the same index in that window is not seen, so the replay is answered from
the older word. That is allowed, because the completion was still cached
when the lookup was issued.

Each cache macro does one operation per cycle, in this order of priority: a
lookup, then the oldest pending entry of that macro (drained into the array),
then the insert of cycle 5. An insert that does not get its macro enters the
pending buffer behind the entries already there, so an insert never passes an
older completion of its own index.

A header leaves the ingress queue in cycle 1 only when a tracker entry, a
completion queue slot and a command queue slot are free and the pending
buffer is not full, all judged on registered counts. A header with
``replay`` set also needs more free pending entries than there are headers in
cycles 2 to 5 (the registers of cycles 2, 3 and 4 and the insert of cycle 5).
Every header past the queue may still insert, and each insert may lose its
macro to a lookup that was admitted before it, so the rule keeps one free
entry for each of them and one for the replay itself.

A new write's Cmp must not reach ``cpl_valid`` before its tracker entry is
freed. Otherwise the host can reuse the tag at once and its next write is
dropped as a duplicate of the old one. The pipeline meets this, because the
entry is freed at the end of cycle 5 and the Cmp is at the pins in cycle 6
at the earliest.

The core reset empties the ingress queue, the pipeline, the pending buffer,
the tracker and the completion queue, clears every valid bit of the sequence
number table, and writes all 1,024 cache entries invalid before any credit is
returned. A replay of a write from before the reset then executes as a new
write, counted in UNSEEN, and the media can see that write a second time.
This is the only case in which one write is executed twice. The block keeps
no state across the reset that could tell whether the first copy reached the
media, and the controllers' outstanding commands are reset with it.

Rules the models add
~~~~~~~~~~~~~~~~~~~~

The models check the classification table above with the received table's
first copy mark and the erase of row 1 as stated. As stated, the rule is
refuted in four ways, and each of the rules below removes one of them. The
fixed models include all four, and ``make model`` takes each one out and
sees it refuted.

A write that executes with ``replay`` set (rows 5, 6 and 8) is a match
target only for a header with ``replay`` set. A header with ``replay`` clear
never matches its entry, in cycle 5 or in any other cycle. The host may reuse
the tag of a failed write once its error completion is taken, while the
failed write's clean retry still executes. Otherwise the write that reused
the tag is dropped with no completion, and its own retry later gets a
replayed Cmp made from the failed write's completion, so the write is lost.
A retry never matches a header with ``replay`` clear as its duplicate,
because that header is a first copy. Two target entries then hold one key,
the retry's and the new write's, and both execute in queue order.

A write with ``replay`` set whose number was received, whose mark is clear
and whose cache word is invalid (row 8) gets an error completion with code
5, is counted in ERR_REPLAY, and its line is released. With the mark in
place, such a write has executed, and its completion was erased by a failed
write of the same key. The erase's premise fails when the entry holds the
completion of a write whose first copy failed and whose retry then executed.
That write's error completion let the host reuse the tag, and the write can
still be retried. Executing the retry would write it to the media a second
time.

A write with ``replay`` set whose number was not received also sets the
mark, whether or not it executes, and clears it when it executes (row 5), in
the same cycle as the row 6 write. After a core reset a failed write's retry
arrives unseen. When it is dropped as a duplicate of the write that reused
its tag, it would otherwise leave its number received with the mark clear,
and the next retry would get a replayed Cmp made from that other write's
completion.

The erase of row 1 compares its key with the youngest cache write into its
index among the inserts and erases of its own cycles 2, 3 and 4, and with
the word that its lookup found only when there is none. The lookup in cycle
2 does not see those writes. A completion of another key inserted in them
would otherwise be erased, and a completion of the write's own key that a
retry of an earlier failed write inserted in them would be kept.

The compare of a replay with the keys of the writes that its lookup made new
one and two cycles ahead, which drops the replay as at row 3, is checked by
the pipeline model. With the mark, row 6 makes new writes in every run in
which a first copy fails, and without the compare a second copy of the
clean retry executes the write twice.

Rule found after model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule in this section was found while the tracker was written, after the
models had been run, and the extended models check it. It concerns the
replays that step 6 makes new writes, which is reached when the first copy
of a write failed a check or never arrived and its retry arrives clean while
the index is invalid.

A header that step 6 makes a new write becomes a match target only in cycle
5. A copy of it one or two cycles behind matches nothing in its own cycle 2,
and its lookup, issued in that cycle, reads the index before the first
copy's insert in cycle 5. Both copies would find the index invalid, and the
write would reach the media twice. Cycle 4 therefore also compares the key
of a replay that looked up the cache with the keys of the headers one and
two cycles ahead of it that step 6 made new writes. On a match the replay is
dropped as at step 3, with no completion, its line released and DUP_DROP
counted. A copy three cycles behind matches the target entry in its own
cycle 2, and a later copy looks up after the insert, finds the completion
and is replayed.

A write with ``replay`` clear and the same key one or two cycles behind such
a write is not caught by this rule and executes as a new write. Two target
entries then hold one key, which the models' ownership property would
reject.

The testbench covers the rule with two copies of the retry of a poisoned
write, one to three cycles apart, in ``test=replay_refused``. The second
copy must be dropped or replayed and never executed.

Properties checked
~~~~~~~~~~~~~~~~~~

========================================= =========================================================================
property                                  how it is checked
========================================= =========================================================================
no second media write                     every write is classified new at most once between core resets
no lost write                             a write whose Cmp or replayed Cmp the host accepts was executed, and its
                                          media command was performed or is still queued, also when the host took
                                          an error completion for it first
refusal only after overwrite              a replay whose mark is clear is refused (rows 8 and 9) only when its own
                                          completion entered the cache since the last core reset, so the index has
                                          since been written with another key or address or erased. A replay
                                          whose mark is set is refused (row 6) only when no copy of its write has
                                          executed and the word that it looked up is valid and is not the
                                          completion of its own key that the index held when its failed first copy
                                          arrived. The word may be of another key, which is the limit kept on
                                          purpose, or of its key and written since
erase of its own key only                 when an erase is written, the youngest word of its index in the pending
                                          buffer or the array is invalid or holds the erase's key
tracker entry ownership                   no two target entries hold one write, two target entries hold one key
                                          only when the host has taken an error completion for one of the two
                                          writes, every target entry belongs to a write classified new, and an
                                          insert frees only the entry of its own write
every write answered                      when the block is idle and the host has no retry left, every write has
                                          a Cmp, a replayed Cmp or an error completion, or had its header or its
                                          completion lost
pending buffer overflow                   an insert or erase into a full pending buffer is an error
no deadlock                               from every state the block can reach idle (a liveness property)
unexpected message                        a message that its receiver does not expect in its state is an error
========================================= =========================================================================

The refusal check for row 6 is stricter than the condition of row 6 itself,
which accepts any valid word. A check of any valid word would also accept
a refusal on the completion of the write's own key that the failed first
copy found, and that refusal is exactly what the erase removes. The models
mark that word with a ghost bit when the failed first copy arrives.

A retry can still get a replayed Cmp made from another write's completion
when its own write has executed. In the message model, write 0 executes and
its Cmp is lost, a poisoned retry of it gets an error completion, the host
reuses the tag for write 1 at the same address, and the next clean retry of
write 0 is answered from write 1's completion. No write is lost, so the
models accept it, but the cache cannot tell the two completions apart.

Results
~~~~~~~

``make model`` ran on one machine with 15 cores, which other runs shared
during the measurement. The fixed models ran with four threads and the
refutations with one. The message model and the pipeline model with data
are run at the sizes given under "What the models leave out". The stream run
is the pipeline model with any mix of headers that look up the cache or do
not, and a free choice in cycle 4 of whether a header is dropped, answered,
inserts or erases. The old rule is the rule without the first copy mark, the
erase and the rules that the models add.

================== ===================================== ========= ========== ======= ======= ===================================
run                fix taken out                         states    rules      time    threads result
                                                                   fired
================== ===================================== ========= ========== ======= ======= ===================================
messages           none                                  7,876,095 27,660,942 158 s   4       no error
pipeline           none                                  2,800,958 10,046,036 159 s   4       no error
pipeline, stream   none                                  116,173   4,593,688  59 s    4       no error
messages           sequence number table                 1,110     1,820      0 s     1       refusal property
messages           Cmp only after the insert             276,868   765,803    3 s     1       refusal property
messages           core reset clears the tables          4,634     9,908      0 s     1       refusal property
messages           old rule, one key and one address     20,064    49,920     0 s     1       lost write
messages           old rule                              24,103    60,915     0 s     1       refusal property
messages           first copy mark                       4,850     11,148     0 s     1       refusal property
messages           erase of a failed write               163,866   397,583    2 s     1       refusal property (row 6)
messages           retry matched by retries only         1,483,509 4,401,054  27 s    1       refusal property
messages           invalid word refuses                  2,995,333 9,483,189  57 s    1       second media write
messages           unseen replay sets the mark           1,458,463 4,320,767  25 s    1       refusal property
pipeline           old rule, one key and one address     8,188     19,164     0 s     1       lost write
pipeline           old rule                              277,597   591,173    7 s     1       refusal property
pipeline           pending search in cycle 2             1,089,657 3,352,201  45 s    1       erase of another key
pipeline           match targets only, and retry         702,434   2,024,159  26 s    1       write not answered
                   matched by retries only
pipeline           compare with writes made new ahead    77,343    119,556    2 s     1       second media write
pipeline           first copy mark                       16,393    20,924     0 s     1       refusal property
pipeline           erase of a failed write               1,761,243 5,431,005  70 s    1       refusal property (row 6)
pipeline           retry's compare with erases ahead     1,811,486 5,496,802  75 s    1       refusal property (row 6)
pipeline           erase compares the writes since its   1,003,235 3,079,014  41 s    1       erase of another key
                   lookup
pipeline           retry matched by retries only         894,096   2,702,275  34 s    1       write not answered
pipeline           invalid word refuses                  1,301,966 3,837,661  50 s    1       second media write
pipeline, stream   replay dequeue rule                   58,375    2,077,864  19 s    1       overflow
pipeline, stream,  drain (broken on purpose)             13,357    428,896    15 s    1       deadlock
data run's sizes
================== ===================================== ========= ========== ======= ======= ===================================

The whole of ``make model`` took 17 minutes 51 seconds. The two fixed runs
with data take about two and a half minutes each, and two thirds of that is
the liveness check.

Match targets alone are no longer refuted. The old counterexample, a write
with ``replay`` clear dropped on the entry of a replay that shares its tag,
is also prevented by the rule that only a retry matches an executing retry.
The run therefore takes out both. Taking out the unseen replay's mark is
refuted only by the message model, because the pipeline model has no core
reset.

Without each fix the models find these counterexamples, in addition to those
above. Each one is a directed case in
``tests/cases/replay_counterexamples.rst``.

================================ ===================================================================================
fix taken out                    counterexample
================================ ===================================================================================
old rule, one key and one        Write 0 executes and its Cmp is taken. Write 1 reuses the tag for the same address
address                          and fails the poison check. Its clean retry finds its number received and the
                                 cache holding the key and the address, and gets a replayed Cmp, so write 1 never
                                 reaches the media.
old rule                         Write 0 (key 0) executes. Write 1 (key 1, same index) fails the poison check,
                                 and its clean retry is refused because key 0 holds the index, although write 1's
                                 completion never entered the cache. The mended rule refuses it too, by row 6.
first copy mark                  Write 0 fails the poison check, and its clean retry finds the index invalid and
                                 is refused as a replay of an erased completion.
erase of a failed write          Write 0 executes and its Cmp is taken. Write 1 reuses the tag and fails the poison
                                 check, and its clean retry three cycles behind finds write 0's completion and is
                                 refused, although write 1 could execute.
retry's compare with erases      The same sequence, in which the retry reads the index before write 1's erase in
ahead                            cycle 5 and is refused on write 0's completion.
erase compares the writes since  Write 0 executes and its Cmp is taken. Write 1 (key 1, same index) is sent, and
its lookup                       one cycle later write 2 reuses write 0's tag and fails. Write 2's lookup reads
                                 write 0's completion before write 1 inserts, and its erase removes write 1's
                                 completion.
pending search in cycle 2        As above, with write 1's completion in the pending buffer while write 2 looks
                                 up, held there by the lookups of two replays of write 0.
retry matched by retries only    Write 0 fails the poison check, and its clean retry follows three cycles later.
                                 The host takes the error completion and reuses the tag for write 1, whose cycle 2
                                 is the retry's cycle 5. Write 1 matches the retry's entry and is dropped with no
                                 completion.
invalid word refuses             Write 0 fails, and its clean retry executes. Write 1 reuses the tag after write
                                 0's error completion and fails, and its erase removes the retry's completion. A
                                 second retry of write 0, sent before its Cmp, finds the index invalid and writes
                                 write 0 to the media a second time.
unseen replay sets the mark      Write 0 fails and its error completion is taken. A core reset clears the tables,
                                 and write 1 reuses the tag. A retry of write 0 arrives unseen and is dropped as
                                 write 1's duplicate, and the next retry finds its number received with the mark
                                 clear and is answered from write 1's completion.
compare with writes made new     Write 0 fails the poison check, and two clean retries follow in consecutive
ahead                            cycles. The first executes by row 6, and the second matches nothing, reads the
                                 invalid index and executes again.
replay dequeue rule              Three new writes and then eight replays leave the queue in consecutive cycles,
                                 all on one macro, and the first five replays execute as new writes (their first
                                 copies were lost). Each insert loses to the lookup three headers behind it, and
                                 the eighth insert finds all seven pending entries taken.
================================ ===================================================================================

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has three writes, two keys on one cache index, two
addresses, two retries in all, one core reset and two tracker entries, and
channels of four messages. Each write has its own sequence number, so the
table's window of 1,024 numbers, its wrap at 4,096 and a newer number that
overwrites the mark of an older one are not modelled. The failed check is
one nondeterministic choice for each copy. The LD-ID and range checks, whose
outcome depends on registers, are covered only through it. The model leaves
out reads, credits and queue depths, the line buffer and its release,
acknowledges, uncorrectable words, INJECT and the control domain. It applies
inserts, erases and lookups in the order that the tracker sends them, so an
erase there always sees the word that it replaces. The pipeline model then
checks the real order.

The pipeline model with data has three writes, two keys on one cache index,
two addresses, two retries in all, four tracker entries, a two-entry ingress
queue, four completion queue slots and seven pending entries. Every key
folds to one index on one macro, so the other macros and draining in
parallel are not checked. It leaves out reads, the line buffer, the media
command queues (always ready), single-bit correction and uncorrectable
words, INJECT, the core reset and the cache clear. Without the reset the
unseen replay's mark is checked in the message model only. Every failed
write looks up the cache in cycle 2, also when its number was received, and
the mark is cleared in cycle 5, the latest cycle in which a copy four
cycles behind still reads it clear. The host may see a completion in cycle 5, one
cycle before the pins, which only makes it faster.

The stream run has eight tracker entries, a four-entry ingress queue, eight
completion queue slots and seven pending entries. The overflow case needs
eight keys on one macro and eleven headers, so it is checked only there.

Decisions
~~~~~~~~~

The writer of the models had to decide these points, which the interface and
architecture left open.

- The sequence number table is read and written in one cycle, in arrival
  order, so a retry that waits behind its original sees the original's
  number.
- The match uses target entries only. Read literally, the interface's rule
  that a write is in flight from its tracker allocation drops a legal write,
  as the match-targets counterexample shows.
- A lookup is issued for every replay, matched or not. The RTL issues none
  for a replay whose number was not received, so the models' macros see
  every lookup that the RTL's see and some more.
- The macro priority is lookup, then drain, then insert.
- The pending buffer search returns the youngest entry of the index.
- The dequeue rule for replay headers counts every header in cycles 2 to 5.
- Across a core reset a write may be executed twice, as stated above.
- Per-macro draining is at most one entry per macro per cycle, which the
  models, having one macro, do not check.

The extended models added these decisions.

- The host may retry a failed write at any time, clean or failing again,
  also after it has reused the tag. The second sequence of review row F1
  needs this.
- A failed header's error completion leaves in queue order. In the message
  model it passes the cache with its erase, so it cannot overtake the Cmp of
  an earlier write.
- A failed header takes a tracker entry that is never a match target and is
  freed in cycle 4. Its erase holds no entry.
- The mark is read in cycle 2. It is set or cleared when a number arrives
  that was not received, and cleared in cycle 5 by the write that it lets
  execute (row 5 or row 6).
- The refusal check for row 6 marks the word that a failed first copy finds,
  as described under "Properties checked".
- Ownership allows two target entries with one key when the host took an
  error completion for one of them.
- The erase compares with the youngest cache write of its index in its
  cycles 2 to 4, which the RTL can take from the registers of those writes,
  as it already keeps their keys for the retry's compare.
