include = "signoff/srpe.limits.toml"
design = "designs/srpe.json"
patience = 4

# The slice's views from its routed layout. Checks before routing name the
# views of its placed layout instead (-D slice_views=build/srpe_slice).
[vars]
slice_views = "build/srpe_slice/views"

[files]
synth = "build/srpe/synth/results/asap7/srpe/base/1_2_yosys.v"
odb = "build/srpe/final.odb"
gds = "build/srpe/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "srpe_slice"
lef = "$slice_views/srpe_slice.lef"
lib = { slow = "$slice_views/srpe_slice.lib", typical = "$slice_views/srpe_slice_typical.lib", fast = "$slice_views/srpe_slice_fast.lib" }
gds = "build/srpe_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/srpe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srpe_shift.sdc"]

# PORT BUDGETS IN THE OTHER MODE
# Scan ports in functional mode, and every port in shift, are driven and
# sampled at mid period of their clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["tp*", "host_*", "iu_*", "walk_*", "apb_*", "core_rst_n", "apb_presetn"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"
