set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set flow [file dirname [file normalize [info script]]]

# hold is repaired at the slow and fast corners together
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners ss ff
  foreach library $::env(LIB_FILES) {
    read_liberty -corner ss $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# slack of one corner in ps
proc corner_slack {corner side} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

proc corner_tns {corner side} {
  expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}
}
