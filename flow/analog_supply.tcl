set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set width [expr { round(10.0 * $dbu) }]
set half [expr { $width / 2 }]

# receiver macro and its halo
set afe "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rx_afe" } {
    set afe $inst
  }
}
if { $afe == "NULL" } {
  utl::error FLW 20 "no rx_afe instance for the analog supply"
}
set afe_box [$afe getBBox]
set halo "NULL"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] < [$afe_box xMin] && [$box yMin] < [$afe_box yMin] &&
       [$box xMax] > [$afe_box xMax] && [$box yMax] > [$afe_box yMax] } {
    set halo $box
  }
}
if { $halo == "NULL" } {
  utl::error FLW 21 "no placement blockage around [$afe getName]"
}

# rows beside the halo
# The straps cross the ring on Metal3 to Metal5 west of the macro, where every
# rail would bring a via stack from Metal1 up to the ring. These short rows are
# removed, so neither rails nor cells stand in the straps' way.
set corridor {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] <= [$halo xMin] && [$box yMax] > [$halo yMin] && [$box yMin] < [$halo yMax] } {
    lappend corridor $row
  }
}
foreach row $corridor {
  odb::dbRow_destroy $row
}

# analog supply pads
set table [open $::env(PAD_TABLE)]
gets $table
set pads {}
while { [gets $table line] >= 0 } {
  lassign [split $line ,] number side order offset name cell function
  if { $function != "AVDD" && $function != "AVSS" } {
    continue
  }
  set pad [$block findInst $name]
  if { $pad == "NULL" || $side != "west" } {
    utl::error FLW 22 "analog supply pad $name not found on the west edge"
  }
  set type [expr { $function == "AVDD" ? "-power" : "-ground" }]
  add_global_connection -net $function -inst_pattern "^[string map {. \\.} $name]\$" -pin_pattern {^pad$} $type
  # The bond pad's pin is on the same net, or its abutment reads as a short.
  add_global_connection -net $function -inst_pattern "^IO_BOND_[string map {. \\.} $name]\$" -pin_pattern {^pad$} $type
  lappend pads [list $function $pad]
}
close $table
global_connect

# Each pad's core-side port of pin pad is the Metal3 shape on its east edge.
# The pad's padres pin runs through the kit's 587 ohm secondary protection
# resistor and cannot carry supply current.
set sources {}
foreach entry $pads {
  lassign $entry net_name pad
  set port "NULL"
  foreach geometry [odb::dbITerm_getGeometries [$pad findITerm pad]] {
    lassign $geometry layer rect
    if { [$layer getName] == "Metal3" && [$rect xMax] == [[$pad getBBox] xMax] } {
      set port $rect
    }
  }
  if { $port == "NULL" } {
    utl::error FLW 23 "[$pad getName] has no core-side Metal3 port on pin pad"
  }
  lappend sources [list [expr { ([$port yMin] + [$port yMax]) / 2 }] $net_name [$port xMin] [$port xMax]]
}

set sinks {}
foreach net_name {AVDD AVSS} {
  foreach geometry [odb::dbITerm_getGeometries [$afe findITerm [string tolower $net_name]]] {
    lassign $geometry layer rect
    lappend sinks [list [expr { ([$rect yMin] + [$rect yMax]) / 2 }] $net_name [$rect xMax]]
  }
}
set sources [lsort -integer -index 0 $sources]
set sinks [lsort -integer -index 0 $sinks]
if { [llength $sources] != [llength $sinks] ||
     [lmap item $sources { lindex $item 1 }] != [lmap item $sinks { lindex $item 1 }] } {
  utl::error FLW 24 "analog pads and [$afe getName] supply pins are not in the same order"
}

# via arrays over a strap's full width
proc analog_via { block bottom cut top size } {
  set tech [ord::get_db_tech]
  set cut_size 190
  set cut_spacing 290
  set cuts [expr { ($size - 100 - $cut_size) / ($cut_size + $cut_spacing) + 1 }]
  set enclosure [expr { ($size - $cuts * $cut_size - ($cuts - 1) * $cut_spacing) / 2 }]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  $params setNumCutRows $cuts
  $params setNumCutCols $cuts
  foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
    $params set$side $enclosure
  }
  set via [odb::dbVia_create $block "analog_${cut}_${size}"]
  $via setViaGenerateRule [$tech findViaGenerateRule "[string tolower $cut]Array"]
  $via setViaParams $params
  return $via
}
set via3 [analog_via $block Metal3 Via3 Metal4 $width]
set via4 [analog_via $block Metal4 Via4 Metal5 $width]

# straps
# Each strap leaves its pad on Metal3, climbs to Metal5 in the gap between the
# pads and the ring, passes under the ring and turns toward its pin in one of
# two columns either side of the halo's west edge. A strap whose pad lies
# below the halo first rises in the gap, clear of the full rows under the
# macro. Pads and pins are in the same order, and the column is chosen so that
# no two straps cross.
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set west_column [expr { [$halo xMin] - 3 * $half }]
set east_column [expr { [$halo xMin] + 3 * $half }]
set lowest_level [expr { [$halo yMin] + 2 * $width }]
set count [llength $sources]
for { set index 0 } { $index < $count } { incr index } {
  lassign [lindex $sources $index] pad_y net_name port_x pad_x
  lassign [lindex $sinks $index] pin_y net_name pin_x
  set rises [expr { $pin_y > $pad_y }]
  set neighbour [expr { $rises ? $index + 1 : $index - 1 }]
  set column $west_column
  if { $neighbour >= 0 && $neighbour < $count } {
    lassign [lindex $sources $neighbour] other_pad_y
    lassign [lindex $sinks $neighbour] other_pin_y
    if { ($other_pin_y > $other_pad_y) == $rises } {
      set column $east_column
    }
  }
  set level [expr { max($pad_y, $lowest_level) }]
  set riser_x [expr { $pad_x + round(2.0 * $dbu) }]

  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $metal3 $port_x [expr { $pad_y - $half }] \
    [expr { $riser_x + $width }] [expr { $pad_y + $half }] STRIPE
  # The Metal3 end on the pad is also a pin of the net, because the grid
  # checks look for the supply at block pins.
  set port [$block findBTerm $net_name]
  if { $port == "NULL" } {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin $metal3 $port_x [expr { $pad_y - $half }] \
    [expr { $riser_x + $width }] [expr { $pad_y + $half }]
  $pin setPlacementStatus FIRM
  odb::dbSBox_create $wire $metal4 $riser_x [expr { $pad_y - $half }] \
    [expr { $riser_x + $width }] [expr { $pad_y + $half }] STRIPE
  odb::dbSBox_create $wire $via3 [expr { $riser_x + $half }] $pad_y STRIPE
  odb::dbSBox_create $wire $via4 [expr { $riser_x + $half }] $pad_y STRIPE
  odb::dbSBox_create $wire $metal5 $riser_x [expr { $pad_y - $half }] \
    [expr { $riser_x + $width }] [expr { $level + $half }] STRIPE
  odb::dbSBox_create $wire $metal5 $riser_x [expr { $level - $half }] \
    [expr { $column + $half }] [expr { $level + $half }] STRIPE
  odb::dbSBox_create $wire $metal5 [expr { $column - $half }] [expr { min($level, $pin_y) - $half }] \
    [expr { $column + $half }] [expr { max($level, $pin_y) + $half }] STRIPE
  odb::dbSBox_create $wire $metal5 [expr { $column - $half }] [expr { $pin_y - $half }] \
    $pin_x [expr { $pin_y + $half }] STRIPE
}
