# predictor, hardened and placed once

kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at 65% standard-cell utilization for the routed cell area of the RTL freeze
# (3,736 um2 of cells, two memories with 2 um halos)
[[goal]]
figure = "die_area_um2"
max = 8430
