read_db $::env(LAYERS_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(LAYERS_TOP)]
if { $top_layer == "NULL" } {
  utl::error CHK 1 "no layer $::env(LAYERS_TOP)"
}
set top_level [$top_layer getRoutingLevel]

# signal and clock wires
set routed 0
set unrouted {}
set above {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  # A pad's outer pin meets its bond pad by abutment, with no wire.
  set pad_side 1
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ni {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER COVER} } {
      set pad_side 0
    }
  }
  if { $pad_side } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    lappend unrouted [$net getName]
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      lappend above "[$net getName] on [$layer getName]"
      break
    }
  }
}

# port terminals
# The bond pads carry their terminals on their own top metal. They are counted
# and shown, but they are pad geometry, not routing.
set terminals {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getRoutingLevel] > $top_level } {
        dict incr terminals [$layer getName]
      }
    }
  }
}

puts "signal and clock nets with wires: $routed"
puts "port terminals above $::env(LAYERS_TOP): $terminals"
set failures 0
if { $routed == 0 } {
  puts "FAIL  no routed signal net"
  incr failures
}
if { [llength $unrouted] > 0 } {
  puts "FAIL  [llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
  incr failures
}
if { [llength $above] > 0 } {
  puts "FAIL  [llength $above] nets routed above $::env(LAYERS_TOP): [lrange $above 0 4]"
  incr failures
} else {
  puts "pass  no signal or clock wire above $::env(LAYERS_TOP)"
}
if { $failures > 0 } {
  exit 1
}
