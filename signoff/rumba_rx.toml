include = "signoff/rumba_rx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/rumba_rx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/rumba_rx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rumba_rx/base/6_final.gds"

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
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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

# In test mode the reset synchronizers are bypassed and the tester drives rst_n
# with the scan pins' budget.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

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
