source [file join [file dirname [info script]] settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEWS)
file mkdir $handoff_dir

# One corner's libraries only, since a session with both gives the fast view the slow
# clock-to-output.
set libraries [dict get [dict create layout $slow_libs slow $slow_libs fast $fast_libs] $view]
foreach lib [concat $libraries $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/7_eco.odb
source $platform/setRC.tcl
set_thread_count $threads
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/$design.$view.spef
read_spef $handoff_dir/$design.$view.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$view eq "layout"} {
  write_abstract_lef $handoff_dir/$design.lef
  write_verilog $handoff_dir/$design.v
  file rename -force $handoff_dir/$design.$view.spef $handoff_dir/$design.spef
} else {
  write_timing_model -library_name ${design}_$view -cell_name $design $handoff_dir/${design}_$view.lib
}
