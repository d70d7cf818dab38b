source [file join [file dirname [info script]] scan_util.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc serpentine_key { inst band } {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set row [expr { $y / $band }]
  if { $row % 2 } {
    set x [expr { -$x }]
  }
  return [list $row $x]
}

# flops by clock
# Falling-edge flops lead, then the reference domain, then the core and port
# registers in a serpentine from south to north. Every register then shifts on
# the rising edge after the one it follows, and the chains need no lockup latch.
set falling [get_cells [all_registers -fall_clock [all_clocks]]]
set reference [get_cells [all_registers -clock [get_clocks clk_ref]]]
set lead {}
set lead_names {}
foreach cell [concat $falling $reference] {
  set inst [sta::sta_to_db_inst $cell]
  if { [lsearch -exact $lead_names [$inst getName]] < 0 } {
    lappend lead_names [$inst getName]
    lappend lead $inst
  }
}
set band [expr { 60 * $dbu }]
set keyed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  if { [lsearch -exact $lead_names [$inst getName]] >= 0 } {
    continue
  }
  lappend keyed [list {*}[serpentine_key $inst $band] $inst]
}
set order [concat $lead [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]]

# chain ends
# The scan-out muxes sit by their pads. The southern part of the order goes to
# the southernmost mux, so each chain ends near its pad.
set muxes {}
foreach inst [$block getInsts] {
  if { [regexp {u_scan_mux(\d)$} [$inst getName] -> index] } {
    lappend muxes [list [[$inst getBBox] yMin] $index $inst]
  }
}
set chains $::env(SCAN_CHAINS)
if { [llength $muxes] != $chains } {
  utl::error FLW 20 "found [llength $muxes] scan-out muxes, expected $chains"
}
set muxes [lsort -index 0 -integer $muxes]

# chain heads and tails
# A chain's first flop captures scan_in and its last drives a column pin
# through the scan-out mux, so both are port registers and must see clk_scan
# within the port skew of the column registers. Each chain therefore starts
# with a forwarded-clock toggle flop, a port register on the falling edge, and
# ends on the data flop of the pin that its mux drives, which sits at that pad.
set falling_count [llength [lsort -unique [lmap cell $falling { get_full_name $cell }]]]
set heads [lrange $order 0 [expr { $falling_count - 1 }]]
set order [lrange $order $falling_count end]
set spare_heads [lrange $heads $chains end]
set tails {}
foreach entry $muxes {
  set index [lindex $entry 1]
  set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
  set positions [lsearch -all -glob $names "u_col$index.data\\\[0\\\]\\$*"]
  if { [llength $positions] != 1 } {
    utl::error FLW 21 "no single data flop for bit 0 of column port $index"
  }
  set tail [lindex $order [lindex $positions 0]]
  lappend tails $tail
  set order [lsearch -inline -all -exact -not $order $tail]
}

set scan_enable [pad_core_net scan_en]
set per_chain [expr { ([llength $order] + $chains - 1) / $chains }]
set first 0
set chain_number 0
foreach entry $muxes {
  lassign $entry y index mux
  set chain [lrange $order $first [expr { $first + $per_chain - 1 }]]
  incr first $per_chain
  set chain [concat [lrange $heads $chain_number $chain_number] $chain [lrange $tails $chain_number $chain_number]]
  if { $chain_number == 0 } {
    set chain [concat [lindex $chain 0] $spare_heads [lrange $chain 1 end]]
  }
  incr chain_number

  set previous [pad_core_net "scan_in\[$index\]"]
  foreach inst $chain {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [q_net $inst]
  }
  set scan_out [$mux findITerm A1]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

remove_idle_ties
