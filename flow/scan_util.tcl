proc pad_core_net { port_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 10 "no port $port_name"
  }
  foreach iterm [[$port getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if { $core_pin != "NULL" } {
      return [$core_pin getNet]
    }
  }
  utl::error FLW 11 "no pad on port $port_name"
}

proc tie_driven { net } {
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc remove_idle_ties { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

# logic regions
# A register belongs to the region named for its unit, and a spare to the
# region in its group's name. The few registers that synthesis leaves without
# a unit's name take the region with the most named registers in the nearest
# ring of 50 um bins that holds any, the rule that places the spare groups.
set ::logic_regions {
  col0 {u_col0.* u_pad_col0*}
  col1 {u_col1.* u_pad_col1*}
  col2 {u_col2.* u_pad_col2*}
  col3 {u_col3.* u_pad_col3*}
  receiver {u_cdr* u_framer* u_deskew* lane_lock*}
  pixel {u_pkt_dec* u_line_wr* u_line_ctl*}
  config {u_cfg_*}
  clock {u_clk_*}
}

proc named_region { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^spare_([a-z0-9]+)_\d+_} $name -> group_region] && [dict exists $::logic_regions $group_region] } {
    return $group_region
  }
  foreach {region patterns} $::logic_regions {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $region
      }
    }
  }
  return ""
}

proc nearest_region { binned column row } {
  for { set ring 0 } { $ring < 60 } { incr ring } {
    set found {}
    for { set dx -$ring } { $dx <= $ring } { incr dx } {
      for { set dy -$ring } { $dy <= $ring } { incr dy } {
        set key "[expr { $column + $dx }] [expr { $row + $dy }]"
        if { max(abs($dx), abs($dy)) == $ring && [dict exists $binned $key] } {
          lappend found {*}[dict get $binned $key]
        }
      }
    }
    if { [llength $found] > 0 } {
      set counts [lmap region [lsort -unique $found] { list [llength [lsearch -all -exact $found $region]] $region }]
      return [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $counts]] 0 1]
    }
  }
  utl::error FLW 40 "no named register near bin $column $row"
}

# region of every register, by instance name
proc register_regions { } {
  set block [ord::get_db_block]
  set bin [expr { 50 * [$block getDbUnitsPerMicron] }]
  set regions [dict create]
  set binned [dict create]
  set unnamed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GATE] ne "NULL" } {
      continue
    }
    set region [named_region [$inst getName]]
    if { $region eq "" } {
      lappend unnamed $inst
      continue
    }
    dict set regions [$inst getName] $region
    if { ![string match spare_* [$inst getName]] } {
      lassign [$inst getLocation] x y
      dict lappend binned "[expr { $x / $bin }] [expr { $y / $bin }]" $region
    }
  }
  foreach inst $unnamed {
    lassign [$inst getLocation] x y
    dict set regions [$inst getName] [nearest_region $binned [expr { $x / $bin }] [expr { $y / $bin }]]
  }
  return $regions
}

# scan chain plan
# A chain starts on the toggle flops of its head regions and then takes the
# registers of its body regions in order. Its last region holds the data flop
# of its scan-out pin. A region named in the bodies of two chains is split
# between them, so that their lengths match.
set ::scan_chain_plan {
  0 {col0 col3} {col3 pixel config col0}
  1 {col1} {clock receiver col1}
  2 {col2} {receiver col2}
}

# regions of a chain in the order that it meets them
proc chain_region_runs { index } {
  foreach {chain heads body} $::scan_chain_plan {
    if { $chain != $index } {
      continue
    }
    set runs {}
    foreach region [concat $heads $body] {
      if { [lindex $runs end] ne $region } {
        lappend runs $region
      }
    }
    return $runs
  }
  utl::error FLW 41 "no plan for scan chain $index"
}
