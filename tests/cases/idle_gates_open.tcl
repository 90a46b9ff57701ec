# the idle window with every clock gate left open: each gated clock and register clock pin
# toggles with its clock, as if synthesis had inferred no gates; idle power must then miss

set gated [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == output"]
set_power_activity -pins [concat $gated [all_registers -clock clk -clock_pins]] -activity 2 -duty 0.5 -clock clk
set_power_activity -pins [all_registers -clock ctl_clk -clock_pins] -activity 2 -duty 0.5 -clock ctl_clk
