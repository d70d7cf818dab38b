source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]

proc q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc serpentine { insts } {
  set band [expr { 60 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $insts {
    set x [[$inst getBBox] xMin]
    set row [expr { [[$inst getBBox] yMin] / $band }]
    if { $row % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $row $x $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
}

proc gap { from to } {
  if { $from eq "" || $to eq "" } {
    return 0
  }
  return [expr { abs([[$from getBBox] xMin] - [[$to getBBox] xMin]) + abs([[$from getBBox] yMin] - [[$to getBBox] yMin]) }]
}

# A run is turned round where that brings its ends nearer the flops on either
# side of it.
proc oriented { insts previous next } {
  set forward [serpentine $insts]
  set backward [lreverse $forward]
  if { [gap $previous [lindex $backward 0]] + [gap [lindex $backward end] $next] <
       [gap $previous [lindex $forward 0]] + [gap [lindex $forward end] $next] } {
    return $backward
  }
  return $forward
}

# The always-on units run through standby. Their flops come first in a region,
# so that few stopped flops take a toggling scan input from them.
proc always_on_first { insts } {
  set always_on {}
  set gated {}
  foreach inst $insts {
    if { [regexp {^(u_cdr0|u_framer0|u_cfg_dec|u_cfg_regs|u_clk_rst|u_clk_mon)\.} [string map {\\ {}} [$inst getName]]] } {
      lappend always_on $inst
    } else {
      lappend gated $inst
    }
  }
  return [list [serpentine $always_on] [serpentine $gated]]
}

# flops by clock and region
# Falling-edge flops lead their chains, and the reference domain comes next,
# ahead of every core and port register. Every register then shifts on the
# rising edge after the one it follows, and the chains need no lockup latch.
set falling_names [dict create]
foreach cell [get_cells [all_registers -fall_clock [all_clocks]]] {
  dict set falling_names [[sta::sta_to_db_inst $cell] getName] 1
}
set reference_names [dict create]
foreach cell [get_cells [all_registers -clock [get_clocks clk_ref]]] {
  dict set reference_names [[sta::sta_to_db_inst $cell] getName] 1
}
set regions [register_regions]
set heads_of [dict create]
set members [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  incr scan_flops
  set region [dict get $regions [$inst getName]]
  if { [dict exists $falling_names [$inst getName]] } {
    dict lappend heads_of $region $inst
  } else {
    dict lappend members $region $inst
  }
}

# chain ends
# A chain's first flop captures scan_in and its last drives a column pin
# through the scan-out mux, so both are port registers and must see clk_scan
# within the port skew of the column registers. Each chain therefore starts
# on forwarded-clock toggle flops, port registers on the falling edge, and
# ends on the data flop of the pin that its mux drives, which sits at that pad.
set chains $::env(SCAN_CHAINS)
set muxes [dict create]
foreach inst [$block getInsts] {
  if { [regexp {u_scan_mux(\d)$} [$inst getName] -> index] } {
    dict set muxes $index $inst
  }
}
if { [dict size $muxes] != $chains || [llength $::scan_chain_plan] != 3 * $chains } {
  utl::error FLW 20 "found [dict size $muxes] scan-out muxes and [expr { [llength $::scan_chain_plan] / 3 }] planned chains, expected $chains"
}
set tails [dict create]
foreach {index heads body} $::scan_chain_plan {
  set region [lindex $body end]
  set names [lmap inst [dict get $members $region] { string map {\\ {}} [$inst getName] }]
  set positions [lsearch -all -glob $names "u_col$index.data\\\[0\\\]\\$*"]
  if { [llength $positions] != 1 } {
    utl::error FLW 21 "no single data flop for bit 0 of column port $index in region $region"
  }
  set tail [lindex [dict get $members $region] [lindex $positions 0]]
  dict set tails $index $tail
  dict set members $region [lsearch -inline -all -exact -not [dict get $members $region] $tail]
}

# region shares
# Each region fills the chains that name it in their bodies. A region named in
# two bodies gives one register at a time to the shorter chain.
set uses [dict create]
set head_regions {}
foreach {index heads body} $::scan_chain_plan {
  foreach region [lsort -unique $body] {
    dict lappend uses $region $index
  }
  lappend head_regions {*}$heads
}
foreach region [dict keys $heads_of] {
  if { [llength [lsearch -all -exact $head_regions $region]] != 1 } {
    utl::error FLW 42 "falling-edge flops of region $region must lead exactly one chain"
  }
}
foreach region [dict keys $members] {
  if { ![dict exists $uses $region] } {
    utl::error FLW 43 "region $region is in no scan chain"
  }
}
set length [dict create]
foreach {index heads body} $::scan_chain_plan {
  set count 1
  foreach region $heads {
    if { ![dict exists $heads_of $region] } {
      utl::error FLW 48 "head region $region of chain $index has no falling-edge flop"
    }
    incr count [llength [dict get $heads_of $region]]
  }
  foreach region [lsort -unique $body] {
    if { [llength [dict get $uses $region]] == 1 && [dict exists $members $region] } {
      incr count [llength [dict get $members $region]]
    }
  }
  dict set length $index $count
}
set parts [dict create]
dict for {region users} $uses {
  if { [llength $users] == 1 || ![dict exists $members $region] } {
    continue
  }
  set share [dict create]
  foreach index $users {
    dict set share $index 0
  }
  foreach inst [dict get $members $region] {
    if { [dict exists $reference_names [$inst getName]] } {
      utl::error FLW 44 "region $region holds reference flops and cannot be split"
    }
    set shortest [lindex $users 0]
    foreach index $users {
      if { [dict get $length $index] < [dict get $length $shortest] } {
        set shortest $index
      }
    }
    dict incr length $shortest
    dict incr share $shortest
  }
  set first 0
  set order [concat {*}[always_on_first [dict get $members $region]]]
  foreach index $users {
    set last [expr { $first + [dict get $share $index] - 1 }]
    dict set parts "$region $index" [lrange $order $first $last]
    set first [expr { $last + 1 }]
  }
}

# chain order
set scan_enable [pad_core_net scan_en]
set chained 0
foreach {index heads body} $::scan_chain_plan {
  set chain {}
  foreach region $heads {
    lappend chain {*}[dict get $heads_of $region]
  }
  foreach region $body {
    if { [dict exists $parts "$region $index"] } {
      set insts [dict get $parts "$region $index"]
    } elseif { [dict exists $members $region] } {
      set insts [dict get $members $region]
    } else {
      set insts {}
    }
    set reference {}
    set others {}
    foreach inst $insts {
      if { [dict exists $reference_names [$inst getName]] } {
        lappend reference $inst
      } else {
        lappend others $inst
      }
    }
    if { [llength $reference] > 0 && $region ne [lindex $body 0] } {
      utl::error FLW 45 "reference flops of region $region must follow the head of chain $index"
    }
    set next [expr { $region eq [lindex $body end] ? [dict get $tails $index] : "" }]
    lassign [always_on_first $others] always_on gated
    lappend chain {*}[oriented $reference [lindex $chain end] $next]
    lappend chain {*}[oriented $always_on [lindex $chain end] $next]
    lappend chain {*}[oriented $gated [lindex $chain end] $next]
  }
  lappend chain [dict get $tails $index]

  # Every link must join two registers of one region, except where the chain
  # moves on to the next region of its plan.
  set runs {}
  set counts {}
  foreach inst $chain {
    set region [dict get $regions [$inst getName]]
    if { [lindex $runs end] ne $region } {
      lappend runs $region
      lappend counts 0
    }
    lset counts end [expr { [lindex $counts end] + 1 }]
  }
  if { $runs ne [chain_region_runs $index] } {
    utl::error FLW 46 "scan chain $index meets regions $runs, plan [chain_region_runs $index]"
  }

  set previous [pad_core_net "scan_in\[$index\]"]
  foreach inst $chain {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [q_net $inst]
  }
  set scan_out [[dict get $muxes $index] findITerm A1]
  $scan_out disconnect
  $scan_out connect $previous
  incr chained [llength $chain]
  set summary [join [lmap region $runs count $counts { format "%s %d" $region $count }] ", "]
  puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName] ($summary)"
}
if { $chained != $scan_flops } {
  utl::error FLW 47 "chains hold $chained of $scan_flops scan flops"
}

remove_idle_ties
