suppress_message STA 1212
set inputs [concat $::env(CENSUS_LIBS) [list $::env(CENSUS_ODB) $::env(CENSUS_SDC) $::env(CENSUS_SPEF)]]
foreach {label path} $::env(CENSUS_STAGES) {
  lappend inputs $path
}
foreach path $inputs {
  if { ![file exists $path] } {
    error "census: $path not found"
  }
}
foreach lib $::env(CENSUS_LIBS) {
  read_liberty $lib
}
read_db $::env(CENSUS_ODB)
read_sdc $::env(CENSUS_SDC)

# clocks and checks as at sign-off
foreach clock [all_clocks] {
  if { ![get_property $clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CENSUS_SPEF)
set_cmd_units -time ns -capacitance fF

set mode $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)
set table [open $::env(CENSUS_TABLE).part w]
proc row { args } {
  puts $::table [join $args \t]
}
proc ns { value } {
  return [format %.4f $value]
}
row session $mode $corner $::env(CENSUS_ODB) $::env(CENSUS_SPEF)

# hold and repair buffers
# The set is that of the power breakdown's class: a buffer or delay cell that
# is no register, lies outside the clock network and drives at least one pin.
set block [ord::get_db_block]
set census [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(buf_\d+|dly\w+)$} $master] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] < 2 } {
    continue
  }
  if { [llength [get_property [get_pins [$inst getName]/X] clocks]] > 0 } {
    continue
  }
  dict set census [$inst getName] $master
}
set hold_cells [dict filter $census script { name master } { regexp {^(eco_)?hold} $name }]
set hold_pins [lmap name [dict keys $hold_cells] { get_pins $name/X }]

# clock network delay at each end of a path, and the delay of the hold cells
# on it, from its report
proc arrivals { end } {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set split [string first "data arrival time" $text]
  set launch -
  set capture -
  regexp {([-\d.]+)\s+[-\d.]+\s+clock network delay} [string range $text 0 $split] -> launch
  regexp {([-\d.]+)\s+[-\d.]+\s+clock network delay} [string range $text $split end] -> capture
  set held 0.0
  foreach {line delay name} [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)/X \(} \
                               [string range $text 0 $split]] {
    if { [dict exists $::hold_cells $name] } {
      set held [expr { $held + $delay }]
    }
  }
  return [list $launch $capture [ns $held]]
}
set options {-format full -fields {input_pins} -digits 4}
sta::parse_report_path_options census options full 1

proc clock_name { clock } {
  if { $clock eq "NULL" || $clock eq "" } {
    return -
  }
  return [get_name $clock]
}

proc describe { end } {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  lassign [arrivals $end] launch capture held
  return [list [ns [get_property $end slack]] [clock_name [get_property $end startpoint_clock]] \
            [clock_name [$end target_clk]] [$end check_role] $launch $capture $held $start $finish]
}

# classes
# A path may belong to several classes. Each class gives its worst path, and
# every endpoint counts in the classes of its own worst path. The rest are the
# endpoints whose worst path is in none.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set loop_cells [get_cells {u_cdr* u_framer* u_deskew*}]
set afe_cell [get_cells u_afe]
set queries [list hold_cells [list -through $hold_pins]]
if { $mode ne "shift" } {
  lappend queries \
    core_to_port [list -from [get_clocks clk_core] -to [get_clocks clk_port]] \
    port_to_core [list -from [get_clocks clk_port] -to [get_clocks clk_core]] \
    loop_logic [list -from $loop_cells] \
    loop_logic [list -to $loop_cells] \
    sram [list -from $sram_cells] \
    sram [list -to $sram_cells] \
    afe_outputs [list -from $afe_cell] \
    afe_inputs [list -to $afe_cell] \
    pad_outputs [list -to [all_outputs]]
}

proc path_classes { end } {
  set classes {}
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [$end target_clk]]
  set start [get_property $end startpoint]
  set finish [$end pin]
  foreach pin [[$end path] pins] {
    if { ![$pin is_top_level_port] && [dict exists $::hold_cells [get_full_name [$pin instance]]] } {
      lappend classes hold_cells
      break
    }
  }
  if { $launch eq "clk_core" && $capture eq "clk_port" } {
    lappend classes core_to_port
  } elseif { $launch eq "clk_port" && $capture eq "clk_core" } {
    lappend classes port_to_core
  }
  set owners {}
  foreach pin [list $start $finish] {
    lappend owners [expr { [$pin is_top_level_port] ? "" : [get_full_name [$pin instance]] }]
  }
  lassign $owners from to
  if { [regexp {^u_(cdr|framer|deskew)} $from] || [regexp {^u_(cdr|framer|deskew)} $to] } {
    lappend classes loop_logic
  }
  foreach name [list $from $to] {
    if { $name ne "" && [string match RM_IHPSG13_* [get_property [get_cells $name] ref_name]] } {
      lappend classes sram
      break
    }
  }
  if { $from eq "u_afe" } {
    lappend classes afe_outputs
  }
  if { $to eq "u_afe" } {
    lappend classes afe_inputs
  }
  if { [$finish is_top_level_port] } {
    lappend classes pad_outputs
  }
  if { [llength $classes] == 0 } {
    set classes rest
  }
  return $classes
}

# The timer frees the paths of a search at the next one, so each list is read
# before the next query.
foreach side {max min} {
  set wns ""
  set total 0.0
  set failing 0
  set counted [dict create]
  set worst [dict create]
  set rest ""
  set failed {}
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $paths {
    set slack [get_property $end slack]
    if { $wns eq "" || $slack < $wns } {
      set wns $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
      lappend failed $end
    }
    foreach class [path_classes $end] {
      dict incr counted "$class endpoints"
      if { $slack < 0 } {
        dict incr counted "$class failing"
      }
      if { $class eq "rest" && ($rest eq "" || $slack < [get_property $rest slack]) } {
        set rest $end
      }
    }
  }
  row summary $side [expr { $wns eq "" ? "-" : [ns $wns] }] [ns $total] $failing [llength $paths]
  foreach end $failed {
    row failing $side {*}[describe $end]
  }
  if { $rest ne "" } {
    dict set worst rest [describe $rest]
  }

  foreach {class arguments} $queries {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments] 0]
    if { $end eq "" } {
      continue
    }
    if { ![dict exists $worst $class] || [get_property $end slack] < [lindex [dict get $worst $class] 0] } {
      dict set worst $class [describe $end]
    }
  }
  foreach class {hold_cells core_to_port port_to_core loop_logic sram afe_outputs afe_inputs pad_outputs rest} {
    set endpoints [expr { [dict exists $counted "$class endpoints"] ? [dict get $counted "$class endpoints"] : 0 }]
    set failing [expr { [dict exists $counted "$class failing"] ? [dict get $counted "$class failing"] : 0 }]
    if { [dict exists $worst $class] } {
      row class $side $class $endpoints $failing {*}[dict get $worst $class]
    } else {
      row class $side $class $endpoints $failing - - - - - - - - -
    }
  }
}

# cells by session
# A cell belongs to the earliest stage database from which on every later one
# holds its name, so that a name freed and taken again counts where it was
# taken. Cells in none of them were added by the stage that wrote the analysed
# database.
if { $::env(CENSUS_CELLS) } {
  set stages {}
  foreach {label path} $::env(CENSUS_STAGES) {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $path
    set names [dict create]
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      dict set names [$inst getName] 1
    }
    odb::dbDatabase_destroy $stage_db
    set stages [linsert $stages 0 $label $names]
  }
  proc session { name } {
    set found $::env(CENSUS_LAST_SESSION)
    foreach {label names} $::stages {
      if { ![dict exists $names $name] } {
        break
      }
      set found $label
    }
    return $found
  }

  # The placer's buffers carry no reason in their names. Each tree of them
  # is counted as fanout repair when it drives more loads than the Liberty
  # fanout limit of 8, otherwise as slew, capacitance or length repair.
  set placer_trees [dict create]
  proc placer_tree_loads { inst } {
    set top $inst
    while { 1 } {
      set driver [[[$top findITerm A] getNet] getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^place\d+$} [[$driver getInst] getName]] } {
        break
      }
      set top [$driver getInst]
    }
    if { [dict exists $::placer_trees [$top getName]] } {
      return [dict get $::placer_trees [$top getName]]
    }
    set loads 0
    set pending [list $top]
    while { [llength $pending] > 0 } {
      set buffer [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set load [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$load getMaster] getType] eq "CORE_ANTENNACELL" } {
          continue
        }
        if { [regexp {^place\d+$} [$load getName]] } {
          lappend pending $load
        } else {
          incr loads
        }
      }
    }
    dict set ::placer_trees [$top getName] $loads
    return $loads
  }

  proc repair_cause { name } {
    switch -regexp -- $name {
      {^(eco_)?hold} { return hold }
      {^fanout\d+$} { return fanout }
      {^load_slew\d+$} { return slew }
      {^max_cap\d+$} { return capacitance }
      {^wire\d+$} { return long_wire }
      {^u_pad_\w+_fanout\d+$} { return pad_net }
      {^(rebuffer|split)\d+$} { return setup }
      {^eco_drvbuf} { return slew_or_capacitance }
      {^place\d+$} {
        set loads [placer_tree_loads [$::block findInst $name]]
        return [expr { $loads > 8 ? "fanout" : "slew_capacitance_or_length" }]
      }
    }
    return other
  }

  proc hold_path { pin } {
    set end [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -sort_by_slack] 0]
    if { $end eq "" } {
      return [list - - - - - - - - -]
    }
    return [describe $end]
  }

  set held [dict create]
  dict for {name master} $census {
    set record [list [session $name] [repair_cause $name] $master]
    if { [dict exists $hold_cells $name] } {
      lappend record {*}[hold_path [get_pins $name/X]]
    }
    dict set held $name $record
  }

  # Every hold cell is then given a delay of zero, and the worst hold path
  # through each is timed again. The cells keep their pin loads and wires.
  dict for {name master} $hold_cells {
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/X] 0
  }
  dict for {name record} $held {
    if { [dict exists $hold_cells $name] } {
      set without [hold_path [get_pins $name/X]]
      row cell $name {*}$record [lindex $without 0] [lindex $without 8]
    } else {
      row cell $name {*}$record
    }
  }
  row cells [dict size $census] [dict size $hold_cells]
}

row end
close $table
file rename -force $::env(CENSUS_TABLE).part $::env(CENSUS_TABLE)
puts "census: $mode $corner written to $::env(CENSUS_TABLE)"
