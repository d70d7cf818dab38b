include = "signoff/rumba_rx.limits.toml"
design = "design.json"

# the flow's build folder, as the Makefile's BUILD
[vars]
build = "build/flow"

# the ECO stage's database, and its GDS with seal ring and fill
[files]
synth = "$build/results/ihp-sg13g2/rumba_rx/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/rumba_rx/eco/6_final.odb"
gds = "$build/results/ihp-sg13g2/rumba_rx/eco/rumba_rx.gds"

# pads' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func132"
sdc = ["constraints/func132.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the testbench's SRAM model, which flips stored bits on request, around the kit's ideal core
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/lbuf_sram_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "rx_afe"
lef = "views/rx_afe.lef"
lib = { slow = "views/rx_afe_slow.lib", typical = "views/rx_afe_typ.lib", fast = "views/rx_afe_fast.lib" }
model = ["tb/rx_link_pkg.sv", "tb/rx_afe_model.sv"]

# column pads: the 10 pF board load lies beyond the pad Liberty's own limit
[[timing.macro_pin]]
name = ["u_pad_col*/pad"]
reason = "each column pin drives the 10 pF board load, above the 2.63 pF that sg13g2_IOPadOut30mA's Liberty allows at the slow corner; its delay tables reach 30 pF"

# status pads: one CMOS input on the module with its trace, taken as 5 pF
[[timing.macro_pin]]
name = ["u_pad_lock/pad", "u_pad_fault/pad"]
reason = "lock and fault drive a 5 pF board load, above the 0.66 pF that sg13g2_IOPadOut4mA's Liberty allows at the slow corner; its delay tables reach 10 pF"

[[timing.port]]
name = ["lock", "fault"]
load_ff = 5000

# digital inputs: the board's driver into the input pad
[[timing.port]]
name = ["ref_clk", "rst_n", "test_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

[[timing.analog_port]]
name = ["lane_p*", "lane_n*"]
reason = "analog link lanes, passed by sg13g2_IOPadAnalog straight to the receiver macro"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_en"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func132"]
reason = "rst_n is asserted asynchronously and released by rst_sync on the core clock (u_sync_count, u_sync_core) and on the reference clock (u_sync_ref)."

[[crossing]]
scheme = "reset"
from = ["u_clk_mon.clock_good"]
modes = ["func", "func132"]
reason = "The clock monitor holds the core reset until the core clock is measured in range. Its clock-good flop on the reference clock is combined with rst_n ahead of u_sync_core, which releases the reset on the core clock."

# core to reference
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mon.gray_sync_bit[*].u_sync.d"]
reason = "The core cycle count crosses in Gray code through one sync_bit a bit and is read only at a window end. Its flops are named by their output nets, because synthesis gives most of them the synchronizer inputs' names."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.fault_core", "u_cfg_regs.fault_en[7]", "u_clk_mon.lanes_locked_q"]
reason = "The core fault, the clock-loss enable and the registered lane lock are levels that the reference domain samples through sync_bit for the fault and lock pins."

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.monitor_restart", "u_clk_mon.clear_toggle_q"]
reason = "A monitor restart lasts 16 core cycles, which is three reference cycles or more with the core clock in range. A loss clear is a toggle spaced by at least 16 core cycles. Each is therefore seen through its sync_bit."

# reference to core
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mon.loss_q"]
reason = "The clock-loss cause is a level held on the reference clock. u_sync_loss brings it into the core, where it sets the sticky fault cause."
