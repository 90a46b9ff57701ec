# laypnr's own steps at the layout stages' hook points, sourced through FLOW_HOOKS

# High effort adds rounds to the setup repair; on the trial RTL it took placed WNS at SS
# from -167 ps to -26 ps.
proc hook_place_start {} {
  set_effort high
}

# failing paths by register with their logic, buffer and wire shares, and the route estimate
proc hook_place_end {} {
  report_failing_paths -format tsv -max_count 2000 -file $::build_dir/4_place.failing.tsv
  check_routability -report_file $::build_dir/4_place.congestion.rpt
}

# markers that the router leaves are mended on the routed design
proc hook_detailed_route_end {} {
  finish_route
  check_wiring
}
