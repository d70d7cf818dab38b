# Tied inputs share a tie cell, at most 4 pins of one instance a cell. A macro's
# group holds neighbouring pins along its edge, so the placer puts each tie at
# its pins and the net stays within the SRAM's 0.6 ns slew limit.
set block [ord::get_db_block]
set limit 4

# SRAM inputs with their gate on Metal3
# Each of them gets a tie of its own. Its gate counts only from Metal3, so on
# a shared tie net the macro's Metal2 below its pin is charged to the other
# gates of the net in the kit's antenna deck. The flow reads a copy of the view
# without the layers, so the kit's own view is read here.
proc metal3_gates { master_name } {
  set path [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef $master_name.lef]
  if { ![file readable $path] } {
    utl::error FLW 50 "no kit view $path"
  }
  set file [open $path]
  set gates {}
  set pin ""
  foreach line [split [read $file] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
      ANTENNAGATEAREA {
        if { $pin eq "" || [llength $words] != 5 || [lindex $words 2] ne "LAYER" } {
          utl::error FLW 51 "unparsed line in $path: $line"
        }
        if { [lindex $words 3] eq "Metal3" } {
          lappend gates $pin
        }
      }
    }
  }
  close $file
  if { [llength $gates] == 0 } {
    utl::error FLW 52 "no gate on Metal3 in $path"
  }
  return [lsort -unique $gates]
}

set gates_of [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
      dict set gates_of [$master getName] [metal3_gates [$master getName]]
    }
  }
}

set created 0
set own 0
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
  set alone {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm == $output } {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if { [dict exists $gates_of [$load_master getName]] &&
         [lsearch -exact [dict get $gates_of [$load_master getName]] [[$iterm getMTerm] getName]] >= 0 } {
      lappend alone [list $iterm]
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
  lappend groups {*}$alone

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
  incr own [llength $alone]
}
puts "shared tie cells added: $created, SRAM inputs with a tie of their own: $own"
