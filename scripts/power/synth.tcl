yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# cells and macros
read_liberty -overwrite -setattr liberty_cell -lib \
  $stdcell_lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $::env(POWER_VIEWS)/rx_afe_typ.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# design
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top rumba_rx {*}$::env(POWER_SOURCES)
setattr -unset init
hierarchy -check -top rumba_rx

# Hierarchy is kept so that every register keeps its RTL name within its
# instance, which is what the simulation's signal names are matched against.
synth -top rumba_rx
chformal -remove
delete t:\$print
opt

# clock gates
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# flops and logic
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero
abc -liberty $stdcell_lib {*}$dont_use_args
opt_clean
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Private cells and wires get plain names here, so that the JSON and the
# Verilog netlist name every instance alike.
yosys rename -enumerate

# reports
tee -o $::env(POWER_OUT)/synth_stat.txt stat -liberty $stdcell_lib
check -assert -mapped

write_verilog -noattr -nohex -nodec $::env(POWER_OUT)/rumba_rx.v
write_json $::env(POWER_OUT)/rumba_rx.json
