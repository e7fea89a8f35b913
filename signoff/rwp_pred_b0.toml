include = "signoff/rwp_pred.limits.toml"
design = "designs/rwp_pred_b0.json"

# written by the metal-only ECO on the routed A0 database
[files]
synth = "build/b0/rwp_pred/synth.v"
def = "build/b0/rwp_pred/final.def"
gds = "build/b0/rwp_pred/final.gds"

[frozen]
start = "build/rwp_pred/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0"]
reason = "B0 is a metal-only revision that rewires spare cells placed in A0, so no instance is added or moved; V1 cuts onto cell pins change with the rewired nets, and their M1 enclosure lies inside the pin, so M1 is held by the layout XOR of xor.py rather than here"

[[mode]]
name = "func"
sdc = ["flow/constraints/rwp_pred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rwp_pred_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b0/tb/models/fakeram_256x64.sv"]

# memories of the rest of the design, for the testbench
[[macro]]
name = "fakeram_256x128"
model = ["build/b0/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b0/tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops after the floorplan and stitches them into 6 chains"

# ports to the top and the slices
[[timing.port]]
name = ["core_rst_n", "pc_*", "cfg_*", "fine_*", "fp_*", "sb_halve", "pr_*", "vc_*", "al_*", "fq_*"]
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
workload = "+test=raster +seed=1"

[[allow]]
what = "unread_input"
names = ["pc_data[5*]"]
reason = "bits 59 to 50 of a candidate-stream word are reserved in every packet type that the top forwards to the predictor"

