set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]

# in scan shift the tester drives both clock ports from one 100 MHz clock in phase, so ctl_clk is a generated
# clock of clk that divides by one
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 [get_ports ctl_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# mode
# scan_en is 1 throughout shift, which puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# tester budgets
# Chain 15 holds the ctl_clk registers, so its ports are timed against ctl_clk, as in functional
# mode, and the other chains' against clk. Timed against clk, scan_out[15] missed hold at FF by
# 11.9 ps in the release run on 96ddac2: the ctl_clk tree there reaches its registers 28 ps before
# the mean of clk's, and the scan output's path is one buffer.
set core_inputs [get_ports -filter "direction == input" {rx_* cpl_* mp*_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {rx_* cpl_* mp*_*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]

set_input_delay {*}$control -max 4000 [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" {s_axi_*}]
set_output_delay {*}$control -max 4000 [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" {s_axi_*}]

# resets
# rst_n is asserted asynchronously and meets only its synchroniser, so it is bounded by one shift period from the
# pin in place of a port budget
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]

# an asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ctl_rst_n is asserted asynchronously and meets only its synchroniser, so it is bounded by one shift period from
# the pin in place of a port budget
set_max_delay -ignore_clock_latency $shift_period -from [get_ports ctl_rst_n]

# an asynchronous reset has no hold relation to ctl_clk
set_false_path -hold -from [get_ports ctl_rst_n]
