set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# group contents
# Every group holds the gates of a changed condition, two reset flops with scan
# for a changed counter or register bit, and two buffers strong enough to cross
# a region. Every input is tied low, at most 8 pins a tie cell.
set group_mix {
  nand sg13g2_nand2_1 4
  nor sg13g2_nor2_1 4
  aoi sg13g2_a21oi_1 2
  inv sg13g2_inv_1 4
  mux sg13g2_mux2_1 2
  xor sg13g2_xor2_1 2
  buf sg13g2_buf_4 2
  flop sg13g2_sdfrbp_1 2
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# regions by register names, and their groups
# One group is given for each 1,000 placed cells of a region, and one at least.
set regions {
  col0 {u_col0.* u_pad_col0*} 2
  col1 {u_col1.* u_pad_col1*} 2
  col2 {u_col2.* u_pad_col2*} 2
  col3 {u_col3.* u_pad_col3*} 2
  receiver {u_cdr* u_framer* u_deskew* lane_lock*} 10
  pixel {u_pkt_dec* u_line_wr* u_line_ctl*} 2
  config {u_cfg_*} 1
  clock {u_clk_*} 1
}

# registers of each region on a 50 um grid
set bin [expr { 50 * $dbu }]
set registers [dict create]
set region_registers [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {fill|tap|antenna|decap} [$master getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic [list $x $y]
  if { [$master findMTerm CLK] eq "NULL" || [$master findMTerm GATE] ne "NULL" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns groups} $regions {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict lappend registers "[expr { $x / $bin }] [expr { $y / $bin }]" $region
        dict lappend region_registers $region [list $x $y]
        break
      }
    }
  }
}

# Every cell goes to the region with the most registers in the nearest ring of
# bins that holds any.
proc bin_region { registers column row } {
  for { set ring 0 } { $ring < 60 } { incr ring } {
    set found {}
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      for { set dy -$ring } { $dy <= $ring } { incr dy } {
        set key "[expr { $column + $dx }] [expr { $row + $dy }]"
        if { max(abs($dx), abs($dy)) == $ring && [dict exists $registers $key] } {
          lappend found {*}[dict get $registers $key]
        }
      }
    }
    if { [llength $found] > 0 } {
      set counts [lmap region [lsort -unique $found] { list [llength [lsearch -all -exact $found $region]] $region }]
      return [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $counts]] 0 1]
    }
  }
  utl::error FLW 31 "no register near bin $column $row"
}
set members [dict create]
set region_of [dict create]
foreach cell $logic {
  lassign $cell x y
  set key "[expr { $x / $bin }] [expr { $y / $bin }]"
  if { ![dict exists $region_of $key] } {
    dict set region_of $key [bin_region $registers {*}$key]
  }
  dict lappend members [dict get $region_of $key] $cell
}

# groups by halving each region's cells across its longer side
proc split_cells { cells count } {
  if { $count <= 1 } {
    return [list $cells]
  }
  set xs [lmap cell $cells { lindex $cell 0 }]
  set ys [lmap cell $cells { lindex $cell 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 1 - $axis }] $cells]]
  set first [expr { $count / 2 }]
  set cut [expr { [llength $sorted] * $first / $count }]
  return [concat [split_cells [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_cells [lrange $sorted $cut end] [expr { $count - $first }]]]
}

# Groups first go to the middles of a region's parts, in proportion to its
# logic. Further groups then go to the register farthest from any group until
# every register of the region lies within reach of one. Each group is laid
# out in rows of about 40 um from that point, and legalization moves it clear
# of the macro halo and the SRAM keep-outs.
set reach [expr { 280 * $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_width [expr { 40 * $dbu }]
set spares {}
set spare_flops {}
foreach {region patterns groups} $regions {
  if { ![dict exists $members $region] } {
    utl::error FLW 30 "no cells found for spare region $region"
  }
  set anchors {}
  foreach part [split_cells [dict get $members $region] $groups] {
    set xs [lmap cell $part { lindex $cell 0 }]
    set ys [lmap cell $part { lindex $cell 1 }]
    set middle_x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set middle_y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
    lappend anchors [lrange [lindex [lsort -integer -index 0 [lmap cell $part {
      list [expr { abs([lindex $cell 0] - $middle_x) + abs([lindex $cell 1] - $middle_y) }] {*}$cell
    }]] 0] 1 2]
  }
  while 1 {
    set farthest [lindex [lsort -integer -decreasing -index 0 [lmap register [dict get $region_registers $region] {
      list [tcl::mathfunc::min {*}[lmap anchor $anchors {
        expr { abs([lindex $register 0] - [lindex $anchor 0]) + abs([lindex $register 1] - [lindex $anchor 1]) }
      }]] {*}$register
    }]] 0]
    if { [lindex $farthest 0] <= $reach } {
      break
    }
    lappend anchors [lrange $farthest 1 2]
  }

  set index 0
  foreach anchor $anchors {
    set origin_x [expr { [lindex $anchor 0] / $site_width * $site_width }]
    set origin_y [expr { [lindex $anchor 1] / $row_height * $row_height }]

    set group "${region}_$index"
    set x $origin_x
    set y $origin_y
    set inputs {}
    foreach {kind master_name count} $group_mix {
      set master [$db findMaster $master_name]
      for { set number 0 } { $number < $count } { incr number } {
        set inst [odb::dbInst_create $block $master "spare_${group}_$kind$number"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr { $x + [$master getWidth] }]
        if { $x - $origin_x > $row_width } {
          set x $origin_x
          set y [expr { $y + $row_height }]
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            lappend inputs $iterm
          }
        }
        lappend spares $inst
        if { $kind eq "flop" } {
          lappend spare_flops $inst
        }
      }
    }

    # shared ties of the group
    # A tie net must not share its tie's name, or a SPEF node such as
    # net:12 reads as a pin of that instance (STA-1652).
    for { set first 0 } { $first < [llength $inputs] } { incr first $tie_fanout } {
      set tie_number [expr { $first / $tie_fanout }]
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie$tie_number"]
      set net [odb::dbNet_create $block "spare_${group}_tie${tie_number}_net"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr { $first + $tie_fanout - 1 }]] {
        $iterm connect $net
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr { $x + [$tie_master getWidth] }]
      $net setDoNotTouch 1
      lappend spares $tie
    }
    puts "spare group $group: $region, at ([expr { $origin_x / double($dbu) }], [expr { $origin_y / double($dbu) }]) um"
    incr index
  }
}

global_connect
detailed_placement

# The spare gates and ties are kept through repair by dont_touch. They are
# marked after global_connect, which skips the pins of a dont_touch cell. The
# tree builder stops on a flop that is dont_touch (ODB-0370), so the spare flops
# are marked only once the tree is built.
foreach inst $spares {
  if { [lsearch -exact $spare_flops $inst] < 0 } {
    $inst setDoNotTouch 1
  }
}
puts "spare cells placed: [llength $spares], flops among them: [llength $spare_flops]"
