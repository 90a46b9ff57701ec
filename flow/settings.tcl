set design mrx_rx
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/mrx_rx.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/mrx_rx_func.sdc"}]
set threads 8

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]
set slow_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    lappend fast_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
set macro_libs [lmap name $macro_masters { string cat $platform/lib/NLDM/$name.lib }]
# Flops stay the swapped SDFH in LVT, and repairs may size them but not change their kind.
# Repairs keep to LVT and SLVT as synthesis does: with RVT open they built the tracker's key
# fan-out from slow RVT buffers, and placed slack was 100 ps worse.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DFF* SDFL* SDFH*_SL DHL* DLL*}

# floorplan
set site asap7sc7p5t
set tracks_file $platform/openRoad/make_tracks.tcl
# M1 carries only the cells' pins and rails, so signal routing starts on M2
set signal_layers M2-M7
set top_signal_layer M7
# Clock nets keep to M4 and above, the layers whose resistance the tree was built for. Routed
# free, a third of their length went on M2 and M3 at twice the resistance, and the registers'
# arrivals spread from 32 ps at the tree to over 100 ps after routing.
set clock_layers M4-M7
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08
set outline_fixed 1

# power grid
set supply_volts 0.63
# Each macro is charged the requirement's figure plus its clock energy (2.69 pJ a cycle)
# in a quarter of the cycles, since its clock is gated by access.
set macro_extra_mw {fakeram_256x128 1.1 fakeram_256x64 0.6}
set macro_cycle_pj 2.69
set macro_access_share 0.25
set clock_ghz 1.2
set net_activity 0.2

# scan
set scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# placement
set place_density 0.60

# clock tree
# The tree is LVT like the flops. Skew is bounded so that the tree spends none on timing
# beyond it, and the slew aim at SS keeps the typical corner under 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 50
set hold_margin 5
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_step 15
set clock_delay_routed_ps 1.5

# routing
# Decaps are left out of the fill after routing, where they can break spacing to wires. Each
# threshold voltage needs its own fillers beside its cells.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform/rcx_patterns.rules

# tool hooks
# A stage calls hook NAME at fixed points, and a file named by FLOW_HOOKS may define
# hook_NAME with the steps that only one tool has.
proc hook {name} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# The macros have a typical view only, which both corners take.
proc read_libraries {{corners slow}} {
  if {$corners eq "slow"} {
    foreach lib [concat $::slow_libs $::macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc read_stage {stage {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_thread_count $::threads
}

# constraints behind the tree
# The port budgets count from the mean clock arrival, which exists only once the tree is built
# and the parasitics are estimated. scan_en is set free in the layout's own sessions, so that
# the chains' scan inputs get hold repair at both corners; its paths to the scan enables are
# timed in shift mode, not here.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
}

# port registers
# Sign-off holds every register on a port path within 5% of the period of the mean clk arrival.
# Its port paths start at every input but the clocks, the held scan enable and the resets, which
# are timed by a maximum delay alone. The result maps each such register's clock pin name to 1.
set port_window_exempt {rst_n ctl_rst_n}
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set sources {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name eq $::scan_enable_port || $name in $::port_window_exempt} continue
    lappend sources $port
  }
  set registers {}
  foreach pin [get_fanout -from $sources -endpoints_only -flat] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    if {[llength $clock_pin] > 0} {
      dict set registers [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set registers [get_full_name $pin] 1
  }
  return $registers
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts "$stage setup $corner"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "$stage hold $corner"
    report_checks -path_delay min -corner $corner -format slack_only
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach clock {clk ctl_clk} {
    foreach corner {slow fast} {
      puts [format "%s insertion delay %s %s %.1f ps" $stage $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  report_clock_skew -setup
  report_clock_skew -hold
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}
