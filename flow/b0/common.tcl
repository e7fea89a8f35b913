source [file dirname [file dirname [file normalize [info script]]]]/setup.tcl
source $flow/rounds.tcl
set b0 $::env(B0_BUILD_DIR)
file mkdir $b0/reports

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $flow/$design/place.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
set eco_log [open $b0/reports/eco.txt w]

# the router listens from here on, so every net whose pins change gets new guides
global_route -start_incremental
set touched [dict create]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "b0: no instance $name"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# spare cells are dont_touch, which odb enforces on reconnection, so the mark is lifted around
# the change and set again to keep later repair away from them
proc reconnect {iterm net} {
  global touched eco_log
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    dict set touched [$old getName] $old
  }
  set new_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_held
  $inst setDoNotTouch $held
  dict set touched [$net getName] $net
  puts $eco_log [format "%-40s %-4s %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old == "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# combinational cells in the fan-in of the given input pins, up to registers and ports
proc fanin_cone {iterms} {
  set cone [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net == "NULL" || [set source [driver $net]] == ""} {
      continue
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cone
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare kits by their tie cell
proc spare_members {} {
  set block [ord::get_db_block]
  set members {}
  for {set kit 0} {[set tie [$block findInst spare_${kit}_tie]] != "NULL"} {incr kit} {
    set low [[$tie findITerm L] getNet]
    foreach cell {nand2x1 nand2x1 nor2x1 nor2x1 invx1 invx1 aoi22x1 oai22x1 xor2x1 nand3x1 ao21x1 bufx2} \
        index {0 1 2 3 4 5 6 7 8 9 10 11} {
      lappend members [list $kit [$block findInst spare_${kit}_${cell}_$index] $low]
    }
    foreach index {0 1} {
      lappend members [list $kit [$block findInst spare_${kit}_flop_$index] $low]
    }
  }
  return $members
}

# an unused spare of the given cell nearest a point; a spare is unused while its output is open
# and the D pin of a spare flop still sits on the kit's tie net
set spares [spare_members]
set spares_taken [dict create]
proc take_spare {cell x y} {
  global spares spares_taken eco_log
  set best ""
  set nearest 1e30
  foreach entry $spares {
    lassign $entry kit inst low
    if {$inst == "NULL" || [dict exists $spares_taken [$inst getName]]
        || ![string match ${cell}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match SDFH* $cell]} {
      if {[[$inst findITerm D] getNet] != $low} {
        continue
      }
    } elseif {[output_net $inst] != "NULL"} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $inst
    }
  }
  if {$best == ""} {
    error "b0: no unused spare $cell left"
  }
  dict set spares_taken [$best getName] $best
  puts $eco_log [format "spare %s (%s), %.1f um from the logic it joins" [$best getName] $cell \
    [expr {$nearest / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

# a spare gate wired to the given input nets, driving a new net of the given name
proc spare_gate {cell x y output inputs} {
  set inst [take_spare $cell $x $y]
  dict for {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      reconnect $iterm $net
    }
  }
  return $net
}

# registers by their name without escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [$inst getName]] $inst
  }
}

proc registers {expression} {
  global registers
  set found {}
  dict for {name inst} $registers {
    if {[regexp $expression $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc register {name} {
  set found [registers "^[string map {. \\. [ \\[ ] \\]} $name](\\$.*)?$"]
  if {[llength $found] != 1} {
    error "b0: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc nearest_tie_net {x y} {
  set block [ord::get_db_block]
  set best NULL
  set nearest 1e30
  for {set kit 0} {[set tie [$block findInst spare_${kit}_tie]] != "NULL"} {incr kit} {
    lassign [center $tie] tie_x tie_y
    set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [[$tie findITerm L] getNet]
    }
  }
  return $best
}

# a copy of a net from the nearest kit with a free buffer or a free pair of inverters, so that a
# long new branch does not load a timed path of A0
proc repeater {net x y name} {
  global spares spares_taken
  set block [ord::get_db_block]
  set kits [dict create]
  foreach entry $spares {
    lassign $entry kit inst low
    if {$inst == "NULL" || [dict exists $spares_taken [$inst getName]] || [output_net $inst] != "NULL"} {
      continue
    }
    set cell [lindex [split [[$inst getMaster] getName] _] 0]
    if {$cell in {BUFx2 INVx1}} {
      dict lappend kits $kit $cell
    }
  }
  set best ""
  set nearest 1e30
  dict for {kit cells} $kits {
    if {"BUFx2" ni $cells && [llength [lsearch -all $cells INVx1]] < 2} {
      continue
    }
    lassign [center [$block findInst spare_${kit}_tie]] kit_x kit_y
    set distance [expr {hypot($kit_x - $x, $kit_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $kit
    }
  }
  if {$best == ""} {
    error "b0: no kit with a free buffer or inverter pair"
  }
  lassign [center [$block findInst spare_${best}_tie]] kit_x kit_y
  if {"BUFx2" in [dict get $kits $best]} {
    return [spare_gate BUFx2 $kit_x $kit_y $name [list A $net]]
  }
  set middle [spare_gate INVx1 $kit_x $kit_y ${name}_inverted [list A $net]]
  return [spare_gate INVx1 $kit_x $kit_y $name [list A $middle]]
}
