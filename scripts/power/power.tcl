set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(POWER_VIEWS)/rx_afe_typ.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

read_verilog $::env(POWER_NETLIST)
link_design rumba_rx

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

# by group
report_power -digits 6

# by unit
set scene [sta::cmd_scene]
array set units {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] } {
    continue
  }
  set cell [get_property $inst ref_name]
  if { [string match sg13g2_IOPad* $cell] } {
    set kind pad
  } elseif { [string match sg13g2_* $cell] } {
    set kind stdcell
  } else {
    set kind macro
  }
  set path [split [get_full_name $inst] /]
  set unit [expr { [llength $path] > 1 ? [lindex $path 0] : "top" }]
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
