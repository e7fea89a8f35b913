set signal_layers M2-M7
set place_density 0.60

# the last of the top's own scan chains is on noc_clk
set noc_chain 19
