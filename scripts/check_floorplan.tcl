source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/4_place.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
if {[info exists ::env(BREAK)]} {
  source $::env(BREAK)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
# fill after routing is left out, so that a routed design reads as placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}

# utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of a %.1f x %.1f um core (cells %.0f um2, macros %.0f um2)" \
  $utilization [um [$core dx]] [um [$core dy]] $cell_area $macro_area]
set fitting_area [expr {($cell_area + $macro_area) / 0.62}]
append detail [format ", 62%% would take %.0f x %.0f um at 1.5:1" [expr {sqrt($fitting_area * 1.5)}] [expr {sqrt($fitting_area / 1.5)}]]
if {$outline_fixed} {
  verdict utilization [expr {abs($utilization - 62.0) <= 1.0}] "$detail, target 62%"
} else {
  verdict utilization [expr {$utilization < 100.0}] "$detail, trial outline"
}

# keep-outs
set bare {}
set crowded {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu)} {
    lappend bare [$inst getName]
  }
  set box [$inst getBBox]
  set keep [expr {round($macro_halo * $dbu) - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $keep && [$area xMin] < [$box xMax] + $keep
        && [$area yMax] > [$box yMin] - $keep && [$area yMin] < [$box yMax] + $keep} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict halos [expr {[llength $bare] == 0}] "[expr {[llength $macros] - [llength $bare]}] of [llength $macros] macros have a halo of $macro_halo um [lrange $bare 0 2]"
verdict keep-outs [expr {[llength $crowded] == 0}] "[llength $crowded] macros have rows within their halo [lrange $crowded 0 2]"

# pin sides
set edges {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set listed {}
set misplaced {}
set disordered {}
foreach file [glob $flow_dir/pins/*.txt] {
  set edge [lindex [split [file rootname [file tail $file]] _] end]
  set handle [open $file]
  set previous ""
  foreach line [split [read $handle] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "#*" $pin]} continue
    dict set listed $pin $edge
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend misplaced "$pin (no port)"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set place [expr {-[$box yMin]}] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set place [expr {-[$box yMin]}] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set place [$box xMin] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set place [$box xMin] }
    }
    if {!$on_edge || $layer ni [dict get $edges $edge]} {
      lappend misplaced "$pin ($layer)"
    }
    if {$previous ne "" && $place <= $previous} {
      lappend disordered $pin
    }
    set previous $place
  }
  close $handle
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
verdict pin-sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of [dict size $listed] listed pins off their edge or layer [lrange $misplaced 0 2]"
verdict pin-order [expr {[llength $disordered] == 0}] "[llength $disordered] pins out of the files' order [lrange $disordered 0 2]"
verdict pin-files [expr {[llength $unlisted] == 0}] "[llength $unlisted] ports in no pin file [lrange $unlisted 0 2]"

# macro orientation and pairs
# An MY macro has its pins on its east edge and an R0 macro on its west edge; each pin
# edge must face the pin edge of a macro in the same row across a channel.
set turned {}
set lonely {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend turned "[$inst getName] $orient"
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other getOrient] eq $orient} continue
    if {$orient eq "MY"} {
      set gap [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$gap > 0 && $gap <= 20 * $dbu} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend lonely [$inst getName]
  }
}
verdict macro-orientation [expr {[llength $turned] == 0}] "[llength $turned] macros not R0 or MY [lrange $turned 0 2]"
verdict macro-pairs [expr {[llength $lonely] == 0}] "[llength $lonely] macros without a facing partner across a channel [lrange $lonely 0 2]"

# macro rows
set north_y [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set south_y [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set strays {}
set bank_x {}
set cache 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {g_bank\W*(\d+)\W} $name -> bank]} {
    set row_y [expr {$bank < 4 ? $north_y : $south_y}]
    if {[$box yMin] != $row_y} {
      lappend strays $name
    }
    dict lappend bank_x $bank [$box xMin]
  } elseif {[regexp {g_ram\W*(\d+)\W} $name]} {
    incr cache
    if {[$box yMin] <= $south_y || [$box yMin] >= $north_y || [$box xMax] > ([$core xMin] + [$core xMax]) / 2} {
      lappend strays $name
    }
  } else {
    lappend strays $name
  }
}
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {![dict exists $bank_x $west] || ![dict exists $bank_x $east]} continue
    if {[tcl::mathfunc::max {*}[dict get $bank_x $west]] >= [tcl::mathfunc::min {*}[dict get $bank_x $east]]} {
      lappend strays "bank $east not east of bank $west"
    }
  }
}
set expected [expr {[dict size $bank_x] == 8 && [llength [concat {*}[dict values $bank_x]]] == 40 && $cache == 4}]
verdict macro-rows [expr {$expected && [llength $strays] == 0}] \
  "[dict size $bank_x] banks, $cache cache macros, [llength $strays] out of place [lrange $strays 0 2]"

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_range [split $signal_layers -]
set setting_ok [expr {[[$tech findLayer [lindex $layer_range 1]] getRoutingLevel] <= $top_level
  && [[$tech findLayer M7] getRoutingLevel] == $top_level}]
set handle [open $def_file]
set text [read $handle]
close $handle
set nets_at [string first "\nNETS " $text]
set high_wires 0
if {$nets_at >= 0} {
  set nets_text [string range $text $nets_at [string first "\nEND NETS" $text $nets_at]]
  set high_wires [regexp -all {\m(M8|M9|Pad)\M} $nets_text]
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict routing-layers [expr {$setting_ok && $high_wires == 0 && $high_pins == 0}] \
  "signal layers $signal_layers, $high_wires signal wires and $high_pins pins above $top_signal_layer"

# scan flops
verdict scan-flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

# scan chains
# Each chain is followed from scan_in[i] through buffers and inverters to the SI pin of the
# next flop, and on from its QN, until it reaches scan_out[i]. Clock domains are found by
# following each flop's clock back through buffers and gates to a clock port.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set depth 0
  while {[llength $nets] > 0 && $depth < 40} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
    incr depth
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chain_faults {}
set chained 0
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set roots {}
  set last ""
  while 1 {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      lappend chain_faults "chain $index forks or breaks after $length flops"
      break
    }
    lassign [lindex $successors 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends at $target"
      }
      break
    }
    incr length
    dict set roots [clock_root $target] 1
    set last $target
    set net [[$target findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend chain_faults "chain $index loops"
      break
    }
  }
  if {[dict size $roots] != 1} {
    lappend chain_faults "chain $index has flops of clocks [dict keys $roots]"
  }
  if {$last ne "" && [regexp {sync\W*\.meta\W} [$last getName]]} {
    lappend chain_faults "chain $index ends on [$last getName]"
  }
  dict set lengths [lindex [dict keys $roots] 0] $index $length
  incr chained $length
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
set spread {}
dict for {root chains} $lengths {
  set low [tcl::mathfunc::min {*}[dict values $chains]]
  set high [tcl::mathfunc::max {*}[dict values $chains]]
  lappend spread "$root [dict size $chains] x $low to $high"
  if {$high - $low > 0.02 * $high} {
    lappend chain_faults "chains of $root range from $low to $high flops"
  }
}
verdict scan-chains [expr {[llength $chain_faults] == 0}] \
  "$chained flops on 16 chains ([join $spread {, }]) [lrange $chain_faults 0 2]"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
