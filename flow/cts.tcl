source [file join [file dirname [info script]] settings.tcl]
read_stage 4_place {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -keep_sizing_vt 1
hook cts_start

# clock wires
# The platform's clock wire value stands for thin layers (51 ohm/um). The trees are routed
# on M5 and above, which have about 19 ohm/um.
set_wire_rc -clock -layer M5

# leaves behind the clock gates
# Built in one call, the tree pads each gated branch with levels below its gate to match the
# depth of the rest, so a gate of six flops sat 200 ps before them and its enable lost that
# time. Each gate's own flops get a small tree first, and the trees from the ports then
# balance the gates by the delay below them.
set block [ord::get_db_block]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree keeps to LVT, as the flops do. Left free, the leaves under the gates came out in
# SLVT (4,745 buffers), which leak several times more and vary apart from the flops.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $gated_nets -max_slew $clock_max_slew

# trees from the ports
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -clk_nets {clk ctl_clk}
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
estimate_parasitics -placement

# ctl_clk delayed to the clk tree
# The ctl_clk tree has 85 flops and ends about 380 ps before the clk tree at SS, which the
# crossings would pay for in setup one way and in hold the other. The tree builder does not
# wait for the later tree here, because the control reset's synchronizer has no hold check
# from its port, so buffers at the ctl_clk root make up the difference.
set ::clock_tree_built 1
set control_root [[$block findBTerm ctl_clk] getNet]
set core_arrival [mean_clock_arrival clk slow]
# Each delay buffer came out 1.5 to 1.7 ps later once routed than in this estimate (17 buffers
# in the layout of 321d9cc, 25 in that of 53e6a64), so the chain is counted with that much more.
set delays 0
while {$core_arrival - [mean_clock_arrival ctl_clk slow] - $delays * $clock_delay_routed_ps > $clock_balance_step} {
  insert_buffer -net [$control_root getName] -buffer_cell $clock_delay_buffer \
    -buffer_name ctl_clk_delay_$delays -net_name ctl_clk_delay_$delays
  estimate_parasitics -placement
  if {[incr delays] > 40} {
    error "ctl_clk still [expr {$core_arrival - [mean_clock_arrival ctl_clk slow]}] ps early after $delays buffers"
  }
}
puts [format "ctl_clk delayed by %d buffers: clk %.1f ps, ctl_clk %.1f ps at SS" $delays $core_arrival \
  [mean_clock_arrival ctl_clk slow]]
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

read_tree_constraints

# timing repair at SS and FF
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage 5_cts

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
report_corners 5_cts
report_design_area

hook cts_end
