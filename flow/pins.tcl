# pins on the spine edge, clock centred
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# scan ports at the foot of their chain's stripe
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] != "NULL"} {
  incr chains
}
set stripe [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_space + ($chain + 0.25) * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$core_space + ($chain + 0.75) * $stripe}]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
}

set signals {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name == "core_clk" || [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  lappend signals $name
}
set_io_pin_constraint -region bottom:* -pin_names $signals
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_space
