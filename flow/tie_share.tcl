# Tied macro inputs share a tie cell up to the fanout limit of 8. The loads of
# each macro are taken in pin order along its edge, so a shared tie serves
# neighbouring pins.
set block [ord::get_db_block]
set limit 8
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
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm == $output } {
      continue
    }
    set inst [$iterm getInst]
    set pin_x [[[$iterm getMTerm] getBBox] xMin]
    lappend loads [list [$inst getName] $pin_x $iterm]
  }
  if { [llength $loads] <= $limit } {
    continue
  }
  set loads [lsort -index 0 [lsort -index 1 -integer $loads]]
  set output_name [[$output getMTerm] getName]
  for { set first $limit } { $first < [llength $loads] } { incr first $limit } {
    set name "[$tie getName]_share[incr created]"
    set share [odb::dbInst_create $block $master $name]
    set share_net [odb::dbNet_create $block $name]
    [$share findITerm $output_name] connect $share_net
    foreach load [lrange $loads $first [expr { $first + $limit - 1 }]] {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $share_net
    }
  }
}
puts "shared tie cells added: $created"
