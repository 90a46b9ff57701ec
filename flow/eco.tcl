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

# early capture registers
# The tree step balances register groups on estimated wires, and once routed the clk registers'
# arrivals differ from the estimate by some tens of ps, while the 5% derates turn the part of two
# clock paths below the point where they part into a further 40 ps or so at SS. In the layout of
# the register-group balancing, the ingress queue's bit 97 registers were clocked about 10 ps
# before the range registers that launch the range checks into them, and those paths missed
# setup by 5 ps at SS after the repairs. Before each repair round, each register clock net that
# captures a path with less than the aimed slack at SS, and whose registers are clocked no later
# than that path's launch, gets delay buffers for about the gap, one to three. In the two later
# rounds a capture net of such a path gets one more buffer if it is clocked less than 50 ps after
# the launch: there the hold buffers that the first round's hold repair put at the capture pin
# had taken the setup slack. The hold repair that follows each round sees the later edges.
set block [ord::get_db_block]
set capture_delays 0
set capture_slack_aim 6
set capture_rounds 3
set capture_late_ps 50
# A capture net that holds port registers keeps a delay buffer only while they stay within
# 35 ps of the mean clk arrival at SS, under sign-off's bound of 41.7 ps. In the layout of
# aa656a6 three of them took the completion queue's count registers from 8 ps before the mean
# to 40.2 ps after it, and one BUFx2 on ten registers added 39 ps.
set port_late_ps 35
set port_registers [port_registers]
proc port_lateness {names} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set mean [::clock_arrival::mean $pins]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  tcl::mathfunc::max {*}[lmap name $names { expr {[dict get $arrival [string map {\\ ""} $name]] - $mean} }]
}
proc clock_arrival_of {arrival pin} {
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
  if {[llength $clock_pin] == 0 || ![dict exists $arrival [get_full_name $clock_pin]]} {
    return ""
  }
  list [dict get $arrival [get_full_name $clock_pin]] [get_full_name [get_nets -of_objects $clock_pin]]
}

# one delay buffer for some registers of a net, taken back if it takes port registers too late
proc capture_delay {registers names ports} {
  insert_buffer -net [[[lindex $registers 0] getNet] getName] -load_pins $names \
    -buffer_cell [expr {[llength $names] <= 12 ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}] \
    -buffer_name capture_delay_$::capture_delays -net_name capture_delay_$::capture_delays
  incr ::capture_delays
  if {[llength $ports] == 0} {
    return 1
  }
  set latest [port_lateness $ports]
  if {$latest <= $::port_late_ps} {
    return 1
  }
  set buffer ""
  foreach iterm [[[lindex $registers 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  # remove_buffers with no name would take every buffer out
  if {![string match capture_delay_* $buffer]} {
    error "no delay buffer drives [lindex $names 0]"
  }
  remove_buffers $buffer
  puts [format "capture delay %s for %d registers: port registers %.1f ps after the mean, taken back" \
    $buffer [llength $names] $latest]
  return 0
}

proc delay_early_captures {round} {
  set pins [dict get [::clock_arrival::sinks clk] slow]
  set port_launch [list [::clock_arrival::mean $pins] ""]
  set arrival {}
  dict for {pin time} $pins {
    dict set arrival [get_full_name $pin] $time
  }
  set capture_nets {}
  set capture_ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $::capture_slack_aim \
      -group_path_count 1000 -endpoint_path_count 1] {
    set capture [clock_arrival_of $arrival [$path_end pin]]
    set launch ""
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![sta::is_clock $pin]} {
        set launch [clock_arrival_of $arrival $pin]
        break
      }
    }
    # A path from an input port launches at the mean arrival that its budget counts from.
    set start_pin [lindex [[$path_end path] pins] end]
    if {$launch eq "" && [llength [get_ports -quiet [get_full_name $start_pin]]] > 0} {
      set launch $port_launch
    }
    if {$capture eq "" || $launch eq ""} continue
    set gap [expr {[lindex $launch 0] - [lindex $capture 0]}]
    set net_name [lindex $capture 1]
    if {($gap >= 0 || ($round > 0 && $gap > -$::capture_late_ps))
        && (![dict exists $capture_nets $net_name] || $gap > [dict get $capture_nets $net_name])} {
      dict set capture_nets $net_name $gap
    }
    if {$gap >= 0 || ($round > 0 && $gap > -$::capture_late_ps)} {
      dict lappend capture_ends $net_name [get_full_name [get_cells -of_objects [$path_end pin]]]/CLK
    }
  }
  foreach net_name [dict keys $capture_nets] {
    set net [$::block findNet [string map {\[ \\[ \] \\]} $net_name]]
    set names {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set name "[[$iterm getInst] getName]/CLK"
      if {![dict exists $arrival [string map {\\ ""} $name]]} continue
      lappend names $name
      lappend registers $iterm
    }
    if {[llength $names] == 0} continue
    set gap [dict get $capture_nets $net_name]
    set count [expr {$round == 0 ? max(1, min(3, int(($gap + 5) / 20))) : 1}]
    set ports {}
    foreach name $names {
      if {[dict exists $::port_registers [string map {\\ ""} $name]]} {
        lappend ports $name
      }
    }
    puts [format "capture round %d, %s: %d registers, %d on port paths, %.1f ps before a launch, %d delay buffers" \
      $round $net_name [llength $names] [llength $ports] $gap $count]
    for {set i 0} {$i < $count} {incr i} {
      if {![capture_delay $registers $names $ports]} {
        # A buffer for the whole net is slow with many registers far apart, so one for the
        # registers of the paths alone is tried.
        set ends [lsort -unique [dict get $capture_ends $net_name]]
        set chosen {}
        set chosen_names {}
        foreach iterm $registers name $names {
          if {[string map {\\ ""} $name] in $ends} {
            lappend chosen $iterm
            lappend chosen_names $name
          }
        }
        if {[llength $chosen] > 0 && [llength $chosen] < [llength $registers]} {
          set chosen_ports {}
          foreach name $ports {
            if {$name in $chosen_names} {
              lappend chosen_ports $name
            }
          }
          capture_delay $chosen $chosen_names $chosen_ports
        }
        break
      }
    }
  }
  puts "capture round $round: [dict size $capture_nets] groups, $::capture_delays delay buffers in all"
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, and the delay buffers of each round move that mean, so each round
# reads them again.
# The router's extraction here reads long nets into the macros' data pins some 25 ps faster at
# SS than sign-off's extraction of the same wires, so the setup repair keeps 30 ps in hand.
set eco_setup_margin 30
repair_design
for {set round 0} {$round < $capture_rounds} {incr round} {
  delay_early_captures $round
  read_tree_constraints
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
}
# hold buffers on paths short of setup
# The hold repair of the tree step, on estimated wires, left hold buffers on paths that miss
# setup once routed: in the first layout with the port register window, 40 to 56 ps of them
# sat on the four worst paths into clock gate enables, whose hold slack through the same
# buffers was 31 ps and more. A hold buffer on a path within the setup margin at SS is taken
# out where the hold slack through it at FF is at least 25 ps above the hold margin, more than
# one buffer's delay there.
set hold_removed 0
for {set round 0} {$round < 3} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $cell] && [get_property $pin direction] eq "output"} {
        lappend candidates $cell
      }
    }
  }
  set removed 0
  foreach cell [lsort -unique $candidates] {
    set paths [find_timing_paths -path_delay min -corner fast -through [get_pins $cell/Y] -group_path_count 1]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] < $hold_margin + 25} continue
    remove_buffers $cell
    incr removed
  }
  puts "hold buffers on paths short of setup, round $round: [llength [lsort -unique $candidates]] found, $removed taken out"
  incr hold_removed $removed
  if {$removed == 0} break
}

# closing round with threshold swaps
# Paths into clock gate enables, whose gates sit above their registers' trees, were left a few
# ps short by sizing alone in the first layout with the port register window (-1.7 ps at
# clockgate$_1284). One more round may swap a cell on such a path to SLVT; the cap of 25%
# SLVT stands far off.
set_opt_config -keep_sizing_vt 0
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin -repair_tns 100
set_opt_config -keep_sizing_vt 1
repair_timing -hold -hold_margin $hold_margin

# drivers into the macros
# A few paths into the macros' data pins run through small inverters and buffers on long
# wires, which the setup repair leaves alone once its margin stops paying for its area. Their
# wires read slower in sign-off's extraction, so every inverter and buffer of such a path that
# is not a hold buffer is made at least x8.
set macro_masters_pattern fakeram_*
set macro_driver_sizes {INV INVx8 BUF BUFx8}
set macro_drivers 0
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin \
    -group_path_count 500 -endpoint_path_count 1] {
  set end_cell [get_cells -of_objects [$path_end pin]]
  if {![string match $macro_masters_pattern [get_property [get_lib_cells -of_objects $end_cell] name]]} continue
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match hold* [get_full_name $cell]]} continue
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(INV|BUF)x(\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind drive vt]} continue
    set target [dict get $macro_driver_sizes $kind]
    if {$drive >= 8} continue
    replace_cell $cell ${target}_$vt
    incr macro_drivers
  }
}
puts "drivers into the macros made larger: $macro_drivers"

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
