foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(IR_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 1.2
set limit_pct 3.0
set reports $::env(IR_REPORTS)
file mkdir $reports

# power
# Every net takes one activity relative to clk_core, chosen so that the
# standard cells draw about the workload's full-load figure. The SRAMs draw
# their own Liberty figure at that activity, which lies above the plan's
# estimate from the energy per access.
set activity $::env(IR_ACTIVITY)
# An activity set against a clock before the first power report gives NaN.
report_power > $reports/power_default.rpt
set_power_activity -global -activity $activity -clock [get_clocks clk_core]
set_power_activity -input -activity $activity -clock [get_clocks clk_core]
report_power > $reports/power.rpt

set scene [sta::cmd_scene]
set cell_mw 0.0
set sram_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] || [$master isCover] || [$master getName] == "rx_afe" } {
    continue
  }
  set inst_mw [expr { 1e3 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3] }]
  if { [$master isBlock] } {
    set sram_mw [expr { $sram_mw + $inst_mw }]
  } else {
    set cell_mw [expr { $cell_mw + $inst_mw }]
  }
}
puts [format "power at activity %s: standard cells %.2f mW, SRAMs %.2f mW" $activity $cell_mw $sram_mw]

# The pads' current flows in the pad ring and never through the core grid,
# but the pads stay on the core nets, because their rails join the straps
# from the ring. PSM adds a set power to the Liberty figure, so each pad is
# given the negative of its own.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isPad] } {
    continue
  }
  set pad_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  if { $pad_power > 0 } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { -$pad_power }]
  }
}

# feed points
# The core supply enters only at the south and west VDD and VSS pads, through
# the pad ring's own rails. Each pad feeds the net's TopMetal2 straps from the
# core ring onto the pad ring within one pad width of it, and nothing is fed
# at the north and east pads.
set table [open $::env(PAD_TABLE)]
gets $table
set feeds {VDD {} VSS {}}
while { [gets $table line] >= 0 } {
  lassign [split $line ,] number side order offset name cell function
  if { ($function == "VDD" || $function == "VSS") && ($side == "south" || $side == "west") } {
    dict lappend feeds $function [list $side [$block findInst $name]]
  }
}
close $table

set reach [expr { round(80.0 * $dbu) }]
set overlap [expr { round(10.0 * $dbu) }]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set worst {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vsrc [open $reports/$net_name.vsrc w]
  set points {}
  foreach feed [dict get $feeds $net_name] {
    lassign $feed side pad
    set pad_box [$pad getBBox]
    if { $side == "west" } {
      set area [list [$pad_box xMin] [expr { [$pad_box yMin] - $reach }] \
        [expr { [$pad_box xMax] + $overlap }] [expr { [$pad_box yMax] + $reach }]]
    } else {
      set area [list [expr { [$pad_box xMin] - $reach }] [$pad_box yMin] \
        [expr { [$pad_box xMax] + $reach }] [expr { [$pad_box yMax] + $overlap }]]
    }
    lassign $area x1 y1 x2 y2
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] || [$box getTechLayer] != $top_layer ||
             [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } {
          continue
        }
        set point [format "%.3f,%.3f,%.3f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
          [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
          [expr { min([$box getDX], [$box getDY]) / double($dbu) }]]
        if { [lsearch -exact $points $point] < 0 } {
          lappend points $point
          puts $vsrc "$point,[expr { $net_name == "VDD" ? $supply : 0.0 }]"
        }
      }
    }
  }
  close $vsrc
  if { [llength $points] == 0 } {
    utl::error FLW 30 "no feed point for $net_name at the south and west pads"
  }
  puts "$net_name: [llength $points] feed points from [llength [dict get $feeds $net_name]] pads"

  utl::teeStringBegin
  analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc \
    -voltage_file $reports/$net_name.voltage.csv -error_file $reports/$net_name.error.rpt
  set psm_log [utl::teeStringEnd]
  if { ![regexp -line {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $psm_log -> drop_v] } {
    utl::error FLW 31 "no worst drop reported for $net_name"
  }
  lappend worst $net_name $drop_v
}

set failed 0
foreach {net_name drop_v} $worst {
  set drop_pct [expr { 100.0 * $drop_v / $supply }]
  if { $drop_pct > $limit_pct } {
    incr failed
  }
  puts [format "ir %s worst drop %.2f mV, %.2f%% of %.1f V, limit %.1f%%: %s" $net_name \
    [expr { 1e3 * $drop_v }] $drop_pct $supply $limit_pct [expr { $drop_pct <= $limit_pct ? "pass" : "FAIL" }]]
}
exit [expr { $failed > 0 }]
