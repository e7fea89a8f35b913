source [file dirname [info script]]/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set corner $::env(CORNER)
read_spef $build/final_$corner.spef
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# one abstract serves every corner
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
