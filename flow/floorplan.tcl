source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist figures
set cell_count 0
set cell_area 0.0
set slvt_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt_count
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    set scan_area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
puts [format "netlist: %d cells, %.1f um2, SLVT %d cells (%.1f%%)" \
  $cell_count $cell_area $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# standard-cell area to plan for
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_distance 25.0
set row_height 0.27

# growth from the scan netlist to the routed cells, as measured on the routed partitions of the freeze
set tree_and_repair [dict get {rwp_slice 0.118 rwp_pred 0.110 rwp_top 0.12} $design]
set spare_share 0.02
set planned_area [expr {($cell_area + $scan_growth) * (1 + $tree_and_repair) + $spare_share * $cell_area}]
puts [format "plan: %.1f um2 of cells, %.1f for scan flops, %.0f%% for the clock tree and repair, %.0f%% spares: %.1f um2" \
  $cell_area $scan_growth [expr {100 * $tree_and_repair}] [expr {100 * $spare_share}] $planned_area]

# outline, macros and pins of the level
source $flow/$design/outline.tcl
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform/openRoad/make_tracks.tcl
source $flow/$design/macros.tcl
if {[file exists $flow/$design/pins.tcl]} {
  source $flow/$design/pins.tcl
} else {
  source $flow/pins.tcl
}

# taps, and no rows in the halos
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $halo -halo_width_y $halo

# free area and planned utilization
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "rows: %.1f um2 free of macros and halos, taps %.1f um2, planned utilization %.1f%%" \
  $free_area $tap_area [expr {100 * ($planned_area + $tap_area) / $free_area}]]

# power grid
if {[file exists $flow/$design/grid.tcl]} {
  source $flow/$design/grid.tcl
} else {
  source $flow/grid.tcl
}

write_db $build/floorplan.odb
