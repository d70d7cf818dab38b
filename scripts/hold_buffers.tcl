suppress_message STA 1212
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $::env(HOLD_SPEF)
set_cmd_units -time ns -capacitance fF
report_worst_slack -min -digits 4

set block [ord::get_db_block]
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set report [open $::env(HOLD_REPORT) w]
proc out { text } {
  puts $::report $text
  puts $text
}
out "mode $::env(HOLD_MODE) corner $::env(HOLD_CORNER) database $::env(HOLD_ODB)"

# hold buffers by kind
# The flow's repair_timing and the one in eco.tcl both name their buffers
# hold<n>, so those of the ECO are the ones missing from the database it
# started from. eco.tcl names its own delay cells eco_hold_<n>.
set before {}
if { [info exists ::env(HOLD_BASE)] && $::env(HOLD_BASE) ne "" } {
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(HOLD_BASE)
  foreach inst [[[$base getChip] getBlock] getInsts] {
    if { [regexp {^hold\d+$} [$inst getName]] } {
      dict set before [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $base
}
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^hold\d+$} $name] } {
    set kind [expr { [dict size $before] == 0 ? "repair" : [dict exists $before $name] ? "flow" : "eco_repair" }]
  } elseif { [string match eco_hold_* $name] } {
    set kind eco_cell
  } else {
    continue
  }
  dict set buffers $name $kind
}

set kinds {}
dict for {name kind} $buffers {
  set master [[$block findInst $name] getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $microns / $microns }]
  dict lappend kinds $kind [list [$master getName] $area]
}
out "\nkind        count     area um2  masters"
dict for {kind cells} $kinds {
  set masters {}
  set total 0.0
  foreach cell $cells {
    dict incr masters [lindex $cell 0]
    set total [expr { $total + [lindex $cell 1] }]
  }
  set masters [lsort -stride 2 -index 1 -integer -decreasing $masters]
  out [format "%-10s %6d %12.1f  %s" $kind [llength $cells] $total $masters]
}

# regions
proc region { name } {
  switch -regexp -matchvar match -- $name {
    {^u_col(\d)\.} { return col[lindex $match 1] }
    {^u_(cdr|framer|deskew)} { return receiver }
    {^u_(pkt_dec|line_)} { return pixel }
    {^u_cfg_} { return config }
    {^u_clk_} { return clock }
  }
  return other
}

set grid 100.0
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if { [string match _* $name] } {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $microns }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $microns }]
  dict lappend registers "[expr { int($x / $grid) }],[expr { int($y / $grid) }]" [list $x $y $name]
}

proc nearest { x y } {
  set column [expr { int($x / $::grid) }]
  set row [expr { int($y / $::grid) }]
  set best ""
  set distance 1e9
  for { set ring 0 } { $ring < 40 && ($ring - 1) * $::grid < $distance } { incr ring } {
    for { set i [expr { $column - $ring }] } { $i <= $column + $ring } { incr i } {
      for { set j [expr { $row - $ring }] } { $j <= $row + $ring } { incr j } {
        if { max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $::registers $i,$j] } {
          continue
        }
        foreach register [dict get $::registers $i,$j] {
          lassign $register rx ry name
          set d [expr { hypot($rx - $x, $ry - $y) }]
          if { $d < $distance } {
            set distance $d
            set best $name
          }
        }
      }
    }
  }
  return $best
}

set bins {}
set bin_regions {}
set regions {}
set place {}
dict for {name kind} $buffers {
  set box [[$block findInst $name] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $microns }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $microns }]
  set register [nearest $x $y]
  set area [region $register]
  set bin "[expr { int($x / 200) * 200 }] [expr { int($y / 200) * 200 }]"
  dict incr bins $bin
  dict incr regions $area
  dict set bin_regions $bin $area [expr { [dict exists $bin_regions $bin $area] ? [dict get $bin_regions $bin $area] + 1 : 1 }]
  dict set place $name [list [format %.1f $x] [format %.1f $y] $area $register]
}
out "\nregion of the nearest named register"
foreach {area count} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
  out [format "  %-10s %5d" $area $count]
}
out "\n200 um bins, top ten (lower left corner in um)"
foreach {bin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bins] 0 19] {
  set mix [lsort -stride 2 -index 1 -integer -decreasing [dict get $bin_regions $bin]]
  out [format "  %4d %4d  %4d  %s" {*}$bin $count $mix]
}

# clock branches
# A register's branch is the outermost named clock gate above it. Under a
# gate that synthesis inferred it is the tree buffer driving that gate, and
# without a gate the buffer right below the root buffer.
set branch_of_net {}
proc branch { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return none
  }
  set key [$net getName]
  if { [dict exists $::branch_of_net $key] } {
    return [dict get $::branch_of_net $key]
  }
  set chain {}
  set source [expr { [$iterm getIoType] eq "OUTPUT" ? [[$iterm getInst] getName] : "none" }]
  while { $net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *lgcp* $master] } {
      set next CLK
    } elseif { [regexp {_(buf|inv)_\d+$} $master] } {
      set next A
    } else {
      set source [$inst getName]
      break
    }
    set chain [linsert $chain 0 [list [$inst getName] [string match *lgcp* $master]]]
    set net [[$inst findITerm $next] getNet]
  }
  set found ""
  set index 0
  foreach link $chain {
    lassign $link name gate
    if { $gate && ![string match _* $name] } {
      set found [string map {.u_icg {}} $name]
      break
    }
    if { $gate } {
      set found [lindex $chain [expr { max($index - 1, 0) }] 0]
      break
    }
    incr index
  }
  if { $found eq "" } {
    set found [expr { [llength $chain] ? [lindex $chain [expr { min(1, [llength $chain] - 1) }] 0] : $source }]
  }
  dict set ::branch_of_net $key $found
  return $found
}

set clock_pins {}
set insertion {}
foreach pin [all_registers -clock_pins] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  dict lappend clock_pins $cell $pin
  # Insertion is taken midway between early and late, as sign-off's clock
  # check takes it, on the pin edge that follows the clock's rising edge. That
  # is the falling one behind an inverter, and it is the earlier of the two late
  # arrivals.
  set arrivals [lmap key {min_rise max_rise min_fall max_fall} { get_property $pin arrival_$key }]
  if { [llength [lmap value $arrivals { if { ![string is double -strict $value] || abs($value) > 1e6 } { set value } else continue }]] } {
    continue
  }
  lassign $arrivals early_rise late_rise early_fall late_fall
  set arrival [expr { $late_rise <= $late_fall ? ($early_rise + $late_rise) / 2.0 : ($early_fall + $late_fall) / 2.0 }]
  dict lappend insertion [branch [sta::sta_to_db_pin $pin]] $arrival
}

proc stats { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / $count }]
  return [list $count $mean [lindex $sorted 0] [lindex $sorted [expr { $count / 2 }]] [lindex $sorted end]]
}

out "\nbranch insertion, clock arrival at the register clock pins (ns)"
out [format "  %-34s %5s %7s %7s %7s" branch sinks mean min max]
set means {}
dict for {name values} $insertion {
  lassign [stats $values] count mean low middle high
  dict set means $name $mean
}
foreach {name mean} [lsort -stride 2 -index 1 -real $means] {
  lassign [stats [dict get $insertion $name]] count mean low middle high
  out [format "  %-34s %5d %7.3f %7.3f %7.3f" $name $count $mean $low $high]
}

# worst hold path through each buffer
set options {-format full -digits 4}
sta::parse_report_path_options hold_buffers options full 1
set table [open [file rootname $::env(HOLD_REPORT)].tsv w]
puts $table [join {buffer kind master x y region register endpoints slack launch capture skew launch_branch capture_branch endpoint crpr} \t]
set rows {}
dict for {name kind} $buffers {
  set pin [get_pins $name/X]
  set endpoints [llength [get_fanout -from $pin -endpoints_only -flat]]
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -sort_by_slack] 0]
  set row [list $name $kind [get_property [get_cells $name] ref_name] {*}[dict get $place $name] $endpoints]
  if { $path_end eq "" } {
    lappend row - - - - - - - -
    puts $table [join $row \t]
    lappend rows $row
    continue
  }

  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  set split [string first "data arrival time" $text]
  set launch 0.0
  set capture 0.0
  regexp {([-\d.]+)\s+[-\d.]+\s+clock network delay} [string range $text 0 $split] -> launch
  regexp {([-\d.]+)\s+[-\d.]+\s+clock network delay} [string range $text $split end] -> capture
  set crpr 0.0
  regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr

  set start [get_property $path_end startpoint]
  set launch_branch port
  if { ![$start is_top_level_port] } {
    set cell [get_full_name [get_cells -of_objects $start]]
    if { [dict exists $clock_pins $cell] } {
      set pins [dict get $clock_pins $cell]
      set prefix [lindex [split [get_name $start] _] 0]
      set chosen [lindex $pins 0]
      foreach other $pins {
        if { [string match ${prefix}_* [get_name $other]] } {
          set chosen $other
        }
      }
      set launch_branch [branch [sta::sta_to_db_pin $chosen]]
    } else {
      set launch_branch macro
    }
  }
  if { [catch { get_property $path_end endpoint_clock_pin } end_clock_pin] || $end_clock_pin in {NULL {}} } {
    set capture_branch "port [get_name [get_property $path_end endpoint_clock]]"
  } else {
    set capture_branch [branch [sta::sta_to_db_pin $end_clock_pin]]
  }
  lappend row [format %.4f [get_property $path_end slack]] $launch $capture [format %.4f [expr { $capture - $launch }]] \
    $launch_branch $capture_branch [get_full_name [$path_end pin]] $crpr
  puts $table [join $row \t]
  lappend rows $row
}
close $table

# skew summary
set timed [lmap row $rows { if { [lindex $row 11] eq "-" } continue; set row }]
out "\ncapture minus launch clock arrival of the worst hold path through each buffer"
out "  timed [llength $timed] of [llength $rows], no hold path in this mode [expr { [llength $rows] - [llength $timed] }]"
set edges {-1e9 0.0 0.1 0.2 0.4 0.8 1.2 1e9}
foreach kind [dict keys $kinds] {
  set skews [lmap row $timed { if { [lindex $row 1] ne $kind } continue; lindex $row 11 }]
  if { [llength $skews] == 0 } {
    continue
  }
  set counts {}
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set low [lindex $edges $i]
    set high [lindex $edges $i+1]
    lappend counts [llength [lmap skew $skews { if { $skew < $low || $skew >= $high } continue; set skew }]]
  }
  lassign [stats $skews] count mean low middle high
  out [format "  %-10s %5d  median %6.3f  mean %6.3f  <0 %d  0-0.1 %d  0.1-0.2 %d  0.2-0.4 %d  0.4-0.8 %d  0.8-1.2 %d  >1.2 %d" \
    $kind $count $middle $mean {*}$counts]
}

set same {}
set across {}
foreach row $timed {
  if { [lindex $row 12] eq [lindex $row 13] } {
    lappend same [lindex $row 11]
  } else {
    lappend across [lindex $row 11]
  }
}
foreach {label skews} [list "same branch" $same "across branches" $across] {
  if { [llength $skews] } {
    lassign [stats $skews] count mean low middle high
    set wide [llength [lmap skew $skews { if { $skew < 0.2 } continue; set skew }]]
    out [format "  %-16s %5d  median %6.3f  over 0.2 ns %d" $label $count $middle $wide]
  }
}

out "\nby capture branch: buffers, median skew, over 0.2 ns, insertion of the branch, main launch branches"
set groups {}
foreach row $timed {
  dict lappend groups [lindex $row 13] $row
}
set sizes {}
dict for {name members} $groups {
  dict set sizes $name [llength $members]
}
foreach {name size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
  set members [dict get $groups $name]
  set skews [lmap row $members { lindex $row 11 }]
  lassign [stats $skews] count mean low middle high
  set wide [llength [lmap skew $skews { if { $skew < 0.2 } continue; set skew }]]
  set launches {}
  foreach row $members {
    dict incr launches [lindex $row 12]
  }
  set launches [lrange [lsort -stride 2 -index 1 -integer -decreasing $launches] 0 5]
  set branch_mean [expr { [dict exists $means $name] ? [format %.3f [dict get $means $name]] : "-" }]
  out [format "  %-34s %5d %7.3f %5d  %6s  %s" $name $size $middle $wide $branch_mean $launches]
}

out "\nlaunch to capture branch pairs, top fifteen: buffers, median skew"
set pairs {}
foreach row $timed {
  dict lappend pairs "[lindex $row 12] -> [lindex $row 13]" [lindex $row 11]
}
set sizes {}
dict for {pair skews} $pairs {
  dict set sizes $pair [llength $skews]
}
foreach {pair size} [lrange [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0 29] {
  lassign [stats [dict get $pairs $pair]] count mean low middle high
  out [format "  %-60s %5d %7.3f" $pair $size $middle]
}
close $report
