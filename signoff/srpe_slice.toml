include = "signoff/srpe_slice.limits.toml"
design = "designs/srpe_slice.json"

[files]
synth = "build/srpe_slice/synth/results/asap7/srpe_slice/base/1_2_yosys.v"
odb = "build/srpe_slice/final.odb"
gds = "build/srpe_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/srpe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/srpe_slice_shift.sdc"]

# PORT BUDGETS
# Derived from the top's registered spine stages in the slice constraints:
# spine hops 500 ps in and 350 ps out, column stages 300 ps in.
[[timing.port]]
name = ["req_valid", "req_data*", "res_credit", "walk_req_credit", "scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.500]

[[timing.port]]
name = ["req_credit", "res_valid", "res_data*", "res_epoch", "walk_req_valid", "walk_req_data*", "mgmt_ack", "mgmt_ready", "stat_pulse*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["rst_n", "slice_id*", "walk_rsp_*", "mgmt_valid", "mgmt_op*", "mgmt_key*", "mgmt_desc*", "cfg_enable"]
modes = ["func"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

