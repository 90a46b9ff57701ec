include = "signoff/mrx_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mrx_rx.v"
def = "build/flow/4_place.def"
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and enter their domains through mrx_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in scan shift the synchroniser flops are chain links and the tester holds both resets still"

# the workload's sustained window, as the bench prints it
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
