suppress_message STA 1212
foreach lib $::env(LINKS_LIBS) {
  read_liberty $lib
}
read_db $::env(LINKS_ODB)
read_sdc $::env(LINKS_SDC)

# clocks
# Every clock is propagated, as at sign-off.
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF is read after the SDC, so that the reduced nets see the port loads.
read_spef $::env(LINKS_SPEF)

source [file join [file dirname [info script]] .. flow scan_util.tcl]
set block [ord::get_db_block]
set regions [register_regions]

# A link may pass repair or hold buffers on its way to the next scan input.
proc next_scan_input { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" || ($pin == "A1" && [regexp {^u_scan_mux\d$} [$inst getName]]) } {
        lappend found $iterm
      } elseif { [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# chain links
set scan_inputs [dict create]
foreach pin [get_pins */SCD] {
  dict set scan_inputs [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}
set links {}
foreach {index heads body} $::scan_chain_plan {
  set net [pad_core_net "scan_in\[$index\]"]
  set previous ""
  set runs [chain_region_runs $index]
  set step 0
  while { 1 } {
    set loads [next_scan_input $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 60 "chain $index: net [$net getName] reaches [llength $loads] scan inputs"
    }
    set inst [[lindex $loads 0] getInst]
    if { [[[lindex $loads 0] getMTerm] getName] == "A1" } {
      break
    }
    if { $previous ne "" } {
      set from [dict get $regions [$previous getName]]
      set to [dict get $regions [$inst getName]]
      set kind within
      if { $from ne $to } {
        set kind unplanned
        if { [lindex $runs [expr { $step + 1 }]] eq $to } {
          set kind change
          incr step
        }
      }
      lappend links [list $index [$previous getName] [$inst getName] "$from > $to" $kind]
    }
    set previous $inst
    set net [[$inst findITerm Q] getNet]
  }
}

# slack of each link at its scan input
set_cmd_units -time ns -capacitance fF
set rows {}
set untimed 0
foreach link $links {
  set pin [dict get $scan_inputs [lindex $link 2]]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if { ![string is double -strict $hold] || abs($hold) > 1e6 } {
    incr untimed
    continue
  }
  lappend rows [list $hold $setup {*}$link]
}
if { [llength $rows] == 0 } {
  utl::error FLW 61 "no chain link is timed"
}

proc describe { row } {
  lassign $row hold setup index from to regions kind
  if { [string is double -strict $setup] && abs($setup) < 1e6 } {
    set setup [format %.3f $setup]
  }
  format "chain %d, %s, hold %.4f ns, setup %s ns, from %s to %s (%s)" $index $kind $hold $setup $from $to $regions
}

set mode_corner "$::env(LINKS_MODE) $::env(LINKS_CORNER)"
set report [open $::env(LINKS_REPORT) w]
set summary "$mode_corner: [llength $links] chain links, [llength $rows] with a hold check, $untimed without"
puts $summary
puts $report "$summary\n"
set by_hold [lsort -real -index 0 $rows]
set changes {}
foreach row $by_hold {
  if { [lindex $row 6] ne "within" } {
    lappend changes $row
  }
}
set line "worst link $mode_corner: [describe [lindex $by_hold 0]]"
puts $line
puts $report $line
if { [llength $changes] > 0 } {
  set line "worst region change $mode_corner: [describe [lindex $changes 0]]"
  puts $line
  puts $report $line
}
puts $report "\nlinks between regions"
foreach row [lsort -integer -index 2 $changes] {
  puts $report "  [describe $row]"
}
puts $report "\nten worst links"
foreach row [lrange $by_hold 0 9] {
  puts $report "  [describe $row]"
}

# path of the worst link
set options {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4}
sta::parse_report_path_options chain_links options full 1
set worst [dict get $scan_inputs [lindex $by_hold 0 4]]
set end [lindex [find_timing_paths -path_delay min -to $worst -group_path_count 1] 0]
sta::redirect_string_begin
sta::report_path_end $end
puts $report "\n[sta::redirect_string_end]"
close $report
