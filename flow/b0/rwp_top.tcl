source [file dirname [info script]]/common.tcl

# synchronized core reset at a point: nets an even number of inversions after the bypass cell
proc reset_net {x y} {
  set nets [list [list [output_net [find_inst u_core_reset.u_bypass]] 0]]
  set best ""
  set nearest 1e30
  while {[llength $nets] > 0} {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    if {$inversions % 2 == 0} {
      lassign [center [[driver $net] getInst]] driver_x driver_y
      set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $cell -> kind]} {
        lappend nets [list [output_net [$iterm getInst]] [expr {$inversions + ($kind == "INV")}]]
      }
    }
  }
  return $best
}

proc inverted_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm == "NULL"} {
    error "b0: [$inst getName] has no inverted output"
  }
  return [$iterm getNet]
}

# the queue's count registers, whose outputs are inverted
set queue_x 0
set queue_y 0
foreach bit {0 1 2 3 4} {
  set inst [register u_fill.u_queue.count\[$bit\]]
  set count_low($bit) [inverted_output $inst]
  lassign [center $inst] x y
  set queue_x [expr {$queue_x + $x / 5}]
  set queue_y [expr {$queue_y + $y / 5}]
}
set count_high(0) ""
foreach iterm [$count_low(0) getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set count_high(0) [output_net [$iterm getInst]]
  }
}
if {$count_high(0) == ""} {
  set count_high(0) [spare_gate INVx1 $queue_x $queue_y b0_count_0 [list A $count_low(0)]]
}
set queue_reset [reset_net $queue_x $queue_y]

# spare flops beside the queue: the full flag and the stall count
set full_flop [take_spare SDFHx1 $queue_x $queue_y]
set full_low [inverted_output $full_flop]
foreach bit {0 1 2 3} {
  set stall_flop($bit) [take_spare SDFHx1 $queue_x $queue_y]
  set stall_low($bit) [inverted_output $stall_flop($bit)]
}

# full flag: count == 16, cleared in reset
set at [list $queue_x $queue_y]
set middle_set [spare_gate NAND3x1 {*}$at b0_count_middle_set [list A $count_low(3) B $count_low(2) C $count_low(1)]]
set upper_zero [spare_gate NOR2x1 {*}$at b0_count_low_zero [list A $middle_set B $count_high(0)]]
set not_full [spare_gate NAND2x1 {*}$at b0_full_clear [list A $upper_zero B $queue_reset]]
set full_next [spare_gate NOR2x1 {*}$at b0_full_next [list A $count_low(4) B $not_full]]
reconnect [$full_flop findITerm D] $full_next

# stall count: cleared without the full flag, counts up and stops at 15
set low_pair [spare_gate NOR2x1 {*}$at b0_stall_low_pair [list A $stall_low(0) B $stall_low(1)]]
set high_pair [spare_gate NOR2x1 {*}$at b0_stall_high_pair [list A $stall_low(2) B $stall_low(3)]]
set not_top [spare_gate NAND2x1 {*}$at b0_stall_not_top [list A $low_pair B $high_pair]]
set fill_stall_gate [spare_gate NOR2x1 {*}$at b0_fill_stall_gate [list A $full_low B $not_top]]

# a NOR2x1 pulls up too slowly for the branch to the status register: a spare buffer drives the net
set fill_stall [repeater $fill_stall_gate {*}[center [[driver $fill_stall_gate] getInst]] b0_fill_stall]
set full_high [spare_gate INVx1 {*}$at b0_full [list A $full_low]]
set next(0) [spare_gate AO21x1 {*}$at b0_stall_next_0 [list A1 $full_high A2 $stall_low(0) B $fill_stall]]
set carry(1) [spare_gate XOR2x1 {*}$at b0_stall_sum_1 [list A $stall_low(0) B $stall_low(1)]]
set next(1) [spare_gate AO21x1 {*}$at b0_stall_next_1 [list A1 $full_high A2 $carry(1) B $fill_stall]]
set carry(2) [spare_gate XOR2x1 {*}$at b0_stall_sum_2_low [list A $stall_low(2) B $low_pair]]
set next(2) [spare_gate AOI22x1 {*}$at b0_stall_next_2 [list A1 $carry(2) A2 $not_top B1 $full_low B2 $full_low]]
set stall_high(2) [spare_gate INVx1 {*}$at b0_stall_2 [list A $stall_low(2)]]
set below_three [spare_gate NAND2x1 {*}$at b0_stall_not_low_three [list A $low_pair B $stall_high(2)]]
set next(3) [spare_gate AOI22x1 {*}$at b0_stall_next_3 [list A1 $stall_low(3) A2 $below_three B1 $full_low B2 $full_low]]
foreach bit {0 1 2 3} {
  reconnect [$stall_flop($bit) findITerm D] $next($bit)
}

# STATUS bit 2 sets on the stall, joined to the A0 next state of the sticky bit beside it
set sticky [register u_config.sticky\[2\]]
set sticky_d [[$sticky findITerm D] getNet]
set sticky_next [spare_gate AO21x1 {*}[center $sticky] b0_sticky_2_next \
  [list A1 $fill_stall A2 [reset_net {*}[center $sticky]] B $sticky_d]]
reconnect [$sticky findITerm D] $sticky_next

# the registers of the patched RTL that the spare flops now hold
set file [open $b0/spare_registers.txt w]
puts $file "[$full_flop getName] u_fill.queue_full"
foreach bit {0 1 2 3} {
  puts $file "[$stall_flop($bit) getName] u_config.stall_count\[$bit\]"
}
close $file

set changed_registers [list $full_flop {*}[lmap bit {0 1 2 3} {set stall_flop($bit)}] $sticky]
source $flow/b0/finish.tcl
