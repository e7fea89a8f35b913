# Timing reports of one hand-off view: one mode and one corner a session, on the routed
# database and its extracted parasitics. BUILD_DIR is the level's build folder (A0 or B0),
# OUT_DIR the hand-off folder, MODE and CORNER name the report.
source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final_$corner.spef

set out $::env(OUT_DIR)/timing
file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${name}_hold.rpt
set file [open $out/${name}_summary.txt w]
puts $file "mode $mode corner $corner"
puts $file [format "setup_wns_ps %.1f" [expr {[sta::worst_slack -max]}]]
puts $file [format "hold_wns_ps %.1f" [expr {[sta::worst_slack -min]}]]
close $file
