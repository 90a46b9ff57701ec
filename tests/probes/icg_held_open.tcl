# Probe: does the open timer pass a clock edge through a clock gate whose SE or ENA is
# held at 1 by case analysis? Run with
#   sta -no_splash -exit tests/probes/icg_held_open.tcl
# from the repository's top. It prints the number of timed paths into the second flop's
# scan input and data input with the gate's pins free, with SE at 1 (shift mode) and with
# ENA at 1. Record: runs/handoff_views.rst, Unconstrained endpoints in shift mode.
set dir [file dirname [info script]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*] 0]
read_verilog $dir/icg_held_open.v
link_design icg_held_open
create_clock -name clk -period 833 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d en}]
set_output_delay 0 -clock clk [get_ports q]

proc paths_to {pin} {
  return [llength [find_timing_paths -to [get_pins $pin] -group_path_count 10]]
}
proc show {label} {
  puts [format "%-22s paths to second/SI %d, to second/D %d" $label \
          [paths_to second/SI] [paths_to second/D]]
}
show "gate pins free"
set_case_analysis 1 [get_ports se]
show "SE at 1 (shift)"
set_case_analysis 0 [get_ports se]
set_case_analysis 1 [get_ports en]
show "SE at 0, ENA at 1"
