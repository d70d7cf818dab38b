# reset assertion through clear pins, for the mode already read
# The soft resets (lane_run_q, pix_run_q, port_run_q) are timed from their
# registers to every register outside the reset that they assert.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts clear_arcs.tcl]

# rst_n and the clock monitor's core hold are asserted with no relation to the
# clocks that they reach, and keep every register behind them in reset for at
# least four clock measurements (4.3 us) after they end. Their assertion is not
# timed, so their synchronizers are cut, whose stages fall only through their
# clear pins. In test mode, where rst_n clears every register from the pad,
# paths from rst_n through a register output are cut as well.
set held_reason "rst_n or the clock monitor's core hold"
clear_arcs_cut [get_cells {u_clk_rst.u_sync_ref.* u_clk_rst.u_sync_count.* u_clk_rst.u_sync_core.*}] $held_reason
set_false_path -from [get_ports rst_n] -through [all_registers -output_pins]

set clear_summary [clear_arcs_apply]
