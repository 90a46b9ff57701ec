source [file join [file dirname [info script]] settings.tcl]
read_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
hook place_start
# Repairs keep each cell's threshold voltage as synthesis chose it. With swaps open, high
# effort raised SLVT to 27% of cells, over the 25% cap, for no better slack.
set_opt_config -keep_sizing_vt 1

# global placement and repair
global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# port buffers
# Sign-off wants a buffer at every port. Added here, they are placed and legalized with the
# logic, rather than crowded in after routing.
buffer_ports
# The nets between the ports and their buffers are held, so that no later repair moves logic onto
# a port or takes its buffer out: in the layout of 321d9cc a timing repair left mp3_pull_valid
# driving an AND3 directly. Only a net that joins its port to one buffer alone is held. The
# clocks, the supplies and scan_en, which buffer_ports passes by because the constraints hold it
# at 0, are left free: held in 4b0fec0, scan_en drove the test enables of 3,142 clock gates with
# no buffer, at a slew of 59 ns.
set held_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk ctl_clk} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    puts "port net not held: [$bterm getName], [llength $iterms] cell pins"
    continue
  }
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  incr held_ports
}
puts "port nets held: $held_ports"
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair
# Buffer trees that repair_design grows on wide selects can run as long chains, so setup is
# repaired once here. Pins and logic stay as synthesized for the equivalence checker.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement

# timing at SS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_design_area

# failing paths by unit
proc unit_of {name} {
  set name [regsub {/[^/]+$} [string map {\\ {}} $name] {}]
  if {[$::block findBTerm $name] ne "NULL"} {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

set block [ord::get_db_block]
set units {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      set start [get_full_name $pin]
      break
    }
  }
  set end [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e12}]
  set key "[unit_of $start] -> [unit_of $end]"
  set count [expr {[dict exists $units $key] ? [lindex [dict get $units $key] 0] : 0}]
  if {$count == 0 || $slack < [lindex [dict get $units $key] 1]} {
    dict set units $key [list [incr count] $slack $start $end]
  } else {
    dict set units $key [lreplace [dict get $units $key] 0 0 [incr count]]
  }
}
set report [open $build_dir/4_place.units.txt w]
foreach {key value} [lsort -stride 2 -index {1 1} -real $units] {
  lassign $value count worst start end
  set line [format "%-40s %5d ends  worst %7.1f ps  %s -> %s" $key $count $worst $start $end]
  puts $report $line
  puts $line
}
close $report

# cell mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

hook place_end

# drop estimate at the bumps
# Every net is charged one toggle in five cycles. Activity propagated from the inputs
# overstates wide adder trees several times over, and sign-off takes the workload's.
set_power_activity -global -activity $net_activity -duty 0.5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_extra_mw $master]} continue
  set milliwatts [expr {[dict get $macro_extra_mw $master] + $macro_access_share * $macro_cycle_pj * $clock_ghz}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
}
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $build_dir/$rail.vsrc -voltage_file $build_dir/4_place.$rail.voltage.csv
}

save_stage 4_place
