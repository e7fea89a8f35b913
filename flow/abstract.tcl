source [file dirname [info script]]/setup.tcl
read_db $build/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib

# one abstract serves every corner
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
