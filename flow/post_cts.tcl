# always-on latency
# The tree builder delays the ungated part of the core tree to match the gated
# branches, which reach the SRAMs across the die. Those delay buffers toggle in
# standby and push the capture flops of the sample bus later, so the ones ahead
# of every clock gate are taken out again. Timing repair below answers the skew.
set block [ord::get_db_block]
set trunk [list [[[$block findInst u_clk_rst.u_root_mux.u_mux] findITerm X] getNet]]
set always_on {}
while { [llength $trunk] > 0 } {
  set net [lindex $trunk 0]
  set trunk [lrange $trunk 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match delaybuf_* [$inst getName]] } {
      lappend always_on [$inst getName]
    }
    lappend trunk [[$inst findITerm X] getNet]
  }
}
puts "always-on delay buffers removed: [llength $always_on]"
if { [llength $always_on] > 0 } {
  remove_buffers {*}$always_on
}

# Port budgets follow the built tree, so the constraints are read again before
# the timing repair that the tree step skips.
set ::clock_tree_built 1
read_sdc $::env(RUMBA_SDC)
estimate_parasitics -placement

# clocks
# Reading the constraints again leaves every clock ideal. A forwarded clock on
# an output port gets no source latency when propagated, so each one takes the
# delay from the falling core edge through its toggle flop and pad.
# One session holds both corners but a latency has no corner, so the slow
# arrival is set early and late, which makes setup at the slow corner exact.
# Fast hold would then read 5 ns short and draw hold buffers into the matched
# data paths, so the flow leaves hold at the column pins to sign-off.
set forwarded {}
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_full_name [get_property $clock sources]]]
  if { [get_property $clock is_generated] && [llength $port] > 0 } {
    lappend forwarded $clock $port
  } else {
    set_propagated_clock $clock
  }
}
foreach {clock port} $forwarded {
  set pad_pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  set toggle [get_fanin -to $port -startpoints_only -flat]
  set master [get_property [lindex $toggle 0] clock_domains]
  set fall_edge [expr { [get_property $master period] / 2.0 }]
  foreach edge {rise fall} {
    set latency [expr { [get_property $pad_pin arrival_max_$edge] - $fall_edge }]
    set_clock_latency -source -$edge $latency $clock
  }
}
set_false_path -hold -to [get_ports {col*_data* col_load}]

repair_timing_helper
detailed_placement
