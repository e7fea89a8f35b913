source [file dirname [info script]]/common.tcl

# protected reference from the fine-pass register: the loads of the PROTECT pin registers inside
# u_protect's fan-in move to the fine-pass registers, whose output polarity is the same. The
# fine-pass registers also drive the fine_* ports with little slack to spare, so the new branch
# starts at a spare repeater beside each register.
set protect_registers [registers {^u_protect\.}]
set protect_cone [fanin_cone [lmap inst $protect_registers {$inst findITerm D}]]
set moved 0
foreach {from to} {cfg_prot_valid_q u_sequencer.fine_valid cfg_prot_ref_q[0] u_sequencer.fine_ref[0]
    cfg_prot_ref_q[1] u_sequencer.fine_ref[1] cfg_prot_ref_q[2] u_sequencer.fine_ref[2]} {
  set old [output_net [register $from]]
  set source [register $to]
  set new [repeater [output_net $source] {*}[center $source] b0_protect_[regsub -all {\W+} $to _]]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $protect_cone [$inst getName]]} {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        error "b0: buffer [$inst getName] between $from and u_protect, which may also carry the scan chain"
      }
      reconnect $iterm $new
      incr moved
    }
  }
}
puts $eco_log "protect: $moved loads moved to the fine-pass register"

# evict margin of 2: the A0 limit cone computes weight - 1 and weight != 0 from the delayed
# weight register; fed with weight[7:1] and a low top bit, it gives limit[7:1] and limit_valid
set limit_registers [registers {^u_alloc\.limit(_valid|\[\d\])}]
set limit_cone [fanin_cone [lmap inst $limit_registers {$inst findITerm D}]]
set limit_d [dict create]
foreach inst $limit_registers {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_alloc\.limit\[(\d)\]} $name -> bit]} {
    dict set limit_d $bit [[$inst findITerm D] getNet]
    set limit_flop($bit) $inst
  }
}

# weight bits: the registers that the cone and the limit registers read, in index order
set cone_inputs [dict values $limit_d]
dict for {name inst} $limit_cone {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cone_inputs [$iterm getNet]
    }
  }
}
set weight_registers [dict create]
foreach net $cone_inputs {
  if {[set source [driver $net]] != "" && [[[$source getInst] getMaster] isSequential]} {
    set inst [$source getInst]
    regexp {\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    dict set weight_registers $index $inst
  }
}
if {[dict size $weight_registers] != 8} {
  error "b0: the limit cone reads [dict size $weight_registers] registers, not 8"
}

# each weight bit at both polarities: the register's output, and an inverter that it drives
set bit 0
foreach index [lsort -integer [dict keys $weight_registers]] {
  set inverted [output_net [dict get $weight_registers $index]]
  set weight_net($bit,inverted) $inverted
  set weight_class([$inverted getName]) [list $bit inverted]
  foreach iterm [$inverted getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set weight_net($bit,true) [output_net $inst]
      set weight_class([[output_net $inst] getName]) [list $bit true]
    }
  }
  incr bit
}
foreach bit {1 2 3 4 5 6 7} {
  if {![info exists weight_net($bit,true)]} {
    error "b0: no inverter on weight bit $bit"
  }
}

# the cone's gates read weight bit k + 1 where they read bit k; pins on bit 7 wait until the
# gates that stay live are known
set top_pins {}
dict for {name inst} $limit_cone {
  if {[info exists weight_class([[output_net $inst] getName])]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![info exists weight_class([[$iterm getNet] getName])]} {
      continue
    }
    lassign $weight_class([[$iterm getNet] getName]) bit polarity
    if {$bit == 7} {
      lappend top_pins [list $iterm $polarity]
    } else {
      reconnect $iterm $weight_net([expr {$bit + 1}],$polarity)
    }
  }
}

# limit[0] takes weight[0], and limit[k] takes what limit[k - 1] took, one bit up
reconnect [$limit_flop(0) findITerm D] $weight_net(0,true)
foreach bit {1 2 3 4 5 6 7} {
  set net [dict get $limit_d [expr {$bit - 1}]]
  if {[info exists weight_class([$net getName])]} {
    lassign $weight_class([$net getName]) source polarity
    set net $weight_net([expr {$source + 1}],$polarity)
  }
  reconnect [$limit_flop($bit) findITerm D] $net
}

# the top input is low; gates that now feed no limit register keep their pins
set live_cone [fanin_cone [lmap inst $limit_registers {$inst findITerm D}]]
foreach entry $top_pins {
  lassign $entry iterm polarity
  set inst [$iterm getInst]
  if {![dict exists $live_cone [$inst getName]]} {
    continue
  }
  if {$polarity != "true"} {
    error "b0: [$inst getName] needs weight bit 8 high"
  }
  reconnect $iterm [nearest_tie_net {*}[center $inst]]
}
set dead [expr {[dict size $limit_cone] - [dict size $live_cone]}]
puts $eco_log "limit: [dict size $limit_cone] cells in the A0 cone, $dead left without load"

# no register of the patched RTL lives in a spare flop here
close [open $b0/spare_registers.txt w]

set changed_registers [concat $protect_registers $limit_registers]
source $flow/b0/finish.tcl
