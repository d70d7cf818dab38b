# 1 pF more on the port reset after its synchronizer, to see the check fail on the chip
set_load 1.0 [get_nets -of_objects [get_pins -of_objects [get_cells u_clk_rst.u_sync_port.stage2_q*] -filter "direction == output"]]
