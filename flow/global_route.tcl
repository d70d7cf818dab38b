# Metal2 carries the cells' pins and most short nets, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# receiver macro inputs
# The receiver's abstract carries no antenna figures, and the flow's check
# takes a gate as protected by its driver wherever the router joins them. A
# long net to the macro then left a scan input on the same net at a Metal2
# ratio of 290 in the kit's deck, counted with a diode only from the layer
# that joins it. Every cell input on such a signal net gets an antenna diode
# beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set sinks {}
foreach macro_pin [[$block findInst u_afe] getITerms] {
  set net [$macro_pin getNet]
  if { ![$macro_pin isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] || [$sink getInst] eq [$macro_pin getInst] } {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master antenna_afe_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend sinks $diode $x $y
    incr diodes
  }
}

# SRAM inputs
# The kit's deck counts an SRAM input's own Metal2 inside the macro (13.1 um2
# on A_ADDR[3] against a gate of 0.20 um2) together with the routed wire. The
# flow's check takes the gate as protected by the driver's diffusion, so it
# repairs nothing there, and one address input came out at a Metal2 ratio of
# 222 in the deck that counts a diode only from the layer that joins it. Each
# SRAM input that logic drives gets an antenna diode beside its pin; inputs
# tied to a constant are left out.
set sram_diodes 0
foreach inst [$block getInsts] {
  if { ![string match "RM_IHPSG13_*" [[$inst getMaster] getName]] } {
    continue
  }
  foreach macro_pin [$inst getITerms] {
    set net [$macro_pin getNet]
    if { ![$macro_pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [[$term getInst] getMaster]
      }
    }
    if { $driver eq "" || [string match "*tie*" [$driver getName]] } {
      continue
    }
    lassign [$macro_pin getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master antenna_sram_$sram_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend sinks $diode $x $y
    incr diodes
    incr sram_diodes
  }
}
puts "antenna diodes beside driven SRAM inputs: $sram_diodes"

global_connect
detailed_placement

# A diode that the legalizer moved far from its gate protects nothing, so it
# is taken out again.
set removed 0
foreach {diode x y} $sinks {
  lassign [$diode getLocation] diode_x diode_y
  if { abs($diode_x - $x) + abs($diode_y - $y) > 20 * [$block getDbUnitsPerMicron] } {
    odb::dbInst_destroy $diode
    incr removed
  }
}
puts "antenna diodes: [expr { $diodes - $removed }] placed, $removed too far from their gate"

# setup only
# The flow's repair after global routing times both corners in one mode, where
# clk_port takes the slow latency at the fast corner. Hold that routing adds is
# left to the ECO stage, which times each corner in a mode of its own.
rename ::repair_timing_helper ::repair_timing_both
proc ::repair_timing_helper { args } {
  repair_timing_both -setup {*}$args
}
