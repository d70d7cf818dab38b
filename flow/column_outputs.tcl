# Each column pin's output register, its forwarded-clock toggle flop and the
# col_load register are fixed at the core edge in front of the pad's core pin.
# Data and clock then leave through equal short wires, and the toggle flop,
# which launches on the falling edge, is never left far from its pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc driver_of { net skip } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getInst] != $skip } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_register { inst } {
  expr { [[$inst getMaster] findMTerm CLK] != "NULL" }
}

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  utl::error FLW 35 "no row at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
}

proc fix_at { inst x y } {
  set row [row_at $x $y]
  set origin [[$row getBBox] xMin]
  set width [$row getSpacing]
  set x [expr { $origin + (($x - $origin) / $width) * $width }]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set fixed 0
foreach pad [$block getInsts] {
  if { [[$pad getMaster] getName] != "sg13g2_IOPadOut30mA" } {
    continue
  }

  # register behind the pad
  # A scan-out mux between register and pad goes with it.
  set core_pin [$pad findITerm c2p]
  set driver [driver_of [$core_pin getNet] $pad]
  if { $driver == "NULL" } {
    utl::error FLW 31 "nothing drives [$pad getName]/c2p"
  }
  set chain [list $driver]
  if { ![is_register $driver] } {
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set source [driver_of [$input getNet] $driver]
        if { $source != "NULL" && [is_register $source] } {
          lappend chain $source
        }
      }
    }
  }
  if { ![is_register [lindex $chain end]] } {
    utl::error FLW 32 "no register behind [$pad getName]"
  }

  # place at the core edge facing the pad, the register behind the mux
  set box [$core_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - 1) }]
  set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - 1) }]
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if { $pin_y >= [$core yMax] } {
      fix_at $inst [expr { $x - $width / 2 }] $y
      set y [expr { $y - $height }]
    } elseif { $pin_x >= [$core xMax] } {
      set x [expr { $x - $width - $site_width }]
      fix_at $inst $x $y
    } else {
      utl::error FLW 34 "[$pad getName] is on neither the north nor the east edge"
    }
    incr fixed
  }
}
puts "column output cells fixed at their pads: $fixed"
