# the bump feed points for power.sources are those the power grid script wrote, kept in step by [[rebuilt]]
include = ["signoff/mrx_rx.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The timing audit of the routed layout (sdc, constrained, exceptions, clocks) ran past the 60-minute default in
# runs/signoff_second.rst, so every tool gets three times as long.
patience = 3

[files]
synth = "build/synth/mrx_rx.v"
def = "build/flow/7_eco.def"
gds = "build/flow/mrx_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrx_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrx_rx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = [
    "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]", "cpl_data[86]",
    "cpl_data[87]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]",
    "cpl_data[93]", "cpl_data[94]", "cpl_data[95]", "cpl_data[96]", "cpl_data[97]", "cpl_data[98]",
    "cpl_data[99]", "cpl_data[100]", "cpl_data[101]", "cpl_data[102]", "cpl_data[103]", "cpl_data[104]",
    "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]", "cpl_data[110]",
    "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]",
    "cpl_data[117]", "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]",
    "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]"
]
reason = "cpl_data[127:81] is reserved and always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = [
    "rx_sb[2]", "rx_sb[3]", "rx_sb[4]", "rx_sb[5]", "rx_sb[6]", "rx_sb[7]", "rx_sb[8]", "rx_sb[9]",
    "rx_sb[10]", "rx_sb[11]", "rx_sb[12]", "rx_sb[13]", "rx_sb[14]", "rx_sb[15]", "rx_sb[28]", "rx_sb[29]",
    "rx_sb[30]", "rx_sb[31]"
]
reason = "rx_sb[15:2] and rx_sb[31:28] are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the slave ignores address bits [1:0]"

# sign-off searches no crossing in scan shift, which only shifts the chains, so the resets need no entry there
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and enter their domains through mrx_sync"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# the workload's sustained window, as the bench prints it
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
