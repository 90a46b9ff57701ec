source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set core_period 833.3

# bounds
# Sign-off holds the registers at ports within 5% of the period of their clock's mean arrival,
# a window of 10%. Every register of a clock is held to that window here (83 ps), and the ctl_clk
# registers to 5% (42 ps) of the clk registers they exchange data with, because paths between
# the two are timed as synchronous.
# The 5% early and late derates turn a tenth of the clock path below the point where two
# branches part into pessimism, so insertion is held to 600 ps at SS (at most 60 ps of it) and
# to 400 ps at FF, where the same tree is about a third faster.
set skew_most_ps [expr {0.10 * $core_period}]
set offset_most_ps [expr {0.05 * $core_period}]
set insertion_most_ps [dict get {slow 600 fast 400} $corner]

# one corner a run
if {$corner eq "slow"} {
  set libs $slow_libs
} else {
  set libs $fast_libs
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
if {[info exists ::env(BREAK)]} {
  source $::env(BREAK)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# A routed layout is extracted with the kit's rules. A layout with a tree but no wires is
# estimated as the tree stage does, with the clock nets on M5.
if {$::env(PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  # The run on the broken input writes its own file, since make signoff runs it beside this one.
  set spef [file join [file dirname $::env(DEF)] \
    clock_report_$corner[expr {[info exists ::env(BREAK)] ? "_bad" : ""}].spef]
  write_spef $spef
  read_spef $spef
  set source "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement"
}
puts "layout [file tail $::env(DEF)], corner $corner, parasitics $source"

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# arrivals at the registers and macros
# The reports above count clock gates as endpoints. Gates sit early in the tree by design,
# and the registers behind them carry the gate's delay in their own arrival, so the bounds
# below take registers alone.
set failures 0
set means {}
set clk_arrival {}
foreach clock {clk ctl_clk} {
  set arrivals {}
  set latest ""
  set earliest ""
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$clock eq "clk"} {
      dict set clk_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "CLOCK FAIL $clock: no register clock pins"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%s %s: %d registers, insertion %.1f ps (mean), %.1f to %.1f ps, skew %.1f ps" $clock $corner \
    [llength $arrivals] $mean [lindex $earliest 0] [lindex $latest 0] $skew]
  puts "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
  puts [format "FIGURE clock_insertion_%s_%s_ps %.1f" $clock $corner $mean]
  puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $clock $corner $skew]
  if {$skew > $skew_most_ps} {
    puts [format "CLOCK FAIL %s skew %.1f ps at %s, over %.1f ps" $clock $skew $corner $skew_most_ps]
    incr failures
  }
  if {$mean > $insertion_most_ps} {
    puts [format "CLOCK FAIL %s insertion %.1f ps at %s, over %.1f ps" $clock $mean $corner $insertion_most_ps]
    incr failures
  }
}

set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend gates [get_property $pin arrival_max_rise]
    }
  }
}
if {[llength $gates] > 0} {
  puts [format "clock gates: %d, reached from %.1f to %.1f ps" [llength $gates] \
    [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
}

# the clk registers that exchange data with ctl_clk registers, against those
# Data is followed from each ctl_clk register through logic cells, forward to the register
# inputs that it reaches and back to the register outputs that reach it. Clock and scan pins
# are not followed.
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

proc trace_registers {inst forward} {
  set found {}
  set pending [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $pending] > 0} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      set leaving [expr {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {$net eq "NULL" || !$leaving || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      foreach other [$net getITerms] {
        set arriving [expr {$forward ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {!$arriving || [[$other getMTerm] getName] in {CLK SE SI}} continue
        set next [$other getInst]
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        if {[logic_cell $next]} {
          lappend pending $next
        } else {
          lappend found [string map [list "\\" ""] [$next getName]]
        }
      }
    }
  }
  return $found
}

set partners {}
foreach pin [get_pins -quiet [all_registers -clock ctl_clk -clock_pins]] {
  # the database keeps the brackets of a name escaped
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] [get_full_name [get_cells -of_objects $pin]]]
  set inst [[ord::get_db_block] findInst $name]
  foreach cell [concat [trace_registers $inst 1] [trace_registers $inst 0]] {
    if {[dict exists $clk_arrival $cell]} {
      dict set partners $cell [dict get $clk_arrival $cell]
    }
  }
}
if {[dict exists $means ctl_clk] && [dict size $partners] > 0} {
  set values [dict values $partners]
  set partner_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {[dict get $means ctl_clk] - $partner_mean}]
  puts [format "ctl_clk against the %d clk registers it exchanges data with: %.1f ps against %.1f ps (mean)" \
    [llength $values] [dict get $means ctl_clk] $partner_mean]
  puts [format "FIGURE clock_offset_%s_ps %.1f" $corner $offset]
  if {abs($offset) > $offset_most_ps} {
    puts [format "CLOCK FAIL ctl_clk lies %.1f ps from its clk partners at %s, over %.1f ps" $offset $corner $offset_most_ps]
    incr failures
  }
} else {
  puts "CLOCK FAIL no clk register exchanges data with ctl_clk"
  incr failures
}

puts "clock report $corner: $failures failed"
exit [expr {$failures > 0}]
