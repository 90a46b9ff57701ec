Clock trees
===========

The trees were built on the placement of the fixed outline (runs/outline.rst)
by flow/cts.tcl, then the constraints were read again against the tree and
setup and hold were repaired at SS and FF together. Five runs decided the
present script.

One call for all sinks
----------------------

The first tree was built in one call with a skew bound of 30 ps. The
``clk`` tree reached its 24,633 sinks in 463 to 490 ps, the ``ctl_clk``
tree its 85 flops in 177 to 180 ps. The crossings between the domains paid
for the difference, in hold at ``u_csr.core_strobe`` (-283 ps before repair)
and in setup elsewhere. Repair left setup at -63 ps, mostly at clock gate
enables, and hold repair added 15,968 buffers, most of them on scan links
whose flops sat under different gates:

::

  [WARNING CTS-0927] clk reaches a clock gate or divider 181.8 ps before its last register.
  final | 3115 | 20535 | 2414 | 0 | 0 | -0.3% | -63.224 | -4398.1 | 227 | clockgate$_661/ENA

The chains were then stitched with each gate's flops together
(flow/scan_stitch.tcl), which brought the hold buffers down to about 8,000.
The tree builder's options to let one tree wait for another and to copy
clock gates changed nothing here and took the tree from 18 s to 274 s. The
builder reported why the ``ctl_clk`` tree would not wait:

::

  [INFO CTS-0930] The tree does not wait for a later tree: hold is not checked on a way from outside it to u_ctl_rst_sync.meta$_DFF_P_.

The control reset's synchronizer has no hold check from its port by design,
so a chain of BUFx2 buffers at the ``ctl_clk`` root now delays that tree.
Twenty buffers brought its mean arrival at SS to within 15 ps of the
``clk`` tree's.

Gates early in the tree
-----------------------

With the domains balanced, setup was -88.6 ps over 270 ends, 221 of them
clock gate enables. The tree below ``clockgate$_661``, a gate of six
``rx_credit`` flops, showed the cause. The builder balances gated branches
by depth, and put four levels of buffers (a BUFx24, a BUFx8, a BUFx4 and a
BUFx8) between the gate and its six flops, 196 ps, so the gate's clock
came that much before the flops' and its enable lost the time:

::

  ICG ICGx1_ASAP7_75t_R CLK arr 836.2
  BUFx24_ASAP7_75t_L clkbuf_0__030755_/A arr=877.5
    BUFx8_ASAP7_75t_L clkbuf_2_0_0__030755_/A arr=915.4
      BUFx4_ASAP7_75t_L clkbuf_3_0__f__030755_/A arr=957.9
        BUFx8_ASAP7_75t_L clkbuf_leaf_0__030755_/A arr=999.1
          SDFHx1_ASAP7_75t_L u_ingress.rx_credit\[4\]$_SDFFE_PP0P_/CLK arr=1029.3

A bound on useful skew left the tree as it was. The tree is now built in
two calls: first a small tree under each of the 4,261 gates, about one
buffer and 35 to 50 ps for a gate of five or six flops, and then the trees
from the two clock ports, which balance the gates by the delay below them.

Results
-------

========================== ========== ========== ========== ============ ============== ==============
run                        WNS (ps)   TNS (ns)   hold (ps)  hold buffers clk (SS / FF)   ctl_clk
========================== ========== ========== ========== ============ ============== ==============
one call, chains by strip  -63.2      -4.40      met        15,968       463-490 ps SS  177-180 ps SS
one call, gates together   -145.9     -7.02      met        8,939        538-564 ps SS  158-161 ps SS
ctl_clk root delayed       -88.6      -12.11     +5.6       7,778        536 / 345      527 / 296
two calls                  -20.7      -1.86      +2.1       11,007       510 / 339      516 / 291
========================== ========== ========== ========== ============ ============== ==============

Slacks are the worst over SS and FF with the placement's wire estimates
after repair (setup at SS, hold at FF), and insertion delays are the mean
arrival at the registers. In the second run the worst end was the control
chain's first link from ``scan_in[15]``, which the balanced trees cured. The
tree builder gives a skew of 35.1 ps for the ``clk`` tree in the last run,
and the timer, with derates and every way through the gates, 112.5 ps:

::

  [INFO CTS-0901]  Latency 508.3 - 543.4 ps, skew 35.1 ps, largest slew at a register 50.5 ps, wire 94169 um
  [INFO CTS-0901]  Latency 147.9 - 150.8 ps, skew 2.9 ps, largest slew at a register 47.6 ps, wire 269 um
  ctl_clk delayed by 20 buffers: clk 509.7 ps, ctl_clk 509.5 ps at SS

The remaining misses are clock gate enables in the tracker
(``clockgate$_1236/ENA`` at -22 ps before the last repair), reached from the
one-cycle match and allocation. The stage took 96 s on 8 threads.
