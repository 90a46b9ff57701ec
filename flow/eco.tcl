source [file join [file dirname [info script]] settings.tcl]
read_stage 6_route {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_opt_config -keep_sizing_vt 1
set_propagated_clock [all_clocks]
# The parasitics are read once for each corner: read once, the fast corner's hold was a few ps off sign-off's.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
read_tree_constraints
report_corners 7_eco_before
hook eco_start

# repair round on the routed database
# Fill comes out first so that new and resized cells find room, and the nets that the
# repair touches are routed again from their new guides. Extraction drops the router's
# patches from the session's copy, and the router's closing check puts them back.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/7_eco.drc.rpt -verbose 1
hook detailed_route_end

# fill
filler_placement $fill_masters
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
hook eco_end
save_stage 7_eco
write_verilog $build_dir/7_eco.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
report_corners 7_eco
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
