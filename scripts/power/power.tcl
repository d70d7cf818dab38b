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
      # A tie net never switches, so parasitics that extraction left
      # incomplete on it change no figure. It is listed and not counted.
      if { [dict exists $unannotated [get_full_name $pin]] } {
        if { [regexp {^sg13g2_tie(hi|lo)$} $cell] } {
          puts "no parasitics on a tie net: [get_full_name $pin]"
        } else {
          incr bare
          puts "no parasitics: [get_full_name $pin]"
        }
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
  # ideal clocks get a transition typical of a buffered tree. clk_out has four
  # rising edges a reference period.
  set ref_period $::env(POWER_REF_PERIOD)
  create_clock -name clk_core -period [expr { $ref_period / 4.0 }] [get_pins u_afe/clk_out]
  create_clock -name clk_ref -period $ref_period [get_ports ref_clk]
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

# clock domains
# Every branch gate leads a clock domain of its own, though the constraints give
# most of them clk_core. Each domain is traced from its root through the clock
# network cells to the register clock pins, and a register whose output carries
# a clock, such as a forwarded column clock, passes its domain on.
if { [info exists ::env(POWER_CELLS)] } {
  set register_clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }

  set domain_of [dict create]
  set clock_pin_domain [dict create]
  set roots {}
  foreach {gate domain} {lane1 clk_lane1 lane2 clk_lane2 lane3 clk_lane3 pix clk_pix wr clk_wr
                         col0 clk_colw0 col1 clk_colw1 col2 clk_colw2 col3 clk_colw3 port clk_port} {
    set icg u_clk_rst.u_gate_$gate.u_icg
    dict set domain_of $icg $domain
    lappend roots [get_nets -of_objects [get_pins $icg/GCLK]] $domain
  }
  lappend roots [get_nets -of_objects [get_pins u_afe/clk_out]] clk_core [get_nets ref_clk] clk_ref

  foreach {root domain} $roots {
    set queue [list $root]
    while { [llength $queue] > 0 } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction != output"] {
        # top-level ports come back as pins of no cell
        if { [catch { get_cells -of_objects $pin } inst] } {
          continue
        }
        set name [get_full_name $inst]
        if { [dict exists $domain_of $name] } {
          continue
        }
        if { ![string match sg13g2_* [get_property $inst ref_name]] } {
          dict set clock_pin_domain [get_full_name $pin] $domain
          continue
        }
        if { [dict exists $register_clock_pins [get_full_name $pin]] } {
          set carries 0
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if { [llength [get_property $output clocks]] > 0 } {
              set carries 1
            }
          }
          if { !$carries } {
            dict set domain_of $name $domain
            continue
          }
        } elseif { ![in_clock_network $inst] } {
          dict set clock_pin_domain [get_full_name $pin] $domain
          continue
        }
        dict set domain_of $name $domain
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if { [llength $next] > 0 && $next ne "NULL" } {
            lappend queue $next
          }
        }
      }
    }
  }
  set cells_file [open $::env(POWER_CELLS) w]
  dict for {pin domain} $clock_pin_domain {
    puts $cells_file "clock_pin\t$pin\t$domain"
  }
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

  # cells by domain
  if { [info exists cells_file] && ($kind eq "stdcell" || $kind eq "macro") } {
    set name [get_full_name $inst]
    set loads {}
    if { [dict exists $domain_of $name] } {
      set domain [dict get $domain_of $name]
      set role [expr { [in_clock_network $inst] ? "clock" : "register" }]
    } elseif { $kind eq "macro" } {
      set domain -
      set role macro
    } else {
      set domain -
      set role logic
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if { [llength $net] == 0 || $net eq "NULL" } {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
          lappend loads [get_full_name $load]
        }
      }
    }
    puts $cells_file [join [list cell $name $kind $unit $cell $role $domain $cell_total [join $loads]] "\t"]
    set lib_cell [get_lib_cells -quiet */$cell]
    if { $kind eq "macro" && [llength $lib_cell] > 0 && ![info exists library_file($cell)] } {
      set library_file($cell) [get_property [get_property [lindex $lib_cell 0] library] filename]
      puts $cells_file "liberty\t$cell\t$library_file($cell)"
    }
  }
}

if { [info exists cells_file] } {
  close $cells_file
}

puts "Unit power (Watts)"
puts [format "%-8s %-12s %7s %13s %13s %13s %13s" kind unit cells internal switching leakage total]
foreach key [lsort [array names units]] {
  lassign [split $key ,] kind unit
  lassign $units($key) count internal switching leakage total
  puts [format "%-8s %-12s %7d %13.6e %13.6e %13.6e %13.6e" $kind $unit $count $internal $switching $leakage $total]
}
puts "End of unit power"
