set project [file dirname [file dirname [file normalize [info script]]]]
set corners {slow fast}
foreach path [list $::env(HOLD_INPUT) $::env(HOLD_PLATFORM_DIR)/setRC.tcl] {
  if {![file exists $path]} {
    error "hold: $path not found"
  }
}
set_thread_count $::env(NUM_CORES)

# libraries and database
foreach corner $corners {
  if {[llength $::env(HOLD_LIBS_$corner)] == 0} {
    error "hold: no Liberty files for the $corner corner"
  }
  foreach lib $::env(HOLD_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_INPUT)

# modes and scenes
# Each corner gets a mode of its own, as in the ECO stage, so that clk_port
# takes its own corner's latency. The column pins are left to the ECO stage:
# on the placed database the forwarded clocks get no source latency, and those
# pins keep some 3.7 ns of hold by design.
set ::clock_tree_built 1
cd $project
foreach corner $corners {
  foreach {mode sdc} {func132 func132.sdc shift shift.sdc} {
    set_mode ${mode}_$corner
    source $project/constraints/$sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    set_false_path -hold -to [get_ports {col*_data* col_load}]
  }
}
set scenes {}
foreach corner $corners {
  foreach mode {func132 shift} {
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env(HOLD_LIBS_$corner)
    lappend scenes ${mode}_$corner
  }
}
foreach scene $scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  source $::env(HOLD_PLATFORM_DIR)/setRC.tcl
}
sta::set_recovery_removal_checks_enabled 1
estimate_parasitics -placement

proc report_hold {title} {
  foreach scene $::scenes {
    set ends [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "hold: %-22s %-13s setup %7.3f ns  hold %7.3f ns (%d endpoints)" $title $scene \
      [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}] $ends]
  }
}
report_hold "after the tree"

# repair
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_hold "after hold repair"

write_db $::env(HOLD_OUTPUT)
