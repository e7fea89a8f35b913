add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the upper mesh; the solver hangs a partition's current on each of its M6 straps
# at the middle of the block, so M7 stands every 5.4 um to keep that point near a via, and M8 and M9
# every 10.8 um at their widest
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches keep the upper vias legal
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions take their supply on their M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rwp_slice rwp_pred} -halo $halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# reorder buffers have their supply pins on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
