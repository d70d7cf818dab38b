# clear and preset arcs
# OpenSTA leaves the clear and preset arcs of a register out of every path by
# default, so the logic behind a register that another register resets is never
# timed. They are enabled here for the mode already read. A path through them is
# cut where its endpoint is cleared by the same assertion, because whatever such
# an endpoint samples before its own clear arrives is overwritten once it does.

set sta_preset_clear_arcs_enabled 1

namespace eval clear_arcs {
  variable cut [dict create]
  variable cells [dict create]
}

proc clear_arcs_pins {} {
  set pins {}
  foreach name {RESET_B SET_B} {
    lappend pins {*}[get_pins -quiet -hierarchical */$name]
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    dict set ::clear_arcs::cells [get_full_name $cell] $cell
  }
  return $pins
}

proc clear_arcs_name { object } {
  if { [get_property $object is_port] } {
    return [get_full_name $object]
  }
  return [get_full_name [get_cells -of_objects $object]]
}

# Registers whose clear arcs are cut pass no assertion on, and launch none
# from their own clock.
proc clear_arcs_cut { cells reason } {
  if { [llength $cells] == 0 } {
    error "clear_arcs: no cell to cut ($reason)"
  }
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if { [lsearch -exact {RESET_B SET_B} $pin_name] >= 0 } {
        set_disable_timing -from $pin_name $cell
      }
    }
    dict set ::clear_arcs::cut [get_full_name $cell] $reason
  }
}

# every register or input whose logic reaches a clear or preset pin
proc clear_arcs_sources { pins } {
  return [get_fanin -to $pins -startpoints_only -flat]
}

# registers whose clear or preset pin the logic behind each source reaches
proc clear_arcs_direct { sources } {
  set direct [dict create]
  foreach source $sources {
    if { [get_property $source is_port] } {
      set outputs [list $source]
    } else {
      set outputs [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == output"]
    }
    set registers {}
    foreach pin [get_fanout -from $outputs -flat] {
      if { [lsearch -exact {RESET_B SET_B} [get_property $pin lib_pin_name]] >= 0 } {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
    }
    dict set direct [clear_arcs_name $source] [lsort -unique $registers]
  }
  return $direct
}

# registers that an assertion from a source clears, through every register
# that passes it on
proc clear_arcs_reached { direct source_name } {
  set reached [dict create]
  set queue [list $source_name]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue name]
    if { ![dict exists $direct $name] } {
      continue
    }
    foreach register [dict get $direct $name] {
      if { ![dict exists $reached $register] } {
        dict set reached $register 1
        if { ![dict exists $::clear_arcs::cut $register] } {
          lappend queue $register
        }
      }
    }
  }
  return [dict keys $reached]
}

# data inputs of registers, leaving their clocks and their own recovery and
# removal checks timed
proc clear_arcs_data_pins { registers } {
  set pins {}
  foreach register $registers {
    foreach pin [get_pins -of_objects [dict get $::clear_arcs::cells $register] -filter "direction == input"] {
      if { [lsearch -exact {RESET_B SET_B CLK GATE GATE_N} [get_property $pin lib_pin_name]] < 0 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# enable pins of clock gates whose every sink a set of registers holds, since
# a late enable there only clocks registers that the same assertion clears
proc clear_arcs_gate_pins { registers } {
  if { ![info exists ::clear_arcs::gates] } {
    set ::clear_arcs::gates [dict create]
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ *lgcp*"] {
      set sinks {}
      # The tree's dummy loads end on an open output.
      foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only -flat] {
        if { [get_property $pin direction] != "output" } {
          lappend sinks [get_full_name [get_cells -of_objects $pin]]
        }
      }
      dict set ::clear_arcs::gates [get_full_name $gate] [list $gate [lsort -unique $sinks]]
    }
  }
  set held [dict create]
  foreach register $registers {
    dict set held $register 1
  }
  set pins {}
  dict for {name entry} $::clear_arcs::gates {
    lassign $entry gate sinks
    set all [expr { [llength $sinks] > 0 }]
    foreach sink $sinks {
      if { ![dict exists $held $sink] } {
        set all 0
        break
      }
    }
    if { $all } {
      lappend pins {*}[get_pins -of_objects $gate -filter "direction == input && lib_pin_name != CLK"]
    }
  }
  return $pins
}

# forwarded clocks whose own register a set of registers holds
proc clear_arcs_clocks { registers } {
  set held [dict create]
  foreach register $registers {
    dict set held $register 1
  }
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { ![get_property $source is_port] || [get_property $source direction] != "output" } {
        continue
      }
      foreach pin [get_fanin -to $source -startpoints_only -flat] {
        if { ![get_property $pin is_port] && [dict exists $held [get_full_name [get_cells -of_objects $pin]]] } {
          lappend clocks $clock
          break
        }
      }
    }
  }
  return [lsort -unique $clocks]
}

# Paths from each source through a clear pin to a register that the same
# assertion clears, to a clock gate that clocks only such registers, or to an
# output timed against a forwarded clock whose register it clears, are cut.
# Returns source, cleared registers, gate pins and clocks.
proc clear_arcs_apply {} {
  set pins [clear_arcs_pins]
  set sources [clear_arcs_sources $pins]
  set direct [clear_arcs_direct $sources]
  set summary {}
  set cut_cells [lmap name [dict keys $::clear_arcs::cut] { dict get $::clear_arcs::cells $name }]
  if { [llength $cut_cells] > 0 } {
    set outputs {}
    dict for {name cell} $::clear_arcs::cells {
      if { ![dict exists $::clear_arcs::cut $name] } {
        lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set_false_path -from $cut_cells -through $outputs
  }
  foreach source $sources {
    set name [clear_arcs_name $source]
    set reached [clear_arcs_reached $direct $name]
    set clocks [clear_arcs_clocks $reached]
    if { [llength $reached] > 0 } {
      set gate_pins [clear_arcs_gate_pins $reached]
      set_false_path -from $source -through $pins -to [concat [clear_arcs_data_pins $reached] $gate_pins]
    }
    if { [llength $clocks] > 0 } {
      set_false_path -from $source -through $pins -to $clocks
    }
    lappend summary [list $name [llength $reached] [expr { [llength $reached] > 0 ? [llength $gate_pins] : 0 }] \
                       [lmap clock $clocks { get_name $clock }]]
  }
  return $summary
}
