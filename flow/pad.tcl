set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

# pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# pad table
set block [ord::get_db_block]
set table [open $::env(PAD_TABLE)]
gets $table
set rows {}
while { [gets $table line] >= 0 } {
  lappend rows [split $line ,]
}
close $table
if { [llength $rows] != 88 } {
  utl::error PAD 1 "pad table holds [llength $rows] pads, expected 88"
}

# A pad is taken by its table name. Where the netlist names it otherwise, a
# signal pad is found by the port on its pad pin and a supply pad by its master.
set row_names {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
set taken {}
foreach row $rows {
  lassign $row number side order offset name cell function
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set port [$block findBTerm $function]
    if { $port != "NULL" } {
      foreach iterm [[$port getNet] getITerms] {
        if { [[$iterm getMTerm] getName] == "pad" } {
          set inst [$iterm getInst]
        }
      }
    } else {
      foreach candidate [$block getInsts] {
        if { [[$candidate getMaster] getName] == $cell && [lsearch $taken [$candidate getName]] < 0 } {
          set inst $candidate
          break
        }
      }
    }
  }
  if { $inst == "NULL" || [[$inst getMaster] getName] != $cell } {
    utl::error PAD 2 "pad $number ($function, $cell) not found in the netlist"
  }
  lappend taken [$inst getName]
  place_pad -row [dict get $row_names $side] -location $offset [$inst getName]
}

place_corners sg13g2_Corner

# Fillers close every gap between pads, so no supply pad abuts another pad.
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $taken \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
place_io_terminals IO_BOND_*/pad

remove_io_rows
