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
