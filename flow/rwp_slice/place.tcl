set signal_layers M2-M6
set place_density 0.65
set noc_chain {}
