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

# early register groups
# Inside a coarse gate's sub-tree, the tree builder takes the leaf gates' clock pins as plain
# sinks and does not know the trees below them. In the layout of c2c3808 the registers hung
# straight on a coarse gate's tree came out up to 120 ps before the clk mean (the crossbar's
# queue tails at 408 ps against 527), and so did the registers of leaf gates with short trees.
# The capture registers of the ingress queue came 48 ps before the pin registers that feed
# them, and setup missed by 0.3 ps. Buffers on each register clock net whose registers are
# early, placed at the net's driver and feeding those registers alone, delay them until
# their mean arrival at SS is within a step of that of all clk registers.
proc register_groups {} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      dict set groups [$net getName] $registers
    }
  }
  return $groups
}

# Groups late by more than half the skew bound of 83 ps (scripts/clock_report.tcl) sit below chains of leaf buffers that carry a
# few registers each; each round moves them one buffer up, onto the net that feeds their buffer,
# and removes a buffer that is left with no load.
set clock_late_ps 41.7
# A group moves only where the net above stays short. Moved onto a net of 233 um, four
# registers of the tracker got clock edges of 410 ps.
set clock_move_span_um 40
proc upper_span {buffer registers} {
  set box [[[$buffer findITerm A] getNet] getTermBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  expr {($x1 - $x0 + $y1 - $y0) / 1000.0}
}
proc group_driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The delay buffer grows with the registers that it drives. A BUFx2 alone left 62 registers of
# the allocator with clock edges of 133 ps at SS, against the tree's aim of 50 ps.
proc delay_buffer {registers} {
  foreach {most cell} {12 BUFx2 24 BUFx4 36 BUFx6f 48 BUFx8} {
    if {$registers <= $most} {
      return ${cell}_ASAP7_75t_L
    }
  }
  return BUFx12f_ASAP7_75t_L
}

set group_delays 0
set group_moves 0
set group_kept 0
set group_removed 0
set moved {}
set stuck {}
set candidates {}
for {set round 0} {$round < 12} {incr round} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  set core_mean [::clock_arrival::mean $pins]
  # A move that made its registers later, or their clock edges slower than the tree's aim, is
  # undone: a buffer that drives a long wire to them is faster than the wire alone.
  set undone 0
  dict for {net entry} $moved {
    lassign $entry found before
    set after [expr {[tcl::mathop::+ {*}[lmap iterm $found { dict get $arrival \
      [string map {\\ ""} "[[$iterm getInst] getName]/CLK"] }]] / [llength $found]}]
    set slew 0.0
    foreach iterm $found {
      set pin [get_pins [string cat [[$iterm getInst] getName] /CLK]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$after < $before && $slew <= $clock_max_slew} {
      incr group_kept
      continue
    }
    set original [$block findNet $net]
    foreach iterm $found {
      $iterm disconnect
      $iterm connect $original
    }
    lappend stuck $net
    incr undone
  }
  set moved {}
  if {$undone > 0} {
    estimate_parasitics -placement
    continue
  }
  set early {}
  set late {}
  set earliest $core_mean
  set latest $core_mean
  dict for {net registers} [register_groups] {
    set total 0.0
    set found {}
    foreach iterm $registers {
      set key [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]
      if {![dict exists $arrival $key]} continue
      set total [expr {$total + [dict get $arrival $key]}]
      lappend found $iterm
    }
    if {[llength $found] == 0} continue
    set mean [expr {$total / [llength $found]}]
    set earliest [expr {min($earliest, $mean)}]
    set latest [expr {max($latest, $mean)}]
    if {$core_mean - $mean > $clock_balance_step} {
      dict set early $net $found
    } elseif {$mean - $core_mean > $clock_late_ps && $net ni $stuck} {
      set driver [group_driver $net]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
          && [upper_span [$driver getInst] $found] <= $clock_move_span_um} {
        dict set late $net [list $driver $found $mean]
      }
    }
  }
  puts [format "register groups, round %d: clk %.1f ps, %d groups early, %d late, from %.1f to %.1f ps" $round \
    $core_mean [dict size $early] [dict size $late] $earliest $latest]
  if {[dict size $early] == 0 && [dict size $late] == 0} break
  dict for {net found} $early {
    set names [lmap iterm $found { string cat [[$iterm getInst] getName] /CLK }]
    insert_buffer -net $net -load_pins $names -buffer_cell [delay_buffer [llength $names]] \
      -buffer_name group_delay_$group_delays -net_name group_delay_$group_delays
    incr group_delays
  }
  dict for {net entry} $late {
    lassign $entry driver found mean
    set upper [[[$driver getInst] findITerm A] getNet]
    foreach iterm $found {
      $iterm disconnect
      $iterm connect $upper
    }
    dict set moved $net [list $found $mean]
    lappend candidates [$driver getInst]
    incr group_moves
  }
  estimate_parasitics -placement
}

# Buffers left with no load go. A held supply net is released meanwhile.
set supplies [lmap name {VDD VSS} { $block findNet $name }]
set supplies_held [lmap supply $supplies { $supply isDoNotTouch }]
foreach supply $supplies { $supply setDoNotTouch 0 }
foreach buffer [lsort -unique $candidates] {
  set output [[$buffer findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr group_removed
  }
}
foreach supply $supplies held $supplies_held { $supply setDoNotTouch $held }
estimate_parasitics -placement
puts [format "register groups: %d delay buffers, %d groups moved up and %d of them kept, %d buffers removed, clk %.1f ps" \
  $group_delays $group_moves $group_kept $group_removed [mean_clock_arrival clk slow]]

# Delay buffers sit at the net's driver, so one that feeds registers far apart drives a long
# wire too: BUFx2 and BUFx4 buffers left 300 register clock pins over the tree's aim of 50 ps at
# SS, up to 120 ps where three registers lay 100 um from the buffer. Each such buffer is made
# one size larger until its registers' edges meet the aim.
set delay_sizes {BUFx2 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set resized 0
for {set round 0} {$round < [llength $delay_sizes]} {incr round} {
  set slow {}
  foreach inst [$block getInsts] {
    if {![string match group_delay_* [$inst getName]]} continue
    set slew 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew > $clock_max_slew} {
      lappend slow $inst
    }
  }
  puts "delay buffers, round $round: [llength $slow] over the slew aim"
  if {[llength $slow] == 0} break
  foreach inst $slow {
    set size [lsearch $delay_sizes [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]]
    if {$size < 0 || $size + 1 >= [llength $delay_sizes]} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $delay_sizes $size+1]_ASAP7_75t_L]
    incr resized
  }
  estimate_parasitics -placement
}
puts [format "delay buffers made larger: %d, clk %.1f ps" $resized [mean_clock_arrival clk slow]]

# port registers
# The group balancing above aims at each group's mean, so a few registers of a group can stay
# far from the clk mean. In the layout of aa656a6 five stash registers of bank 4, ends of scan
# chains and so on port paths, came 44.5 ps after the mean at SS once routed, over sign-off's
# bound of 41.7 ps; the estimate here had them 43.0 ps late. Their gate drives seven registers
# over 70 um through three levels of buffers. Routed arrivals came within 13 ps of this estimate
# for every other port register, so each port register estimated more than a window of 28 ps
# from the mean is mended: an early one gets a delay buffer, and late ones try each net above
# their own, one buffer at a time up to their gate, and stay where they come earliest with
# clock edges within the tree's aim.
set port_window_ps 28
set port_clock_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set port_clock_pins [string map {\\ ""} "[$inst getName]/CLK"] [$inst findITerm CLK]
  }
}
set port_registers [port_registers]

# the port registers more than the window from the clk mean, by clock net
proc port_outliers {} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  set mean [::clock_arrival::mean $pins]
  set early {}
  set late {}
  set worst 0.0
  dict for {name unused} $::port_registers {
    if {![dict exists $arrival $name] || ![dict exists $::port_clock_pins $name]} continue
    set offset [expr {[dict get $arrival $name] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) <= $::port_window_ps} continue
    set iterm [dict get $::port_clock_pins $name]
    if {$offset > 0} {
      dict lappend late [[$iterm getNet] getName] $iterm
    } else {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  list $mean $worst $early $late
}

# latest clock arrival and edge among some registers
proc registers_edge {iterms} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  set latest 0.0
  set slew 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/CLK"
    set latest [expr {max($latest, [dict get $arrival [string map {\\ ""} $name]])}]
    set pin [get_pins $name]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  list $latest $slew
}

proc move_registers {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

set port_delays 0
for {set round 0} {$round < 4} {incr round} {
  lassign [port_outliers] mean worst early late
  puts [format "port registers, round %d: clk %.1f ps, worst %+.1f ps, %d nets early, %d late" $round \
    $mean $worst [dict size $early] [dict size $late]]
  if {[dict size $early] == 0} break
  dict for {net found} $early {
    set names [lmap iterm $found { string cat [[$iterm getInst] getName] /CLK }]
    insert_buffer -net $net -load_pins $names -buffer_cell [delay_buffer [llength $names]] \
      -buffer_name port_delay_$port_delays -net_name port_delay_$port_delays
    incr port_delays
  }
  estimate_parasitics -placement
}
set port_moves 0
set port_left {}
dict for {net found} $late {
  set original [$block findNet $net]
  lassign [registers_edge $found] best_arrival slew
  set best $original
  set level $original
  for {set step 0} {$step < 6} {incr step} {
    set driver [group_driver [$level getName]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set level [[[$driver getInst] findITerm A] getNet]
    move_registers $found $level
    lassign [registers_edge $found] arrival slew
    puts [format "port registers of %s, %d buffers up: %.1f ps, edge %.1f ps" $net [expr {$step + 1}] \
      [expr {$arrival - $mean}] $slew]
    if {$slew <= $clock_max_slew && $arrival < $best_arrival} {
      set best_arrival $arrival
      set best $level
    }
  }
  move_registers $found $best
  if {$best eq $original} {
    lappend port_left $net
  } else {
    incr port_moves
  }
}
# buffers left with no load go
foreach supply $supplies { $supply setDoNotTouch 0 }
set port_removed 0
foreach net [dict keys $late] {
  if {$net in $port_left} continue
  set net [$block findNet $net]
  while {[llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr port_removed
    set net $upper
  }
}
foreach supply $supplies held $supplies_held { $supply setDoNotTouch $held }
estimate_parasitics -placement
lassign [port_outliers] mean worst early late
puts [format "port registers: %d, %d delay buffers, %d nets moved up, %d left, %d buffers removed, worst %+.1f ps" \
  [dict size $port_registers] $port_delays $port_moves [llength $port_left] $port_removed $worst]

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
