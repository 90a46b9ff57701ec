Structure and crossings on the placed layout
============================================

Sign-off's structure, crossing and size checks ran on the placed DEF of the depth-72 netlist
(``build/flow/4_place.def``, commit bc2129b), with the configuration of commit de242ec
(``signoff run signoff/mrx_rx.toml --only structure`` and ``--only crossings,size``).

Structure passed all 7 items. The 47 reserved bits ``cpl_data[127:81]`` and the low bits of ``s_axi_bresp`` and
``s_axi_rresp`` are the only constant outputs, and the reserved sideband bits ``rx_sb[15:2]`` and
``rx_sb[31:28]`` with the AXI address bits [1:0] are the only unread inputs, 49 and 22 in all, each listed under
``[[allow]]`` with its reason. The scan ports are no finding, since the chains are stitched.

Size passed with 79,644 cells without buffers and ties, against 160,000 allowed.

Crossings failed one of 4 items at first::

    fail other/rst_n: rst_n, ctl_rst_n: matches no crossing that an earlier entry has not taken
    note: mode shift only shifts scan chains, and was not searched

The configuration had a second entry for the resets in scan shift, besides the reset scheme in the functional mode.
Sign-off searches no crossing in scan shift, so that entry could never match. It was removed, and the rerun passed
all 3 items, with ``rst_n`` and ``ctl_rst_n`` each reaching only the first stage of its synchronizer.

====================== ========== =========
check                  before     after
====================== ========== =========
structure              7 of 7     7 of 7
crossings              3 of 4     3 of 3
size                   2 of 2     2 of 2
====================== ========== =========
