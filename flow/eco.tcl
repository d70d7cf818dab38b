set source $::env(ECO_SOURCE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set project [file dirname [file dirname [file normalize [info script]]]]
set corners {slow fast typ}
foreach path [list $source/6_final.odb $source/6_final.sdc $::env(ECO_PLATFORM_DIR)/setRC.tcl $::env(ECO_RCX_RULES)] {
  if {![file exists $path]} {
    error "eco: $path not found"
  }
}
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# libraries and database
foreach corner $corners {
  if {[llength $::env(ECO_LIBS_$corner)] == 0} {
    error "eco: no Liberty files for the $corner corner"
  }
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty $lib
  }
}
read_db $source/6_final.odb
set block [ord::get_db_block]

# parasitics
# Extraction drops the router's patch wires from the database, which would
# then break the minimum-area rules, so it runs on a copy in a session of its
# own. The kit's extraction rules are nominal. The slow and fast corners scale
# the capacitance by 1.12 and 0.88, the spread of the kit's other rule sets.
proc extract_corners {} {
  write_db $::results/eco_extract.odb
  set ::env(EXTRACT_ODB) $::results/eco_extract.odb
  set ::env(EXTRACT_SPEF) $::results/eco_nominal.spef
  set log $::reports/eco_extract.log
  if {[catch {exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::project/flow/eco_extract.tcl >& $log} message]} {
    error "eco: extraction failed, see $log: $message"
  }
  file delete $::results/eco_extract.odb
  set spef [open $::results/eco_nominal.spef]
  set nominal [read $spef]
  close $spef
  file delete $::results/eco_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88 typ 1} {
    set count [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      error "eco: the extracted SPEF has no *C_UNIT 1 PF line"
    }
    set spef [open $::results/eco_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
  }
}
extract_corners

# modes and scenes
# Each corner gets a mode of its own. With the corners in one mode, a
# generated clock's latency mixes them (slow source latency at the fast
# corner), which showed fast hold misses of 0.4 ns on clk_port and 1.6 ns at
# the column pins that single-corner timing does not have.
# The 132 MHz grade drives the repairs, and its scenes take the corner names.
# The 120 MHz grade has the same edges on longer periods and is checked beside it.
# Every mode also times reset assertions through the clear pins of the
# registers that they reset, which sign-off leaves untimed, so that the
# repairs reach those paths.
set ::clock_tree_built 1
cd $project
foreach corner $corners {
  foreach {mode sdc} {func132 func132.sdc func func.sdc} {
    set_mode ${mode}_$corner
    source $project/constraints/$sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    source $project/flow/reset_assertion.tcl
  }
}

# Shift mode has hold paths of its own: the scan inputs against the tree's
# insertion, and functional paths between the reference and the core trees,
# which are a crossing in func.
foreach corner $corners {
  set_mode shift_$corner
  source $project/constraints/shift.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  source $project/flow/reset_assertion.tcl
}

proc read_corners {} {
  foreach corner $::corners {
    read_spef -name $corner $::results/eco_$corner.spef
    file delete $::results/eco_$corner.spef
  }
}
read_corners
foreach corner $corners {
  define_scene $corner -mode func132_$corner -liberty $::env(ECO_LIBS_$corner) -spef $corner
  define_scene func_$corner -mode func_$corner -liberty $::env(ECO_LIBS_$corner) -spef $corner
  define_scene shift_$corner -mode shift_$corner -liberty $::env(ECO_LIBS_$corner) -spef $corner
}
set scenes [concat $corners [lmap corner $corners { string cat func_ $corner }] \
  [lmap corner $corners { string cat shift_ $corner }]]

# The resizer's buffering needs the platform's wire RC in every scene. Its via
# values go into the database only now that the extraction is done.
foreach scene $scenes {
  sta::set_cmd_scene [sta::find_scene $scene]
  source $::env(ECO_PLATFORM_DIR)/setRC.tcl
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Liberty's slew and capacitance limits of a pin, where it is neither on a pad
# nor an antenna diode. Pads face the board, whose load lies beyond their own
# Liberty limits.
proc limit_violators {scene check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $scene -digits 4
  set lines [split [sta::redirect_string_end] \n]
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed line in the $check report: $line"
    }
    set pin [get_pins $name]
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isPad] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Register clock pins may see 150 ps at the typical corner, which Liberty does
# not hold them to. The limit is taken 20 ps lower, because routing the whole
# design again moved a pin from 140 to 149 ps. The slow corner's slew is the
# larger, so it picks the pins to read at the typical one.
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.13} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set line [string trim [sta::redirect_string_end]]
    if {![regexp {^\S+ \^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)$} $line -> rise fall]} {
      error "eco: unparsed slew report: $line"
    }
    if {max($rise, $fall) > 0.13} {
      lappend pins $pin
    }
  }
  return $pins
}

# Each scene must time at least the endpoints that it timed on the database as
# read, so that a change that cuts a clock stops the stage.
proc check_endpoints {scene} {
  set timed [llength [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1]]
  if {![info exists ::timed($scene)]} {
    set ::timed($scene) $timed
  } elseif {$timed < $::timed($scene)} {
    error "eco: scene $scene times $timed endpoints, $::timed($scene) on the database as read"
  }
}

proc report_scenes {title} {
  puts "eco: $title"
  foreach scene $::scenes {
    check_endpoints $scene
  }
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set slew [llength [limit_violators $corner max_slew]]
    set cap [llength [limit_violators $corner max_capacitance]]
    set clock_pins [expr {$corner eq "typ" ? [llength [slow_clock_pins]] : "-"}]
    set holds [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]
    puts [format "eco: func132 %-4s setup %7.3f ns  hold %7.3f ns (%d endpoints)  slew %d  capacitance %d  clock pins %s" \
      $corner [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      $holds $slew $cap $clock_pins]
  }
  foreach mode {func shift} {
    foreach corner $::corners {
      set scene [sta::find_scene ${mode}_$corner]
      set holds [llength [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
      puts [format "eco: %-5s %-4s setup %7.3f ns  hold %7.3f ns (%d endpoints)" $mode $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] $holds]
    }
  }
}

proc location {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $pins] / double($microns)}] [expr {$y / [llength $pins] / double($microns)}]]
}

proc driver {pin} {
  set net [get_nets -of_objects $pin]
  if {[$pin is_driver]} {
    return $pin
  }
  return [get_pins -of_objects $net -filter "direction == output"]
}

# The next drive strength of the same function (sg13g2_buf_2 to sg13g2_buf_4),
# or nothing where the cell is the strongest.
proc stronger {cell} {
  if {![regexp {^(.*)_(\d+)$} $cell -> stem drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells ${stem}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${stem}_(\\d+)\$" $name -> other] && $other > $drive && ![get_property $lib_cell dont_use]} {
      if {$best eq "" || $other < [lindex $best 0]} {
        set best [list $other $name]
      }
    }
  }
  return [lindex $best 1]
}

set buffer_count 0
# insert_buffer appends a number to the names that it is given, so the new
# cell is found again as the driver of its first load.
proc add_buffer {cell loads prefix} {
  incr ::buffer_count
  set name ${prefix}_$::buffer_count
  set load_names [lmap pin $loads { get_full_name $pin }]
  insert_buffer -buffer_cell $cell -load_pins $load_names -location [location $loads] \
    -buffer_name $name -net_name ${name}_net
  return [get_full_name [get_cells -of_objects [driver [lindex $loads 0]]]]
}

# masters as read, for the placement step
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

report_scenes "routed database as read"

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
# the flow's global-route adjustments, without its pre-route diode placement
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

set_dont_use $::env(ECO_DONT_USE)

# clock drivers over their capacitance limit
# The branch gates exist in one drive only, so such a driver gets a buffer
# that takes its whole load.
foreach corner $corners {
  foreach pin [limit_violators $corner max_capacitance] {
    if {![sta::is_clock $pin] || ![$pin is_driver]} {
      continue
    }
    # A buffer on a macro's clock output left every clock pin behind it
    # unclocked in this session (3,787 in a trial), and the pin still drove
    # its whole wire, so the stage stops there instead.
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      error "eco: the macro clock output [get_full_name $pin] is over its capacitance limit at $corner"
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set bigger [stronger $cell]
    if {$bigger ne "" && [string match sg13g2_buf_* $cell]} {
      replace_cell [get_cells -of_objects $pin] $bigger
    } else {
      add_buffer sg13g2_buf_16 $loads eco_clkbuf
    }
    puts "eco: [get_full_name $pin] ($cell) over its capacitance limit at $corner"
  }
}

# register clock pins over the typical slew limit
# A leaf buffer already at sg13g2_buf_16 whose sinks lie far apart slows the
# far ones by its wire. Each group of slow sinks within 150 um then gets a
# buffer of its own next to it. Behind a leaf buffer the new buffer is fed from
# the leaf's input, beside it, because one more stage in series put a column
# port register 0.13 ns late and broke the port skew of clk_port.
set slow_sinks [dict create]
foreach pin [slow_clock_pins] {
  dict lappend slow_sinks [get_full_name [driver $pin]] $pin
}
dict for {driver_name sinks} $slow_sinks {
  set cell [get_property [get_cells -of_objects [get_pins $driver_name]] ref_name]
  set bigger [stronger $cell]
  if {$bigger ne "" && [string match sg13g2_buf_* $cell]} {
    replace_cell [get_cells -of_objects [get_pins $driver_name]] $bigger
    puts "eco: $driver_name resized to $bigger for [llength $sinks] clock pins"
    continue
  }
  set groups {}
  foreach sink $sinks {
    lassign [location [list $sink]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [location [lindex $groups $index]] group_x group_y
      if {abs($x - $group_x) + abs($y - $group_y) < 150} {
        lset groups $index [concat [lindex $groups $index] [list $sink]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $sink]
    }
  }
  set leaf_input ""
  if {[string match sg13g2_buf_* $cell]} {
    set leaf [[sta::sta_to_db_pin [get_pins $driver_name]] getInst]
    set leaf_input [[$leaf findITerm A] getNet]
  }
  foreach group $groups {
    set buffer [add_buffer sg13g2_buf_8 $group eco_clkbuf]
    if {$leaf_input ne ""} {
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect $leaf_input
    }
  }
  puts "eco: $driver_name ($cell) drives [llength $sinks] slow clock pins, [llength $groups] buffers added"
}

# data pins over their slew or capacitance limit
# repair_design is left out. Without estimated parasitics (EST-0027) it sees no
# wire, and it buffered nets that only antenna diodes took over the fanout
# limit of 8. One of those buffers, an sg13g2_buf_1 for 14 loads, came out at
# 396 fF and 2.5 ns once routed. The drivers that the extraction shows over a
# limit are resized instead, or buffered where no stronger cell exists.
proc repair_drivers {} {
  set repaired {}
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach corner $::corners {
      foreach check {max_slew max_capacitance} {
        foreach pin [limit_violators $corner $check] {
          if {![sta::is_clock $pin]} {
            dict set drivers [get_full_name [driver $pin]] 1
          }
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {driver_name unused} $drivers {
      set inst [get_cells -of_objects [get_pins $driver_name]]
      set cell [get_property $inst ref_name]
      set bigger [stronger $cell]
      if {$bigger ne ""} {
        replace_cell $inst $bigger
        lappend repaired [get_full_name $inst]
        puts "eco: $driver_name resized from $cell to $bigger"
      } else {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver_name]] -filter "direction == input"]
        lappend repaired [get_full_name $inst] [add_buffer sg13g2_buf_8 $loads eco_drvbuf]
        puts "eco: $driver_name ($cell) buffered"
      }
    }
  }
  return $repaired
}
repair_drivers
report_scenes "after slew and capacitance repair"

# hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# The resizer can leave a few endpoints (RSZ-0064). Each gets a delay cell in
# front of it, as long as its setup slack takes the cell.
proc hold_cells {} {
  set added {}
  for {set round 0} {$round < 3} {incr round} {
    set ends {}
    foreach scene $::scenes {
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
          continue
        }
        if {[get_property $pin slack_max] > 1.0 && [lsearch -exact $ends $pin] < 0} {
          lappend ends $pin
        }
      }
    }
    if {[llength $ends] == 0} {
      break
    }
    foreach pin $ends {
      lappend added [add_buffer sg13g2_dlygate4sd3_1 [list $pin] eco_hold]
    }
    puts "eco: [llength $ends] hold endpoints given a delay cell"
  }
  return $added
}
hold_cells

# setup
# Routing the whole design again cost the worst path 0.13 ns in 2.0, so setup
# is repaired to a margin that covers it.
set setup_margin $::env(ECO_SETUP_MARGIN)
if {min([sta::worst_slack_scene [sta::find_scene slow] max], [sta::worst_slack_scene [sta::find_scene shift_slow] max]) < $setup_margin * 1e-9} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

report_scenes "after timing repair"

# receiver macro outputs
# A hold cell put on the sample bus is a gate that the receiver drives, and the
# receiver's abstract carries no antenna figures, so the kit's deck that counts
# a diode only from the layer that joins it found two such cells over the
# ratio. Every cell input on a net that the receiver drives gets an antenna
# diode beside it unless one lies within 5 um.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr { 5 * [$block getDbUnitsPerMicron] }]
set afe_diodes 0
foreach macro_pin [[$block findInst u_afe] getITerms] {
  set net [$macro_pin getNet]
  if { ![$macro_pin isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set diodes {}
  set sinks {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    lassign [$term getAvgXY] found x y
    if { [[$term getInst] getMaster] eq $diode_master } {
      lappend diodes [list $x $y]
    } else {
      lappend sinks [list $x $y]
    }
  }
  foreach sink $sinks {
    lassign $sink x y
    set near 0
    foreach diode $diodes {
      lassign $diode diode_x diode_y
      if { abs($diode_x - $x) + abs($diode_y - $y) <= $reach } {
        set near 1
      }
    }
    if { $near } {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master antenna_afe_eco_$afe_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes [list $x $y]
    incr afe_diodes
  }
}
puts "eco: $afe_diodes antenna diodes beside gates that the receiver drives"

# placement
# Cells that kept their place and master are locked while the new and resized
# cells are legalized, so that no routed neighbour moves.
proc place_changed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name] &&
        [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_changed
check_placement -verbose

# routing
# The router misreads its own wires on this database. Off-grid macro and pad
# pins stopped it with DRT-1010 (non-orthogonal wire), and with those nets
# cleared it still saw 168,000 violations in the untouched wires. Every signal
# wire is therefore destroyed, and the whole design is routed again along the
# kept guides, which the incremental global route renews for the changed nets.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "eco: $routed nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
detailed_route {*}$route_args

# antennas
# Rerouted long nets can break the ratio again, so repair and routing repeat.
# The margin makes a repair round place diodes for nets just under the limit,
# which a later reroute tipped over it.
proc repair_routed_antennas {} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$::route_args
  }
}
repair_routed_antennas

# nets that extraction finds open
# The router can join a short Metal3 jog to its Via2 cuts in a way that
# extraction does not follow, which split two spare tie nets of a trial in two
# at every corner although LVS found them whole. Such a net is routed again,
# and the pins cut off from the driver are listed with it.
proc open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -name slow -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set nets [dict create]
  set partial 0
  set net ""
  foreach line $lines {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {^Found } $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> driver]} {
      set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]] getName]
      dict set nets $net {}
    } elseif {$partial && $net ne "" && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend nets $net $load
    }
  }
  return $nets
}

# The router repeats itself on a net routed again, so the pins that a spare
# tie net loses a second time take the nearest other tie cell of the same kind
# in the same spare group whose net has not been open.
proc share_tie {net_name loads} {
  set driver ""
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(spare_\w+_)tie\d+$} [$driver getName] -> group]} {
    return ""
  }
  lassign [$driver getLocation] x y
  set nearest ""
  foreach inst [$::block getInsts] {
    if {$inst ne $driver && [regexp "^${group}tie\\d+\$" [$inst getName]] &&
        [$inst getMaster] eq [$driver getMaster]} {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [[$iterm getNet] getName]
        }
      }
      if {$output eq "" || [dict exists $::seen_open $output]} {
        continue
      }
      lassign [$inst getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
      }
    }
  }
  if {$nearest eq ""} {
    return ""
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set other_net [$iterm getNet]
    }
  }
  # Spare cells and their tie nets are dont_touch, which is lifted for the
  # reconnection only.
  set net [$::block findNet $net_name]
  set kept [list $net [$net isDoNotTouch] $other_net [$other_net isDoNotTouch]]
  $net setDoNotTouch 0
  $other_net setDoNotTouch 0
  foreach load $loads {
    lassign [split $load /] inst_name pin_name
    set inst [$::block findInst $inst_name]
    set inst_kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $other_net
    $inst setDoNotTouch $inst_kept
  }
  foreach {object flag} $kept {
    $object setDoNotTouch $flag
  }
  puts "eco: [llength $loads] pins of $net_name moved to [$nearest getName]"
  return [$other_net getName]
}

# setup on the new wires
# The full reroute cost a reset-assertion path across the die 0.43 ns in a
# trial, more than the margin of the first repair. Cells on paths that miss are
# then resized in place, with no new cell and no pin swap, so that only the nets
# of the resized cells are routed again.
proc repair_setup_routed {} {
  set worst 0
  foreach scene $::scenes {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $scene] max])}]
  }
  if {$worst >= 0} {
    return {}
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  puts "eco: [llength $resized] cells resized for setup after routing"
  return $resized
}

# electrical and hold on the new wires
# The full reroute moves long wires. A few drivers that met their slew limit
# on the old wires came out over it, and one fast hold path lost 53 ps. The
# routed design is extracted again, those drivers are resized, hold misses
# get a delay cell, and only the changed nets are routed again.
set seen_open [dict create]
for {set round 0} {$round < 5} {incr round} {
  extract_corners
  read_corners
  report_scenes "routed, electrical round $round"
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set repaired [concat [repair_setup_routed] [repair_drivers] [hold_cells]]
  set open_loads [open_nets]
  set open [dict keys $open_loads]
  foreach name [dict keys $open_loads] {
    if {[dict exists $seen_open $name]} {
      set shared [share_tie $name [dict get $open_loads $name]]
      if {$shared ne "" && [lsearch -exact $open $shared] < 0} {
        lappend open $shared
      }
    }
    dict set seen_open $name 1
  }
  if {[llength $repaired] == 0 && [llength $open] == 0} {
    global_route -end_incremental
    break
  }
  place_changed
  set nets [lmap name $open { $block findNet $name }]
  foreach name $repaired {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: changed cell $name not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $repaired] cells changed after routing, [llength $open] nets open in extraction,\
    [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args
  repair_routed_antennas
}

# The last round may have changed cells, so the routed design is timed once
# more, and the stage stops on any miss.
extract_corners
read_corners
report_scenes "routed"
# An open net is left to sign-off's parasitics check and LVS.
set open [dict keys [open_nets]]
puts "eco: [llength $open] nets open in extraction after routing [join $open]"
foreach scene $scenes {
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
    if {$slack < 0} {
      error "eco: $scene $check misses by [format %.3f [expr {-$slack * 1e9}]] ns after routing"
    }
  }
}

check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set report [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco: $violations routing violations remain, see $reports/eco_route_drc.rpt"
}

# fill and supplies
# Decap cells break M1.b next to the signal wires, as in the flow.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $results/6_1_fill.odb
file copy -force $source/6_final.sdc $results/6_1_fill.sdc
