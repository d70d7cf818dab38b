set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
puts "clock tree in mode $mode at $corner: $::env(CLOCK_ODB) with [file tail $::env(CLOCK_SPEF)]"
set insertion_max $::env(CLOCK_INSERTION_MAX)
set fanout_max $::env(CLOCK_FANOUT_MAX)
set failures {}

# The limits of the design review can be tightened here, not relaxed.
if { $insertion_max > 3.0 || $fanout_max > 8 } {
  error "clock_tree: limits above 3 ns insertion or a fanout of 8"
}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)

# A tree that is not yet routed is judged on placement estimates with
# CLOCK_SPEF=placement, a working figure for comparing trees.
set estimated [expr { $::env(CLOCK_SPEF) eq "placement" }]
if { $estimated } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
} else {
  read_spef $::env(CLOCK_SPEF)
}
read_sdc $::env(CLOCK_SDC)

# Placement estimates leave an ideal clock's nets without wires, so the clocks
# are propagated first.
set_propagated_clock [all_clocks]
if { $estimated } {
  estimate_parasitics -placement
}
set root [get_pins u_afe/clk_out]

# The clock network is complete only once timing has been updated.
report_worst_slack -max -digits 3

# parasitics
# A SPEF from another database leaves the tree's nets without wires, which
# would make the tree look fast.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set unannotated_drivers {}
foreach line [split $unannotated "\n"] {
  if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    lappend unannotated_drivers $name
  }
}

# sinks by clock and kind
# The active edge is the rise at every sink pin. Its insertion is the late
# arrival less the time of the source edge that launched it, so a sink behind
# an inverter counts from the falling edge, and a generated clock counts from
# its master's source.
set kinds {flops {clock gates} SRAMs}
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set sinks {}
# Unused spare flops have their clock pin tied off and are no sinks of the tree.
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set net [get_nets -quiet -of_objects $pin]
  if { [get_full_name $pin] in $sources
       || ([string match spare_* [get_full_name $pin]] && ($net eq "" || [string match spare_*_tie* [get_full_name $net]])) } {
    continue
  } elseif { [string match RM_IHPSG13_* $cell] } {
    lappend sinks $pin SRAMs
  } elseif { [string match sg13g2_* $cell] } {
    lappend sinks $pin flops
  } else {
    lappend failures "clock pin [get_full_name $pin] of a $cell is neither a flop nor an SRAM"
  }
}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  lappend sinks [get_pins -of_objects $gate -filter "name == CLK"] {clock gates}
}

# macro interface
# The registers that capture the receiver's sample bus or drive its trim and
# lane enables are also counted on their own, because their budget across the
# macro pins rests on the insertion limit.
set interface {}
foreach pin [get_pins -of_objects [get_cells u_afe]] {
  if { [get_full_name $pin] eq [get_full_name $root] } {
    continue
  }
  if { [get_property $pin direction] eq "output" } {
    set registers [get_fanout -from $pin -endpoints_only -flat]
  } else {
    set registers [get_fanin -to $pin -startpoints_only -flat]
  }
  foreach register $registers {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $register] -filter "name == CLK"] {
      dict set interface [get_full_name $clock_pin] 1
    }
  }
}
puts "macro interface registers: [dict size $interface]"
if { [dict size $interface] == 0 } {
  lappend failures "no register found at the receiver macro's pins"
}

array set insertion {}
foreach {pin kind} $sinks {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    lappend failures "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" } {
    lappend failures "[get_full_name $pin] has no clock arrival"
    continue
  }
  set clock [get_full_name $clocks]
  set edge [[$path start_path] edge]
  set edge_time [lindex [sta::Clock_waveform $clocks] [expr { $edge eq "v" }]]
  set value [list [expr { ([$path arrival] - $edge_time) * 1e9 }] [get_full_name $pin]]
  lappend insertion($clock,$kind) $value
  lappend insertion($clock,all) $value
  if { [dict exists $interface [get_full_name $pin]] } {
    lappend insertion($clock,[list macro interface]) $value
  }
}

proc summary { values } {
  set sorted [lsort -real -index 0 $values]
  set total 0.0
  foreach value $sorted {
    set total [expr { $total + [lindex $value 0] }]
  }
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  return [list [llength $sorted] $low [expr { $total / [llength $sorted] }] $high [expr { $high - $low }] \
            [lindex $sorted end 1]]
}

puts ""
puts "insertion (ns), late arrival at the sink's clock pin from its clock's source edge"
puts [format "%-9s %-12s %6s %7s %7s %7s %7s  %s" clock sinks count min mean max skew "latest sink"]
set names {}
foreach clock [all_clocks] {
  lappend names [get_full_name $clock]
}
foreach clock [lsort $names] {
  if { ![info exists insertion($clock,all)] } {
    continue
  }

  # the limit holds for every clock from the macro's clock output
  set source [get_property [get_clocks $clock] sources]
  set from_root 0
  foreach pin [concat $source [get_fanin -to $source -flat]] {
    if { [get_full_name $pin] eq [get_full_name $root] } {
      set from_root 1
    }
  }

  foreach kind [concat $kinds {{macro interface}} all] {
    if { ![info exists insertion($clock,$kind)] } {
      continue
    }
    set values $insertion($clock,$kind)
    lassign [summary $values] count low mean high skew latest
    puts [format "%-9s %-12s %6d %7.3f %7.3f %7.3f %7.3f  %s" $clock $kind $count $low $mean $high $skew $latest]
    if { $corner eq "slow" && $from_root && $kind in {flops SRAMs {macro interface}} } {
      set late 0
      foreach value $values {
        if { [lindex $value 0] > $insertion_max } {
          incr late
        }
      }
      if { $late > 0 } {
        lappend failures [format "%s %s: %d of %d sinks above %.3f ns insertion (max %.3f ns at %s)" \
                            $clock $kind $late $count $insertion_max $high $latest]
      }
    }
  }
  if { $from_root } {
    puts [format "%-9s %-12s from %s" $clock source [get_full_name $root]]
  } else {
    puts [format "%-9s %-12s from %s, outside the limit" $clock source [get_full_name $source]]
  }
}
if { [array size insertion] == 0 } {
  lappend failures "no clock sink has an arrival"
}

# clock nets
# Clock ports reach only their pad, so the nets are taken from cell outputs.
set nets 0
set widest 0
set widest_net ""
set unannotated_clock 0
set diodes 0
set wide {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if { [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 0 || $net eq "NULL" } {
    continue
  }
  if { [lsearch -exact $unannotated_drivers [get_full_name $pin]] >= 0 } {
    incr unannotated_clock
  }
  # Antenna diodes that the router added are not loads of the tree.
  set fanout 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { [string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]] } {
      incr diodes
    } else {
      incr fanout
    }
  }
  incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  incr nets
  if { $fanout > $widest } {
    set widest $fanout
    set widest_net [get_full_name $net]
  }
  if { $fanout > $fanout_max } {
    lappend wide "[get_full_name $net] ($fanout)"
  }
}
if { [llength $wide] > 0 } {
  lappend failures "[llength $wide] clock nets drive more than $fanout_max pins: [join [lrange $wide 0 9] {, }]"
}
puts ""
puts "clock nets: $nets, largest fanout $widest ($widest_net), limit $fanout_max, $diodes antenna diodes left out"
puts "clock nets without parasitics: $unannotated_clock"
if { $nets == 0 } {
  lappend failures "no clock net found"
}
if { $estimated } {
  puts "clock tree parasitics estimated from placement"
}
if { $unannotated_clock > 0 } {
  lappend failures "$unannotated_clock clock nets have no parasitics from $::env(CLOCK_SPEF)"
}

puts ""
foreach failure $failures {
  puts "clock_tree: FAIL: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "clock_tree: PASS in $mode at $corner"
