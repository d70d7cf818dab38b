# spare flops
# With the tree built, the spare flops are kept through repair like the spare
# gates.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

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
    set next [[$inst findITerm X] getNet]
    if { $next ne "NULL" } {
      lappend trunk $next
    }
  }
}
puts "always-on delay buffers removed: [llength $always_on]"
if { [llength $always_on] > 0 } {
  remove_buffers {*}$always_on
}

# root drive
# The root mux is placed at the die centre, and it drives both the tree's root
# buffer and the always-on register tree near the receiver macro. On that wire
# its output slew reached 1 ns and the mux alone took 0.87 ns at the slow
# corner, so a strong buffer beside it takes both loads. It goes in after the
# tree, because the tree builder does not build below a buffer at its root.
set root_mux [$block findInst u_clk_rst.u_root_mux.u_mux]
set root_loads {}
foreach iterm [[[$root_mux findITerm X] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set microns [$block getDbUnitsPerMicron]
set root_box [$root_mux getBBox]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $root_loads \
  -location [list [expr { [$root_box xMax] / double($microns) }] [expr { [$root_box yMin] / double($microns) }]] \
  -buffer_name clkbuf_root -net_name clk_core_root
puts "root buffer drives [llength $root_loads] clock pins"

# branch gate drive
# Each branch gate is an sg13g2_slgcp_1, the library's only gate with a test
# enable, and the tree builder hangs its branch's root buffer and delay buffers
# on it. On a routed trial of the 2.0 tree the gate of port 1 drove 0.15 pF at
# a slew of 0.92 ns and took 0.86 ns at slow, which made its sinks the latest
# of the die. A buf_16 beside each gate takes the gate's loads. It goes in
# after the tree for the same reason as the root buffer.
set gate_names {}
foreach inst [$block getInsts] {
  if { [regexp {^u_clk_rst\.u_gate_\w+\.u_icg$} [$inst getName]] } {
    lappend gate_names [$inst getName]
  }
}
foreach name [lsort $gate_names] {
  regexp {^u_clk_rst\.u_gate_(\w+)\.u_icg$} $name -> branch
  set gate [$block findInst $name]
  set gate_loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend gate_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set gate_box [$gate getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $gate_loads \
    -location [list [expr { [$gate_box xMax] / double($microns) }] [expr { [$gate_box yMin] / double($microns) }]] \
    -buffer_name clkbuf_gate_$branch -net_name clknet_gate_$branch
  puts "branch gate $name drives clkbuf_gate_$branch, which takes its [llength $gate_loads] loads"
}

# clock fanout
# At a buffer distance of 200 um the tree builder leaves a few subtree roots
# driving 16 or 32 sinks, over Liberty's fanout limit of 8. Their loads are
# halved by location until each group has at most 8, and every group gets a
# buffer of its own at its centre.
proc split_by_location {loads} {
  if { [llength $loads] <= 8 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $half - 1 }]]] \
                 [split_by_location [lrange $sorted $half end]]]
}
set wide {}
foreach net [$block getNets] {
  if { ![string match clknet_* [$net getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                          [expr { $x / double($microns) }] [expr { $y / double($microns) }]]
    }
  }
  if { [llength $loads] > 8 } {
    lappend wide $net $loads
  }
}
set split_count 0
foreach {net loads} $wide {
  set groups [split_by_location $loads]
  foreach group $groups {
    incr split_count
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list $x $y] -buffer_name clkbuf_split_$split_count -net_name clknet_split_$split_count
  }
  puts "clock net [$net getName] with [llength $loads] sinks split into [llength $groups] groups"
}

# branch gate trunk
# The tree builder clusters the branch gates with always-on flops at the
# leaves of the root tree, so each gate's clock came down five or six levels
# that run across the die and back. On placement estimates at slow the gates'
# clock pins saw the edge 1.05 to 1.50 ns after the receiver's clock output,
# the root buffer 0.4 ns after it. The gates are taken off the root tree and
# driven from the root buffer's net by buf_16 buffers of their own, at most
# eight gates each, grouped by location. Root-tree buffers and dummy loads that
# are left without a load are removed.
set root_net ""
foreach iterm [[[$root_mux findITerm X] getNet] getITerms] {
  if { [$iterm isInputSignal] && [string match clkbuf_root* [[$iterm getInst] getName]] } {
    set root_net [[[$iterm getInst] findITerm X] getNet]
  }
}
set gate_clock_pins {}
set gate_old_nets {}
foreach name [lsort $gate_names] {
  set iterm [[$block findInst $name] findITerm CLK]
  lassign [$iterm getAvgXY] found x y
  lappend gate_clock_pins [list $name [expr { $x / double($microns) }] [expr { $y / double($microns) }]]
  if { [lsearch -exact $gate_old_nets [[$iterm getNet] getName]] < 0 } {
    lappend gate_old_nets [[$iterm getNet] getName]
  }
}
# The trunk nets run up to 1.7 mm and take the root net's double spacing, as
# does the receiver's clock output on its 1.7 mm to the root mux. That net
# came out at 0.185 to 0.205 pF at slow against the macro pin's 0.2 pF limit.
set trunk_rule [$root_net getNonDefaultRule]
if { $trunk_rule eq "NULL" } {
  error "post_cts: the root net [$root_net getName] has no non-default rule for the gate trunk"
}
[[$root_mux findITerm A0] getNet] setNonDefaultRule $trunk_rule
set trunk_count 0
foreach group [split_by_location $gate_clock_pins] {
  incr trunk_count
  set x [expr { [tcl::mathop::+ {*}[lmap gate $group { lindex $gate 1 }]] / [llength $group] }]
  set y [expr { [tcl::mathop::+ {*}[lmap gate $group { lindex $gate 2 }]] / [llength $group] }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_trunk_$trunk_count]
  set trunk_net [odb::dbNet_create $block clknet_gate_trunk_$trunk_count]
  $trunk_net setSigType CLOCK
  $trunk_net setNonDefaultRule $trunk_rule
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $trunk_net
  $buffer setLocation [expr { round($x * $microns) }] [expr { round($y * $microns) }]
  $buffer setPlacementStatus PLACED
  foreach gate $group {
    set iterm [[$block findInst [lindex $gate 0]] findITerm CLK]
    $iterm disconnect
    $iterm connect $trunk_net
  }
  puts "gate trunk buffer $trunk_count at ([format %.0f $x], [format %.0f $y]) drives [join [lmap gate $group { lindex $gate 0 }]]"
}
set removed_buffers 0
set removed_loads 0
set queue $gate_old_nets
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net eq "NULL" || [$net getName] eq [$root_net getName] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set real 0
  set dummies {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
    } elseif { [$iterm isInputSignal] } {
      set real 1
    }
  }
  if { $real || $driver eq "" || ![regexp {^(clkbuf_\d|clkbuf_leaf_|delaybuf_)} [$driver getName]] } {
    continue
  }
  foreach inst $dummies {
    odb::dbInst_destroy $inst
    incr removed_loads
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_buffers
  if { $upstream ne "NULL" && [lsearch -exact $queue [$upstream getName]] < 0 } {
    lappend queue [$upstream getName]
  }
}
puts "gate trunk: $trunk_count buffers; $removed_buffers root-tree buffers and $removed_loads dummy loads left without load removed"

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

# clock buffer sizes
# The tree builder puts its root buffer, buf_16, on every level, where most
# drive a few flops and a short wire. A buffer that drives a register, SRAM or
# gate clock pin takes the smallest size whose input capacitance is at least
# an eighth of its load (a quarter for buf_4, to keep the leaf slew). Above the
# leaves only the always-on tree is sized this way, the buffers that no branch
# gate lies behind or ahead of: it runs in standby and reaches no far sink.
# The delay buffers, the root buffer, the branch gates' buffers and trunk and
# the forwarded-clock taps keep their size. Three passes let a smaller child
# lighten its parent.
set scene [sta::cmd_scene]
set mode standby
if { [info exists ::env(CLOCK_SIZE_MODE)] && $::env(CLOCK_SIZE_MODE) ne "" } {
  set mode $::env(CLOCK_SIZE_MODE)
}
# input capacitance in fF and the largest load for each size, typical Liberty
set sizes {sg13g2_buf_4 {3.70 4} sg13g2_buf_8 {8.57 8} sg13g2_buf_16 {17.05 1000}}
if { $mode eq "all" } {
  set sizes {sg13g2_buf_4 {3.70 8} sg13g2_buf_8 {8.57 8} sg13g2_buf_16 {17.05 1000}}
}

proc clock_driver { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers on the way to a branch gate, and buffers behind one
set gated_path [dict create]
set behind_gate [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_clk_rst\.u_gate_\w+\.u_icg$} [$inst getName]] } {
    continue
  }
  set driver [clock_driver [[$inst findITerm CLK] getNet]]
  while { $driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    dict set gated_path [$driver getName] 1
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  set queue [list [[$inst findITerm GCLK] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]
           && ![dict exists $behind_gate [$load getName]] } {
        dict set behind_gate [$load getName] 1
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
}

set resized [dict create]
for { set pass 0 } { $pass < 3 } { incr pass } {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf_* $name] || [regexp {^clkbuf_(root|fwd_|gate_)} $name] } {
      continue
    }
    if { ![dict exists $sizes [[$inst getMaster] getName]] } {
      continue
    }
    set leaf 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        set leaf 1
      }
    }
    set always_on [expr { ![dict exists $gated_path $name] && ![dict exists $behind_gate $name] }]
    if { $mode ne "all" && !$leaf && !($mode eq "standby" && $always_on) } {
      continue
    }
    set net [sta::find_net [[[$inst findITerm X] getNet] getName]]
    set load [expr { [$net capacitance $scene max] * 1e15 }]
    set chosen sg13g2_buf_16
    dict for {size limits} $sizes {
      lassign $limits input ratio
      if { $load <= $ratio * $input } {
        set chosen $size
        break
      }
    }
    if { $chosen ne [[$inst getMaster] getName] } {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      dict set resized $name $chosen
    }
  }
}
set counts [dict create]
dict for {name size} $resized {
  dict incr counts $size
}
puts "clock buffers resized ($mode): [dict size $resized] ($counts)"
detailed_placement
estimate_parasitics -placement

# forwarded-clock taps
# The tree builder delays every register of a column branch to the core
# tree's latency, over 1 ns late. The toggle flop that drives the forwarded
# clock and its release flop are port registers, which sign-off holds to the
# clock's mean arrival, because the port budgets count from that mean. They
# get a buffer of their own beside the branch cell whose output arrival comes
# nearest that mean without passing it, walking up from the flop towards the
# branch gate. The toggle flop switches on the falling clock edge, so the
# tap is chosen by that edge's arrival.
set buffer_delay 0.35
set fall_edge [expr { [get_property [get_clocks clk_core] period] / 2.0 }]
set sum 0.0
set clock_pins [all_registers -clock_pins -rise_clock [get_clocks {clk_core clk_port}]]
foreach pin $clock_pins {
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
}
set mean_arrival [expr { $sum / [llength $clock_pins] }]

# In shift the clock enters through the ref_clk pad, whose falling edge comes
# about 0.7 ns later than its rising edge at slow, while the receiver's clock
# output is symmetric. The toggle flops are port registers in shift only, so
# that lag comes off their target.
set ref_pin [get_pins u_clk_rst.u_root_mux.u_mux/A1]
set ref_lag [expr { [get_property $ref_pin arrival_max_fall] - [get_property [get_clocks clk_ref] period] / 2.0
                    - [get_property $ref_pin arrival_max_rise] }]
set target [expr { $mean_arrival - $buffer_delay - $ref_lag }]
for { set port 0 } { $port < 4 } { incr port } {
  set toggle [get_cells "u_col$port.u_fwd.clk_out\$*"]
  set release [get_cells "u_col$port.u_fwd.release_q\$*"]

  set inverter [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $toggle]/CLK]] -filter "direction == output"]]
  set net [get_nets -of_objects [get_pins [get_full_name $inverter]/A]]
  set tap ""
  while { $tap eq "" } {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set arrival [expr { [get_property $driver arrival_max_fall] - $fall_edge }]
    set cell [get_cells -of_objects $driver]
    if { $arrival <= $target || ![string match sg13g2_buf_* [get_property $cell ref_name]] } {
      set tap $net
    } else {
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
  }

  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_fwd_$port]
  set clock_net [odb::dbNet_create $block clknet_fwd_$port]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet [get_full_name $tap]]
  [$buffer findITerm X] connect $clock_net
  foreach {inst pin} [list [get_full_name $inverter] A [get_full_name $release] CLK] {
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $clock_net
  }
  $buffer setLocation {*}[[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
  $buffer setPlacementStatus PLACED
  puts "forwarded clock $port tapped at [get_full_name $tap] ([format %.3f $arrival] ns against a mean arrival of [format %.3f $mean_arrival] ns and a lag of [format %.3f $ref_lag] ns in shift)"
}
estimate_parasitics -placement

# setup only
# With both corners in one mode a generated clock takes the slow latency at
# the fast corner too, so hold here reads up to 0.4 ns short on clk_port and
# drew delay cells onto crossings whose launch clock is the later one. Hold is
# repaired next in a session with a mode for each corner (hold.tcl).
repair_timing_helper -setup
detailed_placement
