if { [info commands suppress_message] != "" } {
  suppress_message STA 1212
}
foreach lib $::env(CLEAR_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(CLEAR_ODB)] } {
  read_db $::env(CLEAR_ODB)
} else {
  read_verilog $::env(CLEAR_NETLIST)
  link_design $::env(CLEAR_TOP)
}
read_sdc $::env(CLEAR_SDC)

# clocks and checks as at sign-off
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if { [info exists ::env(CLEAR_SPEF)] } {
  read_spef $::env(CLEAR_SPEF)
}

# the design's reset assertion: clear arcs enabled, exemptions and cut paths
source $::env(CLEAR_ASSERTION)

# a path made too long on purpose, to see the check fail
if { [info exists ::env(CLEAR_EXTRA)] && $::env(CLEAR_EXTRA) != "" } {
  source $::env(CLEAR_EXTRA)
}

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

set clear_pins [clear_arcs_pins]
set clear_names [dict create]
set active 0
foreach pin $clear_pins {
  dict set clear_names [get_full_name $pin] 1
  if { [sta::pin_sim_logic_value $pin] == "X" } {
    incr active
  }
}

# A path counts when it passes a clear or preset pin before its end. Paths that
# end on one are the recovery and removal checks, which sign-off times.
proc through_clear { end } {
  foreach pin [lrange [[$end path] pins] 1 end] {
    set name [get_full_name $pin]
    if { [dict exists $::clear_names $name] } {
      return $name
    }
  }
  return ""
}

set mode $::env(CLEAR_MODE)
set corner $::env(CLEAR_CORNER)
set report [open $::env(CLEAR_REPORT) w]
puts $report "paths through clear and preset pins, mode $mode, corner $corner"
if { [info exists ::env(CLEAR_SPEF)] } {
  puts $report "parasitics [file tail $::env(CLEAR_SPEF)]"
}
puts $report "\n[llength $clear_pins] clear and preset pins, $active of them not held constant in this mode"
puts $report "registers cut, passing no assertion on:"
dict for {cell reason} $::clear_arcs::cut {
  puts $report "  $cell ($reason)"
}
puts $report "\nreset sources, with the registers that each clears, the enable pins of clock gates that"
puts $report "clock only those, and the forwarded clocks that it stops; paths from a source to these are not timed"
foreach row $clear_summary {
  lassign $row name count gates clocks
  if { $count > 0 } {
    puts $report [format "  %-50s %6d %4d  %s" $name $count $gates $clocks]
  }
}

set failed 0
set rows {}
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -through $clear_pins -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set timed 0
  set recovery 0
  set starts [dict create]
  set misses {}
  set worst ""
  foreach end $ends {
    set through [through_clear $end]
    if { $through == "" } {
      incr recovery
      continue
    }
    incr timed
    set slack [$end slack]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set endpoint [get_full_name [$end pin]]
    if { ![dict exists $starts $start_name] } {
      dict set starts $start_name [list 0 $slack $endpoint $through]
    }
    dict set starts $start_name [lreplace [dict get $starts $start_name] 0 0 \
      [expr { [lindex [dict get $starts $start_name] 0] + 1 }]]
    if { $slack < 0 } {
      incr failed
      lappend misses [format "  %10s  %-46s %-46s %s" [ns $slack] $start_name $endpoint $through]
    }
    if { $worst == "" } {
      set worst [list $slack $start [$end pin]]
    }
  }

  puts $report "\n$check: $timed endpoints timed through a clear or preset pin ($recovery recovery or removal ends left to sign-off)"
  # With every clear pin held by case analysis there is no assertion to time.
  if { $timed == 0 && $active == 0 } {
    puts $report "every clear and preset pin is held constant in this mode"
    lappend rows [list $check "held" "" ""]
    continue
  }
  if { $timed == 0 } {
    lappend rows [list $check "no path" "" ""]
    incr failed
    continue
  }
  puts $report [format "  %-46s %7s %10s  %s" "start" "ends" "worst (ns)" "endpoint, through"]
  dict for {start_name figures} $starts {
    lassign $figures count slack endpoint through
    puts $report [format "  %-46s %7d %10s  %s, %s" $start_name $count [ns $slack] $endpoint $through]
  }
  if { [llength $misses] > 0 } {
    puts $report "\n$check misses"
    foreach line [lrange $misses 0 99] {
      puts $report $line
    }
    if { [llength $misses] > 100 } {
      puts $report "  and [expr { [llength $misses] - 100 }] more"
    }
  }

  # A path end is gone after the next search, so the worst is found again.
  lassign $worst slack start endpoint
  set end [lindex [find_timing_paths -from $start -through $clear_pins -to $endpoint -path_delay $delay] 0]
  puts $report "\nworst $check path"
  sta::redirect_string_begin
  sta::report_path_end $end
  puts $report [sta::redirect_string_end]
  lappend rows [list $check [ns $slack] [get_full_name $start] [get_full_name $endpoint]]
}
close $report

puts "paths through clear and preset pins in mode $mode at $corner"
set format "%-6s %10s  %-44s %s"
puts [format $format check "slack (ns)" start endpoint]
foreach row $rows {
  puts [format $format {*}$row]
}
puts "paths in $::env(CLEAR_REPORT)"
if { $failed > 0 } {
  puts "clear_paths: FAIL, $failed endpoints with negative slack or checks without a path in $mode at $corner"
  exit 1
}
puts "clear_paths: PASS in $mode at $corner"
