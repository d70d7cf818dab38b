set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_util.tcl]

# scan flops
# Swapped here because scan_replace fails on this kit once the power grid is built.
scan_replace
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" } {
    incr swapped
  } elseif { [$master findMTerm RESET_B] != "NULL" && [$master findMTerm CLK] != "NULL" } {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $swapped, flops left unswapped: [llength $plain]"
if { [llength $plain] > 0 } {
  utl::error FLW 12 "flops without a scan twin: [lrange $plain 0 9]"
}

# clock gate test enables
# Synthesis ties the test pin of the gates it infers low. Each tied test pin is
# moved onto scan_en, so that the chains shift through every gate while the
# registers keep their enables in a capture cycle, as in the RTL.
set scan_enable_net [pad_core_net scan_en]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL) } {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if { [tie_driven [$test_pin getNet]] } {
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr moved
  }
}
puts "clock gates moved onto scan_en: $moved"

remove_idle_ties
