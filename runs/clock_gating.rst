Clock gating of the reset registers
===================================

The whole sign-off run of runs/signoff_second.rst found 73.35% of the
24,793 flops behind a clock gate, against the target of at least 90%.
Synthesis of the RTL of 006b92c gated 18,190 bits and left every register
whose synchronous reset comes ahead of its enable with an enable
multiplexer:

::

  Note: [SEQ-011] module mrx_rx: 2795 clock gates for 18190 bits, of which 0 keep a multiplexer;
  no gate for 35 bits in small sets and 0 with a late or untimed enable

Cause
-----

Synthesis gates such a register only when its reset comes through at most
two flops from the ``rst_n`` pin. Since c434232 (design review T2) the core
reset passes three flops after its two-flop synchroniser, so that the AXI
slave, which reads the synchroniser's output, stops accepting before the
core registers enter reset. The synthesis runs that traced this are listed
in runs/signoff_second.rst. A core reset taken at the synchroniser gates
the registers but breaks T2, because the slave's ready is registered and
would still rise in the first cycle of the reset.

Fix
---

9514df9 keeps the reset timing and writes the clock gates of these
registers in the RTL with ``mrx_clock_gate``. Each gate's enable is the
register's own enable or the core reset, and the register below it takes
the reset or the new value on every gated edge, so it has no enable
multiplexer. The gates are one for each row of the received table (128)
and of the free map (128), one for each port's and each bank's wait line
in the crossbar (12), one for each word of the address ranges (16) and one
for the LD-ID enable register. The test enable of each is ``scan_en``,
which the scan stitch step connects to every gate of flops anyway.

The tracker's 72 entry valid bits are left as they were: each is a single
flop with an enable of its own, so a gate would cost as much as the
multiplexer it replaces.

With each row of the received table on a clock of its own, its unpacked
array read as a memory with 128 write clocks, which the sign-off command's
RTL reader could not map, and the ``rtl`` check of the first whole run on
this layout stopped with an error. 321d9cc declares the table as a packed
array. Synthesis then gives the same netlist but for the registers' names,
and the layout was made again from it.

All 12 bench runs passed in both simulators on 9514df9, unchanged, among
them test=reset_core (design review T2 and the second review's case 5),
and the four-state reset check passed on the RTL and the synthesized
netlist.

Results
-------

Synthesis of 9514df9, and the routed layout of 321d9cc (the same
netlist but for register names, with the global route setting of 4698a50):

=============================== ================ ================
figure                          006b92c          9514df9
=============================== ================ ================
gated bits (SEQ-011 and RTL)    18,190           24,410
clock gates                     2,795 + 44       2,795 + 329
cells from synthesis            88,131           78,890
flops behind a clock gate       73.35%           98.46%
standard-cell area (synthesis)  72,265 um2       71,540 um2
=============================== ================ ================

The flops behind a gate are counted by ``make signoff-targets`` on the
routed netlist. Of the 383 flops left without a gate, the largest groups
are the tracker's entry valid bits (72) and the banks' and ports' single
valid bits (80).

The cell count is now 78,890, near the planned 80,000 at
``TRACKER_DEPTH`` = 72, so doc/plan.rst keeps its planned size.
