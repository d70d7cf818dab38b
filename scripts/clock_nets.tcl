read_db $::env(CLOCK_NETS_ODB)
set out [open $::env(CLOCK_NETS_FILE) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    puts $out [$net getName]
    incr count
  }
}
close $out
if { $count == 0 } {
  puts "clock_nets: no clock net in $::env(CLOCK_NETS_ODB)"
  exit 1
}
puts "clock_nets: $count clock nets"
