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

# coarse sub-trees
set ::clock_tree_built 1
# The tree builder balances a coarse gate against the free branches by a rough figure of the
# delay below it. In the layout of cd4801e the registers below the ingress gate came out about
# 100 ps before the free-clock pin registers that feed them, which cost 13 ps of setup once
# routed. Buffers at the clock pin of each coarse gate whose registers are early delay its whole
# sub-tree, until their mean arrival at SS is within a step of that of all clk registers.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc coarse_gate_arrivals {gates} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  set result {}
  foreach gate $gates {
    set total 0.0
    set count 0
    foreach iterm [dict get $::coarse_registers $gate] {
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrival $name]} {
        set total [expr {$total + [dict get $arrival $name]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no clock arrival found below [$gate getName]"
    }
    dict set result $gate [expr {$total / $count}]
  }
  list [::clock_arrival::mean $pins] $result
}

# a coarse gate is one that reaches another gate through the tree's buffers
proc gates_below {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set coarse_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {[gates_below $gated]} {
    dict set coarse_registers $inst [registers_below $gated]
  }
}
puts "coarse gates: [dict size $coarse_registers]"
set coarse_delays 0
for {set round 0} {$round < 12} {incr round} {
  lassign [coarse_gate_arrivals [dict keys $coarse_registers]] core_mean gate_means
  set early {}
  dict for {gate mean} $gate_means {
    if {$core_mean - $mean > $clock_balance_step} {
      lappend early $gate
    }
  }
  puts [format "coarse gates, round %d: clk %.1f ps, %d gates early, earliest %.1f ps" $round $core_mean \
    [llength $early] [tcl::mathfunc::min {*}[dict values $gate_means]]]
  if {[llength $early] == 0} break
  foreach gate $early {
    set clock_pin [$gate findITerm CLK]
    insert_buffer -net [[$clock_pin getNet] getName] -load_pins [list "[$gate getName]/CLK"] \
      -buffer_cell $clock_delay_buffer -buffer_name coarse_delay_$coarse_delays -net_name coarse_delay_$coarse_delays
    incr coarse_delays
  }
  estimate_parasitics -placement
}
puts "coarse gates delayed by $coarse_delays buffers"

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
