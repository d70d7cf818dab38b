# Column pad nets carry the pad alone. The placer's buffers between a column
# register (or scan-out mux) and its pad are removed, and every other load of
# that driver (toggle feedback, the next scan flop) goes behind one buffer at
# the driver, so it adds neither wire nor pin load to the pad path.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 36 "nothing drives [$net getName]"
}

set block [ord::get_db_block]
set pads [get_cells -filter "ref_name == sg13g2_IOPadOut30mA" *]

# placer buffers on the pad paths
# The pad moves onto the buffer's input net, and a buffer left without loads
# is deleted.
set removed 0
foreach pad $pads {
  set core_pin [[sta::sta_to_db_inst $pad] findITerm c2p]
  set driver [net_driver [$core_pin getNet]]
  while { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    set input_net [[$driver findITerm A] getNet]
    set output_net [$core_pin getNet]
    $core_pin disconnect
    $core_pin connect $input_net
    if { [llength [$output_net getITerms]] == 1 } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output_net
      incr removed
    }
    set driver [net_driver $input_net]
  }
}

# other loads behind a buffer
set buffered 0
foreach pad $pads {
  set pad_name [get_full_name $pad]
  set driver [net_driver [[[sta::sta_to_db_inst $pad] findITerm c2p] getNet]]
  set net [get_nets -of_objects [get_pins $pad_name/c2p]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if { [get_full_name $pin] != "$pad_name/c2p" } {
      lappend loads $pin
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name ${pad_name}_fanout -net_name ${pad_name}_fanout_net
  incr buffered
}
puts "column pad paths: $removed placer buffers removed, $buffered nets buffered"
