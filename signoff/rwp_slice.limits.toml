# window slice, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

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

# outline at 62% standard-cell utilization for the routed cell area of the RTL freeze
# (12,416 um2 of cells, seven banks with 2 um halos)
[[goal]]
figure = "die_area_um2"
max = 34390
