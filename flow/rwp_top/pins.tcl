proc ports {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# pins by interface
set spine_range [format "%.2f-%.2f" $spine_y [expr {$spine_y + $spine_height}]]
set pred_range [format "%.2f-%.2f" $pred_x [expr {$pred_x + $pred_width}]]
set hub_range [format "%.2f-%.2f" $hub_x [expr {$hub_x + $hub_width}]]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$hub_x + $hub_width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -region left:$spine_range -pin_names [ports {rd*}]
set_io_pin_constraint -region right:$spine_range -pin_names [ports {axi_* noc_clk noc_rst_n}]
set_io_pin_constraint -region top:$pred_range -pin_names [ports {cand_* stat_*}]
set_io_pin_constraint -region bottom:$hub_range -pin_names [ports {core_rst_n scan_* test_mode}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $core_space
