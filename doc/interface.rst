Interface of mrx_rx
===================

``mrx_rx`` is the receive side of the expander's x16 CXL.mem port. This
document gives every port, field and register, and the outcome wherever two
requests can meet on one key, address or resource. Cycles are cycles of
``clk`` unless ``ctl_clk`` is named. A signal is sampled at the rising edge
of its clock, and a transfer takes place in the cycle in which it is
sampled valid.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ============================================================
port            dir   width function
=============== ===== ===== ============================================================
``clk``         in    1     core clock, 1.2 GHz
``ctl_clk``     in    1     control clock, 600 MHz, ``clk`` divided by two, rising edges aligned with rising edges of ``clk``
``rst_n``       in    1     core reset, active low, asserted asynchronously
``ctl_rst_n``   in    1     control reset, active low, asserted asynchronously
``scan_en``     in    1     scan shift enable; 0 in functional mode
``scan_in``     in    16    scan chain inputs
``scan_out``    out   16    scan chain outputs; in functional mode their value is unspecified
=============== ===== ===== ============================================================

Link ingress (``rx_``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ============================================================
port            dir   width function
=============== ===== ===== ============================================================
``rx_valid``    in    1     a request header is on ``rx_hdr`` and ``rx_sb``, and for a write its line on ``rx_data``
``rx_hdr``      in    128   request header
``rx_data``     in    512   64-byte line of a write; byte i is ``rx_data[8i+7:8i]``
``rx_sb``       in    32    sideband
``rx_credit``   out   16    credit return; each bit that is 1 returns one credit
=============== ===== ===== ============================================================

There is no ready. The link layer sends a header only against a credit, and
one credit covers one header and, for a write, its line. The pool is 16
credits. After each core reset the link layer holds no credit, and the block
returns the whole pool (``rx_credit`` = 16'hFFFF for one cycle) once the
completion cache has been cleared (``rx_credit`` = 16'hFFFF sampled at
``clk`` edge 262 of the core reset's release, edge 0 being as defined under
Resets). After that, one credit is returned
(``rx_credit[0]``) in the cycle after each header leaves the ingress queue,
and only while each write slot phase of the buffer has more free lines than
there are credits held by the link layer. For this rule a line stops
counting as free when its write arrives, but a released line counts again
only after a delay: at most 19 cycles after the write acknowledge that frees
it is sampled, or at most 22 cycles after a write that releases its line
without a media write (failed, dropped, replayed or refused) leaves the
ingress queue. A credit that the rule holds back is returned in a later
cycle, in the cycle after the rule allows it, one credit per cycle. A header
that arrives while the link layer holds no credit, as counted by the block,
is ignored: it is not executed, gets no completion, returns no credit and
leaves no trace in the received table or the buffer.

``rx_hdr`` fields:

=========== ======= =============================================================
bits        field   meaning
=========== ======= =============================================================
[3:0]       opcode  4'h1 MemRd, 4'h2 MemWr (whole line), 4'h3 MemWrPtl (bytes under ``byte_mask``); any other value fails the opcode check
[7:4]       ld_id   logical device
[23:8]      tag     request tag
[63:24]     addr    line address, byte address bits [45:6]
[127:64]    mask    byte mask of a MemWrPtl, bit i for byte i; a MemWr is taken as all ones; unused for a read
=========== ======= =============================================================

The key of a request is {ld_id, tag}, 20 bits.

``rx_sb`` fields:

=========== ======= =============================================================
bits        field   meaning
=========== ======= =============================================================
[0]         replay  set by transaction-layer retry on a header that it sends again
[1]         poison  the line is poisoned; a poisoned write fails the poison check, a read ignores the bit
[15:2]      --      reserved, ignored
[27:16]     seq     transaction sequence number; new headers are numbered consecutively modulo 4096, and a retry repeats the number of the header it repeats
[31:28]     --      reserved, ignored
=========== ======= =============================================================

Completions (``cpl_``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ============================================================
port            dir   width function
=============== ===== ===== ============================================================
``cpl_valid``   out   1     a completion is on ``cpl_data``
``cpl_data``    out   128   completion
``cpl_ready``   in    1     the transmit path takes the completion
=============== ===== ===== ============================================================

``cpl_valid`` and ``cpl_data`` stay unchanged from the cycle in which
``cpl_valid`` rises until the cycle in which ``cpl_ready`` is sampled high.

``cpl_data`` fields:

=========== ======= =============================================================
bits        field   meaning
=========== ======= =============================================================
[3:0]       kind    4'h1 Cmp (a new write is buffered), 4'h2 replayed Cmp (from the completion cache), 4'h3 error completion
[7:4]       ld_id   of the request
[23:8]      tag     of the request
[27:24]     error   0 none, 1 opcode, 2 LD-ID, 3 poison, 4 range, 5 replay refused
[28]        read    1 when the request was a read (error completions only)
[68:29]     addr    line address of the request
[80:69]     seq     sequence number of the request
[127:81]    --      reserved, 0
=========== ======= =============================================================

Completions leave in the order in which their headers left the ingress queue.

Media ports (``mp0_`` to ``mp3_``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each media port N has these signals, named ``mpN_`` followed by the name
below.

=================== ===== ===== ============================================================
signal              dir   width function
=================== ===== ===== ============================================================
``cmd_valid``       out   1     a command is on ``cmd``
``cmd``             out   96    media command
``cmd_ready``       in    1     the controller takes the command
``pull_valid``      in    1     the controller asks for the line named by ``pull_handle``
``pull_handle``     in    11    line handle {bank[2:0], index[7:0]} of a write command
``beat_valid``      out   1     a beat of a pulled line is on ``beat_data`` and ``beat_mask``
``beat_data``       out   256   first beat bytes 0 to 31 of the line, second beat bytes 32 to 63
``beat_mask``       out   32    byte enables of the beat, from the write's byte mask
``ack_valid``       in    1     an acknowledge is on ``ack_read`` and ``ack_id``
``ack_read``        in    1     1: a read is done and its tracker entry ``ack_id[7:0]`` is freed; 0: a write is done and its line ``ack_id`` is released
``ack_id``          in    11    the ``id`` field of the acknowledged command
=================== ===== ===== ============================================================

``cmd`` is held while ``cmd_valid`` is high and ``cmd_ready`` low. Commands
on one port leave in the order in which their headers left the ingress
queue. A line address A goes to media port ``A[1:0]``.

``mpN_cmd`` fields:

=========== ======= =============================================================
bits        field   meaning
=========== ======= =============================================================
[0]         write   1 for a write, 0 for a read
[11:1]      id      write: line handle; read: tracker entry in [8:1], [11:9] zero
[51:12]     addr    line address
[55:52]     ld_id   of the request
[71:56]     tag     of the request
[83:72]     seq     sequence number of the request
[95:84]     --      reserved, 0
=========== ======= =============================================================

Pulls. A controller pulls the line of each write command once, after it has
taken the command. Its pulls are at least two cycles apart, and at most
eight are outstanding on one port. A pull is outstanding from the cycle in
which ``pull_valid`` is sampled up to and including the cycle of its second
beat. A pull sampled in cycle 0 with no other pull outstanding on any port
gives its first beat in cycle 6 and its second in cycle 7, for every bank.
``beat_valid`` is high in both beat cycles. Beats of one port leave in the
order of its pulls. Pulls from several ports that meet at one bank are
served at that bank's successive read slots, two cycles apart, in order of
arrival and then of port number, so a later pull of a port waits behind its
delayed one. A pull sampled in the cycle after an accepted pull of its port,
or while eight are outstanding on it, is ignored, and an ignored pull does
not count for the spacing of the next one. A pull of a line that holds no
buffered write returns two beats of unspecified data and mask. The two
beats of a pull are in consecutive cycles.

Acknowledges. A write is acknowledged only after its line has been pulled,
and its line is free again from the third cycle after the acknowledge. An
acknowledge of a line that is free, or a read acknowledge of an entry that
holds no read in the cycle in which the acknowledge is sampled, is ignored.
A read holds its entry from the second cycle after it leaves the ingress
queue, which is cycle 3 after its header is sampled when the queue is
empty. An acknowledge may come on any port. Acknowledges on the four ports
in one cycle are all taken.

Control (``s_axi_``, ``ctl_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with 32-bit data and 12-bit byte addresses: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
``s_axi_rresp[1:0]``. There is no ``prot`` signal.

One access is served at a time. A write is waiting when ``awvalid`` and
``wvalid`` are both high, and it is accepted when address and data are both
valid (``awready`` and ``wready`` rise together). A read and a
write that are both waiting are served write first. Address bits [1:0] are
ignored, and ``wstrb`` selects the bytes written. A read of an offset that
has no register returns 0, and a write to one is ignored; both answer OKAY.
The readies are registered. ``awready`` and ``wready``, or ``arready``, are
high for one ``ctl_clk`` cycle, the cycle after the idle slave samples the
request, and the access is accepted in that cycle. Its answer (``bvalid`` or
``rvalid``) rises at the second ``ctl_clk`` edge after the edge that
accepted it, so it is first sampled at the third, and is held until it is
taken. The slave is idle from the ``ctl_clk`` edge at which its answer is
taken.

Registers
---------

Registers are in the core domain. Counters are 16 bits wide and count up to
16'hFFFF and stay there. A read leaves a counter unchanged. Any write clears
all 16 bits, whatever its ``wstrb``. Bits that a register's row does not name
read as 0, and writes to them are ignored.

=============== =========== ====== ============== =================================================
offset          name        access reset          fields
=============== =========== ====== ============== =================================================
0x000           ID          RO     32'h4D52_5801  identification
0x004           STATUS      RO     --             [0] ready: the completion cache is cleared; [12:8] headers in the ingress queue; [23:16] tracker entries in use, saturating at 255
0x008           LD_ENABLE   RW     16'h0001       [15:0] one bit per LD-ID; a request of a disabled LD-ID fails the LD-ID check
0x00C           INJECT      RW     0              [5:0] bit A, [13:8] bit B, [16] arm A, [17] arm B; each armed bit of the next completion cache insert's 64-bit word is inverted, and both arm bits then clear; when both bits are armed and A equals B, the bit is inverted twice and the word is unchanged
0x010           ERR_OPCODE  RC     0              requests failing the opcode check
0x014           ERR_LDID    RC     0              requests failing the LD-ID check
0x018           ERR_POISON  RC     0              writes failing the poison check
0x01C           ERR_RANGE   RC     0              requests failing the range check
0x020           ERR_REPLAY  RC     0              replays refused with error code 5 (Classification)
0x024           DUP_DROP    RC     0              duplicates of in-flight writes dropped
0x028           REPLAYED    RC     0              cached completions replayed
0x02C           CORRECTED   RC     0              single-bit errors corrected in completion cache words read by replays
0x030           UNSEEN      RC     0              replays whose sequence number never arrived, executed as new writes
0x100 + 16i     BASE_LO i   RW     0              range i (0 to 3) base, line address [31:0]
0x104 + 16i     BASE_HI i   RW     0              [7:0] base line address [39:32], [31] range enable
0x108 + 16i     LIMIT_LO i  RW     0              range i limit, line address [31:0]
0x10C + 16i     LIMIT_HI i  RW     0              [7:0] limit line address [39:32]
=============== =========== ====== ============== =================================================

A request with line address A passes the range check when some enabled
range i has BASE i <= A <= LIMIT i. The checks apply in the order opcode,
LD-ID, poison, range, and the first that fails gives the error code.
Registers hold their values through a control reset, and take their reset
values at a core reset.

Classification
--------------

Each header that leaves the ingress queue is classified once, in the order
in which headers left the queue. A header's sequence number counts as
received when the received table holds it: the table has 1,024 entries
indexed by ``seq[9:0]``, every header that is not ignored writes {valid,
``seq[11:10]``} into its entry, and a replay's number is received when its
entry, read before the replay's own write, is valid and holds the same
``seq[11:10]``. The core reset clears the table. A number therefore counts
as received only while no header with the same ``seq[9:0]`` and other upper
bits has arrived since.

The table also marks a number whose first copy failed a check or never
arrived. A header whose number was not received when it arrived sets the
mark if it is a write and fails a check or has ``replay`` set, and clears
it otherwise. A header whose number was received leaves the mark as it is.
A copy with ``replay`` set that executes as a new write clears the mark of
its number.

A write whose number was not received when it arrived and that fails a
check also erases the completion cache entry of its index. It does so when
the youngest completion or erase written into that index by the headers
that left the ingress queue one to three cycles before it is of its key, or,
when there is none, when the entry holds its key, with any address. The
entry is written invalid as a cache insert in the header's fourth cycle
after it left the queue, so an armed INJECT applies to it. A replay of the
erase's key classified one to three cycles after the erase finds the index
invalid. A replay of another key in those cycles does not see the erase.

====== ================================================ =============================================
req    state found                                      outcome
====== ================================================ =============================================
any    fails a check                                    error completion (its code), not executed, counted; a write's line released
write  an in-flight write with the key                  dropped: no completion, no media write, line released, counted in DUP_DROP
write  ``replay`` clear                                 new write
write  ``replay`` set, sequence number not received     new write, counted in UNSEEN
write  ``replay`` set, first copy marked as failed,     new write, mark cleared
       cache index invalid
write  ``replay`` set, first copy marked as failed,     error completion (code 5), line released, not executed, counted in
       any other word at the index                      ERR_REPLAY
write  ``replay`` set, cache holds key and address      replayed Cmp, line released, no media write, counted in REPLAYED
write  ``replay`` set, index invalid, holds another     error completion (code 5), line released, not executed, counted in
       key or address, or an uncorrectable word         ERR_REPLAY
read   passes the checks                                executed: read command to its media port (a duplicate re-executes)
====== ================================================ =============================================

A new write gets a media write command and a Cmp, and its completion is
written into the completion cache. A write is in flight from its tracker
allocation until its completion is in the cache (array or pending buffer),
and only a write that may execute counts: a write with ``replay`` clear that
matched nothing, or a replay that becomes a new write. A replay that becomes
a new write counts as in flight only for a later header with ``replay`` set,
because the host may reuse the tag of a failed write while its retry still
executes. A replay whose number was not received is in flight for such a
header from its allocation. A marked replay that finds its index invalid is
in flight for it only in the fourth cycle after it left the ingress queue,
the last before its completion is in the cache. Any other replay whose
sequence number was received never counts as in flight, so a tag reused
right after its Cmp is never dropped as its duplicate. A Cmp reaches
``cpl_valid`` only after its write has left the in-flight set. A read holds
its tracker entry until its read acknowledge.

The completion cache has 1,024 entries. The index of key K is
``K[9:0] ^ K[19:10]``, its macro is index bits [1:0] and its row index bits
[9:2]. An entry holds {address check = line address [35:0], key, valid} in
57 bits, protected by a (64,57) extended Hamming code that corrects one bit
and detects two. A later write of the same index overwrites the entry.

Latency bounds, without contention:

- a pull sampled in cycle 0 gives its first beat in cycle 6;
- a replayed write whose header is sampled in cycle 0, with the ingress queue
  empty and ``cpl_ready`` high, has its completion on ``cpl_valid`` at most 7
  cycles later.

Requests that meet
------------------

======================================================== ===============================================================
case                                                     outcome
======================================================== ===============================================================
two writes with one key in back-to-back cycles           the second is a duplicate of an in-flight write and is dropped
a replay while its original is still in the ingress      the original is classified first; the replay then finds it in
queue                                                    flight (dropped) or completed (replayed Cmp)
a replay in the cycle its original's completion moves    the replay sees the completion in the pending buffer or the
from the pending buffer to the array                     array, never neither
a tag reused in the cycle after its Cmp is taken         a new write; the old write is no longer in flight
a replay just ahead of a new write that reuses its tag   the replay is classified first and is not in flight, so the
                                                         new write executes
a retry of a write whose first copy failed a check,      a new write; the failed copy erased the older completion of
after an older write of its key completed                its key
a retry of a write whose first copy failed a check,      error completion with code 5; executing it would put older
after its tag was reused by a write that executed        data over newer
a new write that reuses the tag of a failed write while  both execute, in queue order; the new write is not a duplicate
the failed write's clean retry executes                  of the retry
a write and a read to one address                        commands go to the same media port in queue order; the
                                                         controller keeps that order, so a read after a write returns
                                                         the write's data
two keys with one cache index                            the later completion overwrites; a replay of the earlier one is
                                                         refused with error code 5
two ports pulling one bank in one cycle                  lower port number first, the other two cycles later
a pull or acknowledge of a free handle                   pull: unspecified beats; acknowledge: ignored
AXI read and write waiting together                      write first
AXI access during a core reset                           not accepted; an access accepted before the reset
                                                         and cut off by it is answered with SLVERR (section Resets)
AXI access during a control reset                        not accepted; an access in progress is abandoned
======================================================== ===============================================================

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Take
edge 0 as the first rising edge of a domain's clock that samples its reset
pin changed. The control domain enters or leaves reset at ``ctl_clk`` edge
2, through a two-stage synchroniser. The core domain enters or leaves reset
at ``clk`` edge 5, because three more stages follow its synchroniser, so
that the AXI slave sees a core reset coming before the registers behind it
are reset. Every register resets synchronously, so the clocks must run while
a reset is asserted, and each reset must be held for at least two cycles of
its own clock.

While the core domain is in reset, no port accepts a transfer.
``rx_credit`` is 0, ``cmd_valid``, ``beat_valid`` and ``cpl_valid`` are 0,
and pulls and acknowledges are ignored.

The core reset empties every queue and frees every line and tracker entry,
clears the received table and writes every completion cache entry invalid,
so the link layer's credit count and the controllers' outstanding commands,
pulls and acknowledges must be reset with it. A replay of a write from
before the core reset therefore executes as a new write (counted in UNSEEN),
which is the only case in which the media can see one write twice.

The AXI slave takes the core reset from the synchroniser's output, three
``clk`` cycles ahead of the core registers, and its readies are registered.
It accepts no access from ``clk`` edge 5 of the assertion until the first
``ctl_clk`` edge from edge 5 of the release. Its ready can rise at the
``ctl_clk`` edge before that one. An access accepted at ``clk`` edge 1 of
the assertion or earlier is executed and answered as usual, and the core
reset then returns the registers to their reset values. One accepted at
edges 2 to 4 is answered with SLVERR (``bresp`` or ``rresp`` 2'b10,
``rdata`` 0) at the usual time and leaves no effect.

While the control domain alone is in reset, the AXI slave raises no ready
and no response, an access in progress is abandoned, and nothing else
changes. A write abandoned after acceptance may or may not have been
applied.

First cycle after each reset ends:

============= ============================================================ ==========================================
port          after the core reset                                         after the control reset
============= ============================================================ ==========================================
``rx_``       a header is ignored (no credit is held); the pool is         unaffected
              returned after the 256-cycle cache clear
``cpl_``      ``cpl_valid`` is 0                                           unaffected
``mpN_cmd``   ``cmd_valid`` is 0; ``cmd_ready`` is ignored                 unaffected
``mpN_pull``  a pull is taken and gives unspecified beats                  unaffected
``mpN_ack``   an acknowledge is ignored (nothing is outstanding)           unaffected
``s_axi_``    an access is accepted and answered                           an access is accepted and answered
============= ============================================================ ==========================================
