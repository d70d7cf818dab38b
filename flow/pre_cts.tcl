# The tree builder times each tree from the net that its root drives. The core
# clock starts one net earlier, on the receiver macro's pin, so every core
# register read no arrival (CTS-0179) and the latency balancing crashed. For
# this step only, the core clock starts at the root mux output and the clocks
# generated from it are dropped. The post-tree script reads the constraints
# again.
delete_generated_clock [get_clocks {clk_port clk_col*}]
set root_mux [get_cells u_clk_rst.u_root_mux.u_mux]
create_clock -name clk_core -period 8.333 [get_pins -of_objects $root_mux -filter "direction == output"]
