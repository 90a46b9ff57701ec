set core_period 833.3
set control_period [expr {2 * $core_period}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]

# ctl_clk is divided from clk in the chip's clock unit and arrives with its rising edges aligned, so it is declared as
# a generated clock of clk and paths between the two are timed as synchronous
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]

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
# scan_en is 0 in functional mode, which leaves the inserted scan muxes on their data inputs
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# link ingress
set rx_inputs [get_ports {rx_valid rx_hdr[*] rx_data[*] rx_sb[*]}]
set_input_delay {*}$core -max 330 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 330 [get_ports {rx_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rx_credit[*]}]

# completions
set_input_delay {*}$core -max 375 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 375 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]

# media ports
set media_inputs [get_ports -filter "direction == input" {mp*_*}]
set media_outputs [get_ports -filter "direction == output" {mp*_*}]
set_input_delay {*}$core -max 415 $media_inputs
set_input_delay {*}$core -min 0 $media_inputs
set_output_delay {*}$core -max 415 $media_outputs
set_output_delay {*}$core -min 0 $media_outputs

# axi4-lite control
set_input_delay {*}$control -max 900 [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay {*}$control -min 0 [get_ports -filter "direction == input" {s_axi_*}]
set_output_delay {*}$control -max 900 [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay {*}$control -min 0 [get_ports -filter "direction == output" {s_axi_*}]

# scan ports
# Chain 15 holds the ctl_clk registers, so its ports are timed against ctl_clk, and the other
# chains' against clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$control -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n is asserted asynchronously and meets only its synchroniser, so it is bounded by one core period from the pin
# in place of a port budget
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# an asynchronous reset has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# ctl_rst_n is asserted asynchronously and meets only its synchroniser, so it is bounded by one control period from
# the pin in place of a port budget
set_max_delay -ignore_clock_latency $control_period -from [get_ports ctl_rst_n]

# an asynchronous reset has no hold relation to ctl_clk
set_false_path -hold -from [get_ports ctl_rst_n]
