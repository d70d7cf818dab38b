set flow_test_pins_free 1
source $::env(RUMBA_FUNC_SDC)
# The test pins' bound is meant for the registers. Through the scan-out muxes
# test_mode also reaches the column pins, whose 7.5 ns output delay leaves
# nothing of it, so those paths are left out.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_ports {col*_data* col_load}]

# With test_mode free, the scan-out muxes also pass the chain ends to col0 to
# col2 data[0] against the forwarded clocks, a path that only shift uses.
set_false_path -through [get_pins u_scan_mux*/A1]

# The tree and its repairs aim below the 150 ps clock-pin slew allowed at the
# typical corner, because the flow sees the slow corner's slews and routing
# adds to them.
set_max_transition 0.18 -clock_path [all_clocks]
