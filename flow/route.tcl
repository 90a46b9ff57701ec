source [file join [file dirname [info script]] settings.tcl]
read_stage 5_cts {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -keep_sizing_vt 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_tree_constraints
hook route_start

# write bus over the bank rows
# The bus bits run over the bank rows on M6, the only horizontal layer above a macro, at the
# heights of the macros' write pins, which filled M6 there to three quarters of its tracks. The
# detailed router then left 1,038 markers on M6, so the global router gets 30% less M6 over the
# rows and moves part of the bus to the bands beside them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_bank.* [$inst getName]]} {
    dict lappend bank_rows [[$inst getBBox] yMin] [$inst getBBox]
  }
}
dict for {row boxes} $bank_rows {
  set region [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] $row \
                [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [[lindex $boxes 0] yMax]]
  set_global_routing_region_adjustment [lmap value $region {expr {$value / double($dbu)}}] \
    -layer M6 -adjustment 0.3
}

# global route
global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/6_route.congestion_repair.rpt
estimate_parasitics -global_routing
report_corners 6_global_repair
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1

# detailed route
detailed_route -output_drc $build_dir/6_route.drc.rpt -verbose 1
hook detailed_route_end
write_db $build_dir/6_route_unfilled.odb

# antennas
# The kit's technology LEF has no antenna rules, so the check can only find nothing.
check_antennas -report_file $build_dir/6_route.antenna.rpt

# fill
filler_placement $fill_masters
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

hook route_end
save_stage 6_route
