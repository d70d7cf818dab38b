# Tied inputs share a tie cell, at most 4 pins of one instance a cell. A macro's
# group holds neighbouring pins along its edge, so the placer puts each tie at
# its pins and the net stays within the SRAM's 0.6 ns slew limit.
set block [ord::get_db_block]
set limit 4
set created 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if { ![string match sg13g2_tie* [$master getName]] } {
    continue
  }
  set output ""
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set output $iterm
    }
  }
  if { $output == "" } {
    continue
  }

  # loads by instance, macro pins in order along the edge
  set by_inst [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm == $output } {
      continue
    }
    set box [$iterm getBBox]
    dict lappend by_inst [[$iterm getInst] getName] [list [$box xMin] [$box yMin] $iterm]
  }
  set groups {}
  foreach name [lsort [dict keys $by_inst]] {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_inst $name]]]
    for { set first 0 } { $first < [llength $loads] } { incr first $limit } {
      lappend groups [lmap load [lrange $loads $first [expr { $first + $limit - 1 }]] { lindex $load 2 }]
    }
  }

  # the tie keeps the first group, and each further group gets a tie of its own
  set output_name [[$output getMTerm] getName]
  foreach group [lrange $groups 1 end] {
    set name "[$tie getName]_share[incr created]"
    set share [odb::dbInst_create $block $master $name]
    set share_net [odb::dbNet_create $block "${name}_net"]
    [$share findITerm $output_name] connect $share_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $share_net
    }
  }
}
puts "shared tie cells added: $created"
