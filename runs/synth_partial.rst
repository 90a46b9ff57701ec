Synthesis with the tracker and the completion cache missing
===========================================================

The first synthesis of the whole top ran before ``mrx_tracker`` and ``mrx_cpl_cache`` were written. Both were
read as port-only black boxes, so their cells are not counted. The run used the committed synthesis script and
functional constraints on commit 86ef760, with the top level ``mrx_rx.sv`` taken from the working tree before it
was committed.

Figures
-------

============================== =========
figure                         value
============================== =========
cells                          87,946
cells without buffers and ties 87,488
flops                          21,959
clock gates                    2,344
flops behind clock gates       61.8%
SLVT share                     7.9%
standard-cell area             13,735 um2
worst slack, estimate          +7 ps
worst slack, ideal clocks      -206 ps
============================== =========

Cells by unit come from a second build with every module kept and optimised across its borders
(``make synth-units``), 87,606 cells in all.

========================= ===========
unit                      cells
========================= ===========
``mrx_ingress``           18,304
``mrx_wbuf_alloc``        18,807
``mrx_xbar``              9,017
``mrx_media_port`` (4)    14,834
``mrx_wbuf_bank`` (8)     14,296
``mrx_cpl_queue``         3,679
``mrx_csr``               2,800
top-level logic           5,785
``mrx_tracker``           not built
``mrx_cpl_cache``         not built
========================= ===========

Findings
--------

The units without the tracker and the completion cache already hold about 87,500 cells, against a plan of
about 80,000 for the whole block. The tracker depth alone can therefore not bring the block to 80,000, and the
nearest count will come at a small depth. Ingress and the line allocator are each about twice their estimate.

About a quarter of all cells are inverters. DFFHQN has only QN, and registers keep the polarity of the RTL, so
each flop whose true value is read gets an inverter.

Only 61.8% of the flops are behind clock gates, against the target of 90%. Synthesis reported 2,071 register bits
in enable sets too small to gate and 1,742 with a late or untimed enable. The rest load in every cycle, as pipeline
registers without a valid-qualified enable do.

Not run: equivalence, layout and timing after placement, since the netlist lacks two units.
