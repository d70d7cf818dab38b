set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(POWER_VIEWS)/rx_afe_typ.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

if { [info exists ::env(POWER_ODB)] } {
  read_db $::env(POWER_ODB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design rumba_rx
}

if { [info exists ::env(POWER_ACTIVITY)] } {
  # routed netlist
  read_spef $::env(POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
      dict set unannotated $name 1
    }
  }
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]

  # The clock network is complete only once timing has been updated.
  report_worst_slack -max -digits 3

  # activity by net
  # Every driver pin takes the toggle rate and high time of its net from the
  # gate-level simulation. A clock pin left without one would toggle twice a
  # period in OpenSTA, gated or not.
  set activity [dict create]
  set table [open $::env(POWER_ACTIVITY)]
  while { [gets $table line] >= 0 } {
    lassign $line net density duty
    dict set activity $net [list $density $duty]
  }
  close $table

  set outputs 0
  set annotated 0
  set clock_outputs 0
  set clock_annotated 0
  set driven 0
  set bare 0
  set missing {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 || $net eq "NULL" } {
      continue
    }
    # A pad's pin to its bond pad has no wire.
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match sg13g2_IOPad* $cell]
         && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      incr driven
      if { [dict exists $unannotated [get_full_name $pin]] } {
        incr bare
        puts "no parasitics: [get_full_name $pin]"
      }
    }
    set is_clock [expr { [llength [get_property $pin clocks]] > 0 }]
    incr outputs
    incr clock_outputs $is_clock
    set name [get_full_name $net]
    if { ![dict exists $activity $name] } {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated
    incr clock_annotated $is_clock
  }
  puts "Parasitics missing on $bare of $driven driven nets"
  puts "Activity from simulation on $annotated of $outputs output pins"
  puts "Activity from simulation on $clock_annotated of $clock_outputs clock network output pins"
  foreach pin [lrange $missing 0 9] {
    puts "no activity: $pin"
  }
} else {
  # clocks
  # clk_core reaches every branch through the root mux and the clock gates, so
  # clk_port needs no clock of its own here. The tree is not built yet, and the
  # ideal clocks get a transition typical of a buffered tree.
  create_clock -name clk_core -period 8.333 [get_pins u_afe/clk_out]
  create_clock -name clk_ref -period 33.333 [get_ports ref_clk]
  set_clock_groups -asynchronous -group clk_core -group clk_ref
  set_clock_transition 0.15 [all_clocks]

  # mode
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # activity
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  report_activity_annotation
}

# by group
report_power -digits 6

# by unit
# A flat netlist keeps each RTL instance as the prefix of its cell names. Cells
# that the flow added belong to the clock tree when every output carries a clock.
proc in_clock_network { inst } {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if { [llength $outputs] == 0 } {
    return 0
  }
  foreach pin $outputs {
    if { [llength [get_property $pin clocks]] == 0 } {
      return 0
    }
  }
  return 1
}

set scene [sta::cmd_scene]
array set units {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set cell [get_property $inst ref_name]
  if { [string match sg13g2_IOPad* $cell] } {
    set kind pad
  } elseif { [regexp {^sg13g2_(fill|decap|antenna|Filler|Corner)} $cell] } {
    set kind physical
  } elseif { [string match sg13g2_* $cell] } {
    set kind stdcell
  } else {
    set kind macro
  }
  set path [split [get_full_name $inst] /]
  set unit top
  if { [llength $path] > 1 } {
    set unit [lindex $path 0]
  } elseif { [info exists ::env(POWER_ACTIVITY)] } {
    set unit unnamed
    regexp {^(u_[^.]+)\.} [lindex $path 0] -> unit
    if { $unit eq "unnamed" && $kind eq "stdcell" && [in_clock_network $inst] } {
      set unit clock_tree
    }
  }
  set key "$kind,$unit"
  if { ![info exists units($key)] } {
    set units($key) {0 0.0 0.0 0.0 0.0}
  }
  lassign $units($key) count internal switching leakage total
  lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage cell_total
  set units($key) [list [expr { $count + 1 }] \
                     [expr { $internal + $cell_internal }] \
                     [expr { $switching + $cell_switching }] \
                     [expr { $leakage + $cell_leakage }] \
                     [expr { $total + $cell_total }]]
}

puts "Unit power (Watts)"
puts [format "%-8s %-12s %7s %13s %13s %13s %13s" kind unit cells internal switching leakage total]
foreach key [lsort [array names units]] {
  lassign [split $key ,] kind unit
  lassign $units($key) count internal switching leakage total
  puts [format "%-8s %-12s %7d %13.6e %13.6e %13.6e %13.6e" $kind $unit $count $internal $switching $leakage $total]
}
puts "End of unit power"
