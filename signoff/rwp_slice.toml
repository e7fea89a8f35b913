include = "signoff/rwp_slice.limits.toml"
design = "designs/rwp_slice.json"

[files]
synth = "build/rwp_slice/synth.v"
def = "build/rwp_slice/final.def"
gds = "build/rwp_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rwp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rwp_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# memories of the rest of the design, for the testbench
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops after the floorplan and stitches them into 11 chains"

# ports to the top, the predictor and the fill engine
[[timing.port]]
name = ["core_rst_n", "slice_id*", "lk_*", "rs_*", "fp_*", "sb_halve", "pr_*", "vc_*", "al_*", "inv_*", "fw_*", "fr_*", "fill_done_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock, test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
workload = "+test=random +seed=2"
