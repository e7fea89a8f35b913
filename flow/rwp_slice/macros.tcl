set bank_names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $bank_master} {
    lappend bank_names [$inst getName]
  }
}

# the west bank of a pair is mirrored so that both face the channel
set core_top [expr {$core_space + $core_height}]
set bank_y [expr {floor(($core_top - $bank_height) / $grid) * $grid}]
set index 0
foreach name [lsort -dictionary $bank_names] {
  set pair [expr {$index / 2}]
  set pair_x [expr {$core_space + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $bank_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
