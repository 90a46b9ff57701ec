# mrx_rx, the CXL.mem receive path: limits from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 80,000 cells
cells = 160000

# control clock, 600 MHz, divided from the core clock
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.6667

# core clock, 1.2 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# link ingress, adjacent link layer
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# completions to the transmit path
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# media ports 0 to 3, controllers across the die
[[timing.port]]
name = ["mp0_*", "mp1_*", "mp2_*", "mp3_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# AXI4-Lite control, far fabric, on ctl_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# scan and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift, tester budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR drop, estimates
[power.macro_mw]
fakeram_256x128 = 1.1
fakeram_256x64 = 0.6

# one request and one 64-byte line per cycle, sustained
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

# latency bounds fixed by the architecture, without contention
[[goal]]
figure = "bench_pull_latency_cycles"
max = 6

[[goal]]
figure = "bench_replay_latency_cycles"
max = 7

# outline fixed at RTL freeze from 62% utilization at 1.5:1; it never grows
[[goal]]
figure = "die_area_um2"
max = 127987
