set memory_names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $memory_master} {
    lappend memory_names [$inst getName]
  }
}

# the west memory is mirrored so that both face the channel
set core_top [expr {$core_space + $core_height}]
set memory_y [expr {floor(($core_top - $memory_height) / $grid) * $grid}]
set x $core_space
set orientation MY
foreach name [lsort -dictionary $memory_names] {
  place_macro -macro_name $name -location [list $x $memory_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $memory_width + $channel}]
  set orientation R0
}
