foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(TIMING_SDC)
if { [info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) != "" } {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# clocks
# Once the tree is built the clocks are propagated. A generated clock on an
# output port gets no source latency either way, so each forwarded clock takes
# the delay from the falling edge of its toggle flop's clock through the flop
# and the pad, early and late, and its data are timed against the real edge.
set forwarded {}
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_full_name [get_property $clock sources]]]
  if { [get_property $clock is_generated] && [llength $port] > 0 } {
    lappend forwarded $clock $port
  } elseif { ![string match {[123]_*} $::env(TIMING_STAGE)] } {
    set_propagated_clock $clock
  }
}
foreach {clock port} $forwarded {
  set pad_pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  set toggle [get_fanin -to $port -startpoints_only -flat]
  set master [get_property [lindex $toggle 0] clock_domains]
  set fall_edge [expr { [get_property $master period] / 2.0 }]
  foreach {edge bound side} {rise max late fall max late rise min early fall min early} {
    set latency [expr { [get_property $pad_pin arrival_${bound}_$edge] - $fall_edge }]
    set_clock_latency -source -$edge -$side $latency $clock
  }
  puts [format "%s: source latency %.3f ns late, %.3f ns early, from %s" [get_name $clock] \
    [expr { [get_property $pad_pin arrival_max_rise] - $fall_edge }] \
    [expr { [get_property $pad_pin arrival_min_rise] - $fall_edge }] [get_full_name $toggle]]
}

puts "mode $::env(TIMING_MODE) corner $::env(TIMING_CORNER) stage $::env(TIMING_STAGE)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
