set signal_layers M2-M6
set place_density 0.65
set noc_chain {}

# sign-off's extraction read the top's long repaired nets up to 9% slower than the flow's own,
# so repair keeps every transition 40 ps under the library's 320 ps limit
set_max_transition 280 [current_design]
set design_repair {}
