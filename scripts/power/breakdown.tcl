set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(BREAKDOWN_VIEWS)/rx_afe_typ.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

read_db $::env(BREAKDOWN_ODB)
read_spef $::env(BREAKDOWN_SPEF)
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# the clock network is complete only once timing has been updated
report_worst_slack -max -digits 3

# activity by driver pin, as in the power check
set activity [dict create]
set table [open $::env(BREAKDOWN_ACTIVITY)]
while { [gets $table line] >= 0 } {
  lassign $line net density duty
  dict set activity $net [list $density $duty]
}
close $table

set outputs 0
set annotated 0
set clock_outputs 0
set clock_annotated 0
set data_pins {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 || $net eq "NULL" } {
    continue
  }
  set is_clock [expr { [llength [get_property $pin clocks]] > 0 }]
  incr outputs
  incr clock_outputs $is_clock
  set name [get_full_name $net]
  if { ![dict exists $activity $name] } {
    continue
  }
  lassign [dict get $activity $name] density duty
  set_power_activity -pins $pin -density $density -duty $duty
  incr annotated
  incr clock_annotated $is_clock
  if { !$is_clock } {
    lappend data_pins $pin $duty
  }
}
puts "Activity from simulation on $annotated of $outputs output pins"
puts "Activity from simulation on $clock_annotated of $clock_outputs clock network output pins"

set dump [open $::env(BREAKDOWN_DUMP) w]
puts $dump [join [list annotation $outputs $annotated $clock_outputs $clock_annotated] "\t"]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $dump [join [list die [expr { [$die xMin] / double($micron) }] [expr { [$die yMin] / double($micron) }] \
                    [expr { [$die xMax] / double($micron) }] [expr { [$die yMax] / double($micron) }]] "\t"]

# cells
set register_cells [all_registers -cells]
set registers [dict create]
foreach inst $register_cells {
  dict set registers [get_full_name $inst] 1
}
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set name [get_full_name $inst]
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
  set x -
  set y -
  if { $kind ne "physical" } {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x [format %.2f [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]]
    set y [format %.2f [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 0 || $net eq "NULL" } {
        set net -
      } else {
        set net [get_full_name $net]
      }
      set is_clock [expr { [llength [get_property $pin clocks]] > 0 }]
      lassign [get_property $pin activity] density duty
      puts $dump [join [list output [get_full_name $pin] $net $is_clock $density $duty] "\t"]
    }
  }
  set is_register [dict exists $registers $name]
  puts $dump [join [concat [list instance $name $cell $kind $is_register $x $y] \
                      [sta::instance_power $inst $scene]] "\t"]
}

# nets and their loads
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
foreach net [get_nets -hierarchical *] {
  if { [$net is_power] || [$net is_ground] } {
    continue
  }
  puts $dump [join [list net [get_full_name $net] [$net pin_capacitance $scene max] \
                      [$net wire_capacitance $scene max] [$net capacitance $scene max]] "\t"]
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    set port [$pin liberty_port]
    set capacitance 0.0
    if { $port ne "NULL" } {
      set capacitance [$port capacitance $scene max]
    }
    puts $dump [join [list pin $name [get_property $pin direction] $capacitance \
                        [dict exists $register_clock_pins $name]] "\t"]
  }
}

# registers with only the clock nets toggling
foreach {pin duty} $data_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $register_cells {
  puts $dump [join [concat [list clock_only [get_full_name $inst]] [sta::instance_power $inst $scene]] "\t"]
}

puts $dump end
close $dump
