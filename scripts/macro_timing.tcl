set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set stage $::env(MACRO_STAGE)

foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(MACRO_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(MACRO_SDC)
sta::set_analysis_type_cmd on_chip_variation

# Clocks are propagated once the tree's buffers are in the database, and stay
# ideal before. The forwarded clocks on the column ports play no part in the
# macro paths.
set tree [expr { [llength [get_cells -quiet clkbuf_*]] > 0 }]
if { !$tree && ![string match {[123]_*} $stage] } {
  puts "macro_timing: FAIL, no clock tree buffers in $stage"
  exit 1
}
if { $tree } {
  foreach clock [all_clocks] {
    set port [get_ports -quiet [get_full_name [get_property $clock sources]]]
    if { !([get_property $clock is_generated] && [llength $port] > 0) } {
      set_propagated_clock $clock
    }
  }
}

# Placement estimates give a clock net wires only once its clock is propagated.
if { [info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) != "" } {
  read_spef $::env(MACRO_SPEF)
} else {
  estimate_parasitics -placement
}

# pin groups
set groups {}
foreach lane {0 1 2 3} {
  set pins {}
  for { set bit [expr { 18 * $lane }] } { $bit < 18 * $lane + 18 } { incr bit } {
    lappend pins "u_afe/sample\[$bit\]"
  }
  lappend groups "sample lane $lane" through $pins
}
foreach {name width} {lane_en 4 trim 12} {
  set pins {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend pins "u_afe/$name\[$bit\]"
  }
  lappend groups $name to $pins
}

proc tied { pin } {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if { [llength $net] == 0 } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if { [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 1
    }
  }
  return 0
}

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

# The sample arc is read off the reported path, as the time at the pin less
# that at clk_out, so the table shows the derated Liberty figure of that path.
proc arc_delay { text pin } {
  set times {}
  foreach name [list u_afe/clk_out $pin] {
    set pattern "(\\S+) \[v^\] [string map {\[ \\\[ \] \\\]} $name] "
    if { ![regexp $pattern $text -> time] } {
      error "no $name in the path through $pin"
    }
    lappend times $time
  }
  return [format %.3f [expr { [lindex $times 1] - [lindex $times 0] }]]
}

set report [open $::env(MACRO_REPORT) w]
puts $report "macro interface, mode $mode ([file tail $::env(MACRO_SDC)]), corner $corner, stage $stage, [file tail $::env(MACRO_ODB)]"
if { [info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) != "" } {
  puts $report "parasitics [file tail $::env(MACRO_SPEF)]"
} else {
  puts $report "parasitics estimated from placement"
}
set rows {}
set failed 0
foreach {name direction pins} $groups {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set missing {}
    set constant {}
    foreach pin $pins {
      set ends [find_timing_paths -$direction [get_pins $pin] -path_delay $delay]
      if { [llength $ends] == 0 && [tied $pin] } {
        lappend constant $pin
        continue
      }
      if { [llength $ends] == 0 } {
        lappend missing $pin
        continue
      }
      # A path end is gone after the next search, so only its figures are kept.
      set end [lindex $ends 0]
      if { $worst == "" || [$end slack] < [lindex $worst 0] } {
        set worst [list [$end slack] $pin [$end margin]]
      }
    }

    if { [llength $constant] > 0 } {
      puts $report "\n$name $check: tied off, no path at [join $constant {, }]"
    }
    if { [llength $missing] > 0 || $worst == "" } {
      lappend rows [list $name $corner $check "no path" "[llength $missing] of [llength $pins] pins" ""]
      puts $report "\n$name $check: no constrained path at [join $missing {, }]"
      incr failed
      continue
    }
    lassign $worst slack pin margin
    if { $slack < 0 } {
      incr failed
    }
    sta::redirect_string_begin
    report_checks -$direction [get_pins $pin] -path_delay $delay -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3
    set text [sta::redirect_string_end]
    puts $report "\n$name $check, worst at $pin\n$text"
    if { $direction == "through" } {
      set figure "[arc_delay $text $pin] clk_out arc"
    } else {
      set figure "[ns $margin] $check time"
    }
    lappend rows [list $name $corner $check [ns $slack] $pin $figure]
  }
}
close $report

puts "macro interface in mode $mode at $corner"
set format "%-14s %-6s %-6s %12s  %-22s %s"
puts [format $format "pin group" corner check "slack (ns)" "worst pin" "macro figure (ns)"]
foreach row $rows {
  puts [format $format {*}$row]
}
if { $tree } {
  puts "clocks propagated at $stage"
} else {
  puts "clocks ideal at $stage: the slacks become final only after the clock tree"
}
puts "paths in $::env(MACRO_REPORT)"
if { $failed > 0 } {
  puts "macro_timing: FAIL, $failed checks with negative slack or without a path in $mode at $corner"
  exit 1
}
puts "macro_timing: PASS in $mode at $corner"
