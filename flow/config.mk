export DESIGN_NAME = rumba_rx
export DESIGN_NICKNAME = rumba_rx
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# design sources
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/rumba_pkg.sv \
                        $(filter-out %/rumba_pkg.sv %/rx_afe.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VIEWS_DIR ?= $(PROJECT_DIR)/views
export SDC_FILE = $(FLOW_DIR)/flow.sdc
# The 132 MHz grade drives synthesis and every repair. It has the edges of the
# 120 MHz grade on shorter periods, so meeting it meets both.
export RUMBA_FUNC_SDC = $(PROJECT_DIR)/constraints/func132.sdc
export RUMBA_SDC = $(SDC_FILE)

# macros and pads
# The platform's pad Liberty lacks sg13g2_IOPadAnalog, so the kit's own pad
# views are loaded in its place.
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PLATFORM_GDS_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/gds
export LOAD_ADDITIONAL_FILES = 0
# The SRAM view gives each input's gate area on Metal3 only, so the flow's
# antenna check leaves out the Metal2 wiring that the kit's deck counts. The
# flow reads a copy in which the gate area holds on every layer.
SRAM_LEF = $(WORK_HOME)/objects/$(SRAM)_antenna.lef
# It is rewritten only when it changes, because the flow's stages depend on
# its date.
$(shell mkdir -p $(WORK_HOME)/objects && \
  sed 's/\(ANTENNAGATEAREA [0-9.]*\) LAYER [A-Za-z0-9]* ;/\1 ;/' $(SRAM_DIR)/lef/$(SRAM).lef > $(SRAM_LEF).new && \
  { cmp -s $(SRAM_LEF).new $(SRAM_LEF) && rm $(SRAM_LEF).new || mv $(SRAM_LEF).new $(SRAM_LEF); })
export ADDITIONAL_LEFS = $(SRAM_LEF) $(VIEWS_DIR)/rx_afe.lef \
                         $(PLATFORM_LEF_DIR)/sg13g2_io.lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds \
                        $(PLATFORM_GDS_DIR)/sg13g2_io.gds $(PLATFORM_GDS_DIR)/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(VIEWS_DIR)/rx_afe_slow.lib \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(VIEWS_DIR)/rx_afe_fast.lib \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(VIEWS_DIR)/rx_afe_typ.lib \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 7576
export ABC_AREA = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export PAD_TABLE = $(FLOW_DIR)/pad_table.csv
export DIE_AREA = 0 0 3100 3100
export CORE_AREA = 355.2 355.32 2745.12 2744.28
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tie_share.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/column_outputs.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pad_nets.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_supply.tcl
export SCAN_CHAINS = 3
export SETUP_SLACK_MARGIN = 0.05
# Extracted routing loads long nets more than the estimates that repair
# reads, so slew and capacitance are repaired with a margin.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05

# clock tree
export CTS_CLUSTER_SIZE = 8
# The trunk crosses the die from the centre to the SRAM pairs. At 100 um its
# stages were 0.1 ns each with light loads, and 200 um cut the longest
# insertion at placement by 0.3 ns.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The upper half of each tree's levels, the trunk down to the cluster
# buffers, is routed at double spacing against crosstalk. Repair after the tree
# and after global routing ran clean with that rule. CTS_ARGS replaces the two
# settings above and must repeat them, or the tree breaks the fanout limit of 8.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr half
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# finishing
# Decap cells break M1.b next to the signal wires, so the rows are filled with
# plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
