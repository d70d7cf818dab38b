# supply nets
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$} -ground
add_global_connection -net {AVDD} -inst_pattern {.*} -pin_pattern {^avdd$} -power
add_global_connection -net {AVSS} -inst_pattern {.*} -pin_pattern {^avss$} -ground
global_connect

# analog supply
source [file join [file dirname $::env(PDN_TCL)] analog_supply.tcl]

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# Supply enters only at the south and west pads, so the straps are sized for
# the north-east line buffer pair, the farthest load from them.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {5.0} -spacings {2.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {8.0} -pitch {75.6} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {8.0} -pitch {75.6} -offset {20.0} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# line buffer macros
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so horizontal
# Metal5 straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.4} -pitch {12.0} -offset {3.0} \
  -spacing {3.6}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
