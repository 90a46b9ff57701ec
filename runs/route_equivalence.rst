Equivalence of the first routed netlist
=======================================

The first routed database of the depth-72 design (``build/flow/6_route.odb``, written by the flow of commit
c835ed8) was written as a netlist and proved against the RTL of commit aa7336b with the rule that CI uses
(``make equivalence EQ_NETLIST=... EQ_NAME=route``). The router reported 19 spacing violations left between abutting
macros on M4, which the layout record covers. They do not touch the logic.

The checker ended EQUIVALENT (exit 0) in 62 s, with ``scan_en`` held at 0, the scan outputs removed, the taps, fill
and decaps ignored, and the synthesis hints of the same RTL. The scan flops, the 16 stitched chains, the clock
tree and the hold buffers therefore change nothing in functional mode.

``scripts/netlist_figures.py`` on the same netlist:

=========================== ==========
figure                      value
=========================== ==========
cells, without fill         121,220
without buffers and ties    91,860
flops                       24,674
flops behind clock gates    98.88%
SLVT share                  7.40%
=========================== ==========

Against synthesis, the layout added about 29,000 buffers and 12,000 inverters, and SLVT rose from 6.46% to
7.40%, within the 25% cap.
