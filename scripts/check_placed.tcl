foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc names { items } {
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } {
    lappend shown "and [expr { [llength $items] - 5 }] more"
  }
  return [join $shown ", "]
}

# constraints
# Warnings are caught while the SDC is read, and an error in it (an object
# query that matches nothing) is a failure of its own.
set sdc $::env(CHECK_SDC)
utl::teeStringBegin
set read_error [catch { read_sdc $sdc } message]
set read_log [utl::teeStringEnd]
check { !$read_error } "[file tail $sdc] reads without error ($message)"
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $read_log]
check { [llength $warnings] == 0 } "[file tail $sdc] reads without warnings ([names $warnings])"

# endpoints
# Forwarded clock ports and the analog lane pads carry no data check by design.
if { !$read_error } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  set setup_log [utl::teeStringEnd]
  set exempt {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend exempt [get_full_name $source]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "sg13g2_IOPadAnalog" } {
      continue
    }
    set net [[$inst findITerm pad] getNet]
    if { $net != "NULL" } {
      foreach port [$net getBTerms] {
        lappend exempt [$port getName]
      }
    }
  }
  set unconstrained {}
  set section ""
  foreach line [split $setup_log "\n"] {
    if { [regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb section] } {
      continue
    }
    set name [string trim $line]
    if { $name == "" || $section != "unconstrained endpoints" || [lsearch -exact $exempt $name] >= 0 } {
      continue
    }
    # an endpoint whose hold check alone is cut by an exception is still held to its setup
    set objects [get_ports -quiet $name]
    if { [llength $objects] == 0 } {
      set objects [get_pins -quiet $name]
    }
    set slack [get_property $objects slack_max]
    if { $slack == "INF" || abs($slack) > 1e20 } {
      lappend unconstrained $name
    }
  }
  check { [llength $unconstrained] == 0 } "every endpoint constrained in [file tail $sdc] ([names $unconstrained])"
  foreach kind {"register/latch pins with no clock" "register/latch pins with multiple clocks"
                "generated clocks that are not connected to a clock source" "combinational loops"} {
    check { ![regexp -line "^Warning: There (are|is) \\d+ $kind" $setup_log] } "no $kind in [file tail $sdc]"
  }
}

# macros
# Fixed in the core, on the manufacturing grid, clear of each other and of the
# pad ring, in the orientation of the floorplan.
set grid [expr { max(1, [[ord::get_db_tech] getManufacturingGrid]) }]
set core [$block getCoreArea]
set macros {}
set ring {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isPad] || [$master isCover] } {
    lappend ring $inst
  }
}
check { [llength $macros] == 9 } "nine macros ([llength $macros] found)"

proc overlaps { box other } {
  expr { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
         [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check { [$inst isFixed] } "$name is fixed ([$inst getPlacementStatus])"
  check { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
          [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] } "$name inside the core"
  lassign [$inst getLocation] x y
  check { $x % $grid == 0 && $y % $grid == 0 && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0 } \
    "$name on the [expr { $grid / double($dbu) }] um grid at ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }])"
  if { [[$inst getMaster] getName] == "rx_afe" } {
    set wanted R0
  } elseif { [regexp {u_bank(\d)} $name -> bank] } {
    set wanted [expr { $bank == 0 ? "R0" : "MX" }]
  } else {
    set wanted ""
  }
  check { [$inst getOrient] == $wanted } "$name orientation [$inst getOrient] ($wanted)"
  set hits {}
  foreach other [concat $macros $ring] {
    if { $other != $inst && [overlaps $box [$other getBBox]] } {
      lappend hits [$other getName]
    }
  }
  check { [llength $hits] == 0 } "$name overlaps no macro or pad ([names $hits])"
}

# placement
set unplaced {}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
check { [llength $unplaced] == 0 } "every instance placed ([names $unplaced])"

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check { [llength $floating] == 0 } "every power and ground pin on a supply net ([names $floating])"
foreach net {VDD VSS AVDD AVSS} {
  set grid_error [catch { check_power_grid -net $net } message]
  check { !$grid_error && $message != 0 } "check_power_grid $net"
}

# analog supply apart from the core grid
# A via counts with its whole outline on each of its layers.
proc supply_shapes { net } {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] {*}$rect]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] {*}$rect]
      }
    }
  }
  return $shapes
}

set analog {}
foreach name {AVDD AVSS} {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    foreach shape [supply_shapes $net] {
      lappend analog [list $name {*}$shape]
    }
  }
}
set touching {}
if { [llength $analog] > 0 } {
  set reach_x1 [tcl::mathfunc::min {*}[lmap shape $analog { lindex $shape 2 }]]
  set reach_y1 [tcl::mathfunc::min {*}[lmap shape $analog { lindex $shape 3 }]]
  set reach_x2 [tcl::mathfunc::max {*}[lmap shape $analog { lindex $shape 4 }]]
  set reach_y2 [tcl::mathfunc::max {*}[lmap shape $analog { lindex $shape 5 }]]
  set others {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach shape [supply_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if { $x1 <= $reach_x2 && $x2 >= $reach_x1 && $y1 <= $reach_y2 && $y2 >= $reach_y1 } {
        lappend others [list [$net getName] {*}$shape]
      }
    }
  }
  foreach shape $analog {
    lassign $shape name layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_name other_layer ox1 oy1 ox2 oy2
      if { $other_name != $name && $other_layer == $layer &&
           $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2 } {
        lappend touching "$name/$other_name on $layer at ([expr { $ox1 / double($dbu) }], [expr { $oy1 / double($dbu) }])"
      }
    }
  }
}
check { [llength $analog] > 0 } "AVDD and AVSS straps drawn ([llength $analog] shapes)"
check { [llength $touching] == 0 } "AVDD and AVSS touch no other supply net ([names [lsort -unique $touching]])"

puts "$failures failed"
exit [expr { $failures > 0 }]
