source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(ROUTE_DB)] ? $::env(ROUTE_DB) : "$build_dir/7_eco.odb"}]
set drc_report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : "$build_dir/7_eco.drc.rpt"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set spef_file [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "$build_dir/route_check.spef"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/mrx_rx_shift.sdc"}]

# layout
# A DEF serves a tool that cannot read the layout tool's database, at the cost of its markers.
read_libraries {slow fast}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# functional constraints
# The first mode named takes over the session's default mode and its slow and fast scenes.
set_mode func
read_tree_constraints

# shift constraints
# The shift scenes take the corners' libraries, and the parasitics below serve them too.
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func

# parasitics
# The timer sees the extraction only once it is written out and read back, and one reading
# serves every scene of both modes. A layout with shorts may be refused, and its slack then
# counts as failed.
set extracted [expr {![catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  read_spef $spef_file
} extraction_error]}]
file delete $spef_file

# port budgets
# The budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read before the parasitics, they picked it on unextracted wires and
# left scan inputs up to 15 ps short that sign-off met, so both modes read them again here.
if {$extracted} {
  read_tree_constraints
  set_mode shift
  read_sdc $shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
}

# open items
set pending_keys {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^([^\s#]\S*)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}

if {[info exists ::env(BREAK)]} {
  source $::env(BREAK)
}

set block [ord::get_db_block]
set failures 0
set open_items 0

# A row of the pending list is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and
# ITEM. Rows without a colon are the project's own and excuse nothing here.
proc pending_row {check item} {
  foreach key $::pending_keys {
    set parts [split $key :]
    if {[llength $parts] < 2 || [lindex $parts 1] ne $check || ![string match [lindex $parts 0] $::design]} continue
    if {[llength $parts] == 2 || [string match [lindex $parts 2] $item]} {
      return $key
    }
  }
  return ""
}

proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }])"
}

proc verdict {name passed detail {check ""} {item ""}} {
  if {$passed} {
    puts "PASS $name: $detail"
    return
  }
  set key [expr {$check eq "" ? "" : [pending_row $check $item]}]
  if {$key ne ""} {
    puts "OPEN $name: $detail, excused by the row $key of $::pending_file"
    incr ::open_items
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# routed nets
set routed 0
set unrouted {}
set supply_nets {}
set bare_supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {[llength [$net getSWires]] == 0} {
      lappend bare_supplies [$net getName]
    }
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
verdict routed-nets [expr {[llength $unrouted] == 0 && [llength $bare_supplies] == 0 && [llength $supply_nets] > 0}] \
  "[llength $unrouted] of [expr {$routed + [llength $unrouted]}] signal and clock nets with two or more pins have no wire[examples $unrouted], [llength $bare_supplies] of [llength $supply_nets] supply nets have no grid wires[examples $bare_supplies]"

# router markers
# The router's report and the markers that it left in the database are both read. An empty
# report counts as clean, a missing one fails.
set held 0
set kinds {}
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  set held [$category getMarkerCount]
  foreach kind [$category getMarkerCategories] {
    lappend kinds "[$kind getName] [$kind getMarkerCount]"
  }
}
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set reported [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  verdict router-markers [expr {$held == 0 && $reported == 0}] \
    "$held markers in the database[examples $kinds], $reported in $drc_report" routing
} else {
  verdict router-markers 0 "$drc_report is missing, so the router's markers are not known"
}

# supply pins
# Each instance's power and ground pins must be on a net of their own kind, fill and taps
# included.
set supply_pins {}
set checked 0
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {pin type} [dict get $supply_pins $master_name] {
    incr checked
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}
verdict supply-pins [expr {[llength $loose] == 0 && $checked > 0}] \
  "[llength $loose] of $checked supply pins are not on a supply net of their kind[examples $loose]"

# macros
# Each macro is placed inside the core, on the manufacturing grid, and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misplaced "[$inst getName] outside the core"
  } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend misplaced "[$inst getName] off the grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set inst [lindex $macros $first]
  set box [$inst getBBox]
  foreach other [lrange $macros $first+1 end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misplaced "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] > 0 && [llength $misplaced] == 0}] \
  "[llength $misplaced] faults in [llength $macros] macros[examples $misplaced]"

# slack
# The functional scenes keep the corners' own names.
foreach mode {func shift} {
  foreach corner {slow fast} item_corner {SS FF} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    foreach kind {setup hold} limit {max min} {
      if {!$extracted} {
        verdict $kind-$mode-$corner 0 "not timed, because the extraction stopped with $extraction_error"
        continue
      }
      set worst [sta::worst_slack -corner $scene -$limit]
      set total [sta::total_negative_slack -corner $scene -$limit]
      verdict $kind-$mode-$corner [expr {$worst >= 0}] [format "worst %.1f ps, total %.1f ps" $worst $total] \
        slack $kind/$mode/$item_corner
    }
  }
}

puts "route check: $failures failed, $open_items open"
exit [expr {$failures > 0}]
