set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_w [expr { [$core dx] / double($dbu) }]
set core_h [expr { [$core dy] / double($dbu) }]
set site_w 0.48
set row_h 3.78

proc snap { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc keep_out { x1 y1 x2 y2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
}

# receiver macro
# The 60 um inset keeps the core ring, 4.5 to 16.5 um outside the core, clear
# of the 40 um halo.
set afe_inset 70.0
set afe_halo 40.0
set afe_list {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rx_afe" } {
    lappend afe_list $inst
  }
}
if { [llength $afe_list] != 1 } {
  utl::error FLW 1 "expected one rx_afe instance, found [llength $afe_list]"
}
set afe [lindex $afe_list 0]
set afe_x [expr { $core_x + [snap $afe_inset $site_w] }]
set afe_y [expr { $core_y + ceil($afe_inset / $row_h) * $row_h }]
place_macro -macro_name [$afe getName] -location [list $afe_x $afe_y] -orientation R0
set afe_box [$afe getBBox]
set afe_x2 [expr { [$afe_box xMax] / double($dbu) }]
set afe_y2 [expr { [$afe_box yMax] / double($dbu) }]
keep_out [expr { $afe_x - $afe_halo }] [expr { $afe_y - $afe_halo }] \
  [expr { $afe_x2 + $afe_halo }] [expr { $afe_y2 + $afe_halo }]

# no core signal over the macro, no core strap in its halo
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$afe_box xMin] [$afe_box yMin] [$afe_box xMax] [$afe_box yMax]
}
foreach layer {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { [$afe_box xMin] - round($afe_halo * $dbu) }] \
    [expr { [$afe_box yMin] - round($afe_halo * $dbu) }] \
    [expr { [$afe_box xMax] + round($afe_halo * $dbu) }] \
    [expr { [$afe_box yMax] + round($afe_halo * $dbu) }]
}

# line buffer pairs
# Each column port holds two banks facing each other across a channel: bank 0
# above in R0, bank 1 below in MX, so both pin edges face the channel and the
# Metal4 supply pins stay upright under the Metal5 straps.
set sram_w 685.49
set sram_h 219.77
set channel 120.0
set pair_gap 130.0
set edge_inset 70.0
set sram_halo 4.0

set top_lower [expr { $core_h - $edge_inset - 2 * $sram_h - $channel }]
set east_x [snap [expr { $core_w - $edge_inset - $sram_w }] $site_w]
# lower bank's y (from the core's bottom) and x of each pair
set pair_origin [dict create \
  0 [list [snap $edge_inset $site_w] $top_lower] \
  1 [list [snap [expr { $edge_inset + $sram_w + $pair_gap }] $site_w] $top_lower] \
  2 [list $east_x [expr { 600.0 - $channel / 2 - $sram_h }]] \
  3 [list $east_x [expr { 1700.0 - $channel / 2 - $sram_h }]]]

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "rx_afe" } {
    continue
  }
  if { ![regexp {u_col(\d)\W+u_bank(\d)} [$inst getName] -> port bank] } {
    utl::error FLW 2 "macro [$inst getName] belongs to no column port"
  }
  lassign [dict get $pair_origin $port] x y
  set y [snap $y $row_h]
  if { $bank == 0 } {
    set y [expr { ceil(($y + $sram_h + $channel) / $row_h) * $row_h }]
    set orient R0
  } else {
    set orient MX
  }
  set x [expr { $core_x + $x }]
  set y [expr { $core_y + $y }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  keep_out [expr { $x - $sram_halo }] [expr { $y - $sram_halo }] \
    [expr { $x + $sram_w + $sram_halo }] [expr { $y + $sram_h + $sram_halo }]
  incr placed
}
if { $placed != 8 } {
  utl::error FLW 3 "placed $placed line buffer macros, expected 8"
}
