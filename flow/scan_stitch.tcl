set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# flops by clock domain
# Each clock port's net is followed through clock gates and buffers down to the flops.
proc clock_domain_flops {port} {
  set flops {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|CKINV|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set domains [dict create clk [clock_domain_flops clk] ctl_clk [clock_domain_flops ctl_clk]]
set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set reached [expr {[llength [dict get $domains clk]] + [llength [dict get $domains ctl_clk]]}]
if {$reached != $scan_count} {
  error "scan stitch: $reached of $scan_count scan flops reached from the clock ports"
}

# clock gates open in shift
# Synthesis ties every gate's test enable low, so the gated flops would stop shifting. Gates
# of flops take scan_en instead, while the SRAM gates stay closed so that shift writes nothing.
set tie_nets {}
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set drives_macro 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne "NULL"} {
    dict set tie_nets [[$test getNet] getName] [$test getNet]
  }
  $test disconnect
  $test connect $enable_net
  incr opened
}
puts "scan stitch: $opened clock gates opened by $scan_enable_port"

# chains by location
# The clk domain's flops are cut into fifteen strips west to east, and ctl_clk's form the
# sixteenth chain. A chain runs north up the west half of its strip and back south down the
# east half. Its first and last flops are the free ones nearest its scan pins, because the
# ports keep their functional budget, while the hop out to the strip is a flop-to-flop path
# with a whole cycle.
proc pin_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on the first stage of a synchronizer, whose output would reach a port.
proc first_sync_stage {inst} {
  regexp {sync\W*\.meta\W} [$inst getName]
}

proc nearest_flop {flops_var location {avoid_sync 0}} {
  upvar $flops_var flops
  lassign $location x y
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {($best < 0 || $distance < $best_distance) && !($avoid_sync && [first_sync_stage $inst])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

proc chain_order {flops first_chain count} {
  set ends {}
  for {set i $first_chain} {$i < $first_chain + $count} {incr i} {
    set head [nearest_flop flops [pin_location "scan_in\[$i\]"]]
    set tail [nearest_flop flops [pin_location "scan_out\[$i\]"] 1]
    lappend ends [list $head $tail]
  }

  # Flops behind one clock gate stay together, at the gate's mean place, so that most
  # links join flops of one leaf of the tree and need no hold buffers in shift.
  set groups {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getName]
    if {[llength [$clock_net getBTerms]] > 0} {
      set driver [$inst getName]
    }
    dict lappend groups $driver $inst
  }
  set located {}
  dict for {driver members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $members] {
      lappend located [list $inst $x $y $driver]
    }
  }
  set located [lsort -integer -index 1 $located]

  set chains {}
  set total [llength $located]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $located [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    while {$half > 0 && $half < [llength $strip] && [lindex $strip $half 3] eq [lindex $strip $half-1 3]} {
      incr half
    }
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lassign [lindex $ends $i] head tail
    lappend chains [concat [list $head] [lmap entry [concat $up $down] { lindex $entry 0 }] [list $tail]]
  }
  return $chains
}
set chains [concat [chain_order [dict get $domains clk] 0 15] [chain_order [dict get $domains ctl_clk] 15 1]]

# stitching
# SDFH has only QN, so each stage passes on the inverse of what it holds.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input ""
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          set input [$other getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$input ne "" && $input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        drop_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set record [open $build_dir/scan_chains.txt w]
puts $record "# chain domain length first last, written by flow/scan_stitch.tcl"
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && $tied ne $previous} {
    drop_driver $tied
  }
  set domain [expr {$index < 15 ? "clk" : "ctl_clk"}]
  puts $record "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts [format "scan stitch: chain %2d %-7s %5d flops" $index $domain [llength $chain]]
  incr index
}
close $record

# ties left without loads
dict for {name net} $tie_nets {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    drop_driver $net
  }
}
