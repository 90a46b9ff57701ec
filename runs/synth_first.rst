First full synthesis
====================

The first synthesis with every unit in ran on the RTL of commit 82a0f68 with the synthesis script and rules of
commit 3add6a0, at ``TRACKER_DEPTH`` = 192 (``make synth``). It replaces the partial run of
``synth_partial.rst``. Between the two, the RTL gave enables to the received-number table, the register file and
the registers that the core reset clears.

Figures
-------

================================= ================================================
figure                            value
================================= ================================================
cells                             89,330, of which 44 macros
cells without buffers and ties    88,899
flops                             27,434
clock gates                       4,741 (4,697 inferred, 44 in the SRAM wrappers)
flops behind clock gates          98.56%
SLVT share                        7.91%
standard-cell area                15,736 um2 (73,525 um2 with the macros)
worst slack, estimate             +9 ps at 833.3 ps
worst slack, unbuffered netlist   -674 ps
================================= ================================================

Cell counts without buffers and ties, and the SLVT and gating shares, come from
``scripts/netlist_figures.py``. The estimate is synthesis's own, with the wires, clock tree and port buffers of a
layout. The unbuffered figure times the netlist as written, with ideal clocks and wires by fan-out. Its worst path
runs from ``u_ingress.pin_seq[3]`` to the write data of the received-number table (``u_ingress.seen_rows``), whose
last gate drives 128 flops with a slew of 1.4 ns. Synthesis leaves the buffering of such nets to placement (231
of them), so the placed timing decides.

Cells by unit
-------------

A second build kept every module and optimised across the borders (``make synth-units``, 89,640 cells).

========================== ========
unit                       cells
========================== ========
``mrx_wbuf_alloc``         18,156
``mrx_tracker``            15,669
``mrx_wbuf_bank`` (8)      14,290
``mrx_media_port`` (4)     11,771
``mrx_xbar``               8,692
``mrx_ingress``            8,074
``mrx_cpl_queue``          2,388
``mrx_csr``                2,248
``mrx_cpl_cache``          1,923
top-level logic            5,668
wrappers and synchronizers 761
========================== ========

Tracker depth
-------------

Copies of the RTL with other depths gave 76,647 cells without buffers and ties at 32 entries and 80,454 at 80, so
each entry costs about 77 cells over the whole range. The sweep that set the depth to 72 is recorded in
``tracker_depth.rst``.

Checks
------

The equivalence checker proved the netlist equal to the RTL in 1 min 42 s. The first attempt ran 27 minutes to no answer,
because the job lacked two keys: the hints ask for the inferred clock gates to be read as enables, and the
reference holds an x where ``mrx_cpl_queue`` and ``mrx_media_port`` read past the end of arrays of 15 and 7
entries. The rule now adds both.

The equivalence rule was seen to fail on a bad input. A copy of the netlist with one XOR2 cell swapped for an
XNOR2 ended NOT-EQUIVALENT (exit 1) after 4 minutes, and the make target failed.

``make early-synth`` ran sign-off's early checks on the netlist in both modes: sdc 21 of 21, constrained 19 of 19
and exceptions 3 of 3 items passed (SIGNOFF PARTIAL, 5 min 23 s).

Not run: layout on this netlist, so no placed timing, hold, overflow or DRC figure.
