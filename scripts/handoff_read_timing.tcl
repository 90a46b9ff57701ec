source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(READ_VIEWS)
set out $::env(READ_OUT)
set corner $::env(CORNER)
set read $::env(READ)

# kit libraries of the corner
# The macros have a typical view only, which both corners take.
set libraries [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libraries $macro_libs] {
  read_liberty $lib
}

proc figure {name value} {
  puts "FIGURE $::read $::corner $name $value"
}

proc write_pins {file names} {
  set handle [open $file w]
  puts $handle [join [lsort $names] "\n"]
  close $handle
}

# worst slack over the path groups, of the paths through a group of ports or of all paths
proc worst_slack {kind args} {
  set slacks [lmap end [find_timing_paths -path_delay $kind {*}$args] { get_property $end slack }]
  if {[llength $slacks] == 0} {
    return "none"
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# netlist with the extracted parasitics, in one mode
# Every clock is propagated once the tree exists, so the port budgets count from the mean
# clock arrival, as in the layout's own sessions.
if {[string match netlist_* $read]} {
  set mode [string range $read 8 end]
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  report_parasitic_annotation -report_unannotated
  set ::clock_tree_built 1
  read_sdc $views/${design}_$mode.sdc
  set_propagated_clock [all_clocks]

  check_setup -verbose
  figure clocks [llength [all_clocks]]
  figure setup_ps [worst_slack max]
  figure hold_ps [worst_slack min]
  figure setup_from_inputs_ps [worst_slack max -from [all_inputs]]
  figure setup_to_outputs_ps [worst_slack max -to [all_outputs]]
  figure hold_from_inputs_ps [worst_slack min -from [all_inputs]]
  figure hold_to_outputs_ps [worst_slack min -to [all_outputs]]
  write_pins $out/${read}_$corner.pins [lmap port [get_ports *] { string cat [get_full_name $port] " " [get_property $port direction] }]
  exit
}

# the block's timing model, placed in a top of its own with the same ports
# The top is written from the model's own ports, so the functional constraints read on it as
# on the block.
read_liberty $views/${design}_$corner.lib
set model_pins [get_lib_pins ${design}_$corner/$design/*]
set scalars {}
set buses {}
foreach pin $model_pins {
  set name [get_name $pin]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set scalars $name [get_property $pin direction]
  }
}
set top $out/model_top_$corner.v
set handle [open $top w]
puts $handle "module model_top ([join [dict keys $scalars] {, }]);"
set connections {}
dict for {name direction} $scalars {
  if {[dict exists $buses $name]} {
    set bits [dict get $buses $name]
    puts $handle "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  } else {
    puts $handle "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $top
link_design model_top
read_sdc $views/${design}_func.sdc
check_setup -verbose
figure setup_from_inputs_ps [worst_slack max -from [all_inputs]]
figure setup_to_outputs_ps [worst_slack max -to [all_outputs]]
figure hold_from_inputs_ps [worst_slack min -from [all_inputs]]
figure hold_to_outputs_ps [worst_slack min -to [all_outputs]]
set bits {}
foreach pin $model_pins {
  set name [get_name $pin]
  if {[dict exists $scalars $name] && [dict exists $buses $name]} continue
  lappend bits "$name [get_property $pin direction]"
}
figure model_pins [llength $bits]
write_pins $out/${read}_$corner.pins $bits
