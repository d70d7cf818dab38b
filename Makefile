FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
NUM_CORES ?= 4
RESULTS = $(BUILD)/results/ihp-sg13g2/rumba_rx/base

# The platform adds sg13g2_slgcp_1 to its don't-use list, and only a setting on
# make's command line replaces that list. The pad cells go on it so that
# synthesis never uses an input pad as a buffer.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# The receiver macro has no layout. The platform fixes the list of cells that
# may stream empty, so the list is given again here with the macro added.
GDS_EMPTY = RM_IHPSG13_.P_BITKIT_16x2_.*|rx_afe

# The flow's own makefile asks for a stage's .sdc before that stage's recipe
# has ended when it runs in parallel, so it always runs with one job.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  GDS_ALLOW_EMPTY='$(GDS_EMPTY)'

.PHONY: synth floorplan place cts route gds check-floorplan check-placed ci-place ci-floorplan-check clean-flow

synth:
	TMPDIR=/tmp $(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

check-floorplan:
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb --config flow/config.mk --pads flow/pad_table.csv

# constraints, macros and supplies of the placed chip, one session a mode
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_SDCS ?= constraints/func.sdc constraints/shift.sdc
check-placed:
	$(foreach sdc,$(CHECK_SDCS), \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(sdc) CHECK_LIBS="$(LIBS_slow)" \
	  openroad -exit -no_splash scripts/check_placed.tcl || exit 1;)

# continuous integration: flow through placement and its checks
ci-place: place
	$(MAKE) check-placed

ci-floorplan-check: place
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# timing by mode and corner
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io
LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib \
            views/rx_afe_slow.lib $(IO_LIB)_slow_1p08V_3p0V_125C.lib
LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib \
            views/rx_afe_fast.lib $(IO_LIB)_fast_1p32V_3p6V_m40C.lib
STAGE ?= 3_place
TIMING_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/timing

.PHONY: timing image
timing:
	mkdir -p $(TIMING_REPORTS)
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  TIMING_MODE=$(mode) TIMING_CORNER=$(corner) TIMING_STAGE=$(STAGE) TIMING_LIBS="$(LIBS_$(corner))" \
	  TIMING_ODB=$(RESULTS)/$(STAGE).odb TIMING_SDC=constraints/$(mode).sdc FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash flow/mode_timing.tcl > $(TIMING_REPORTS)/$(STAGE)_$(mode)_$(corner).rpt 2>&1 || exit 1;))

image:
	echo "read_db $(RESULTS)/$(STAGE).odb; write_def $(BUILD)/$(STAGE).def" | openroad -exit -no_splash
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/$(STAGE).def runs/rumba_rx_place.png \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef views/rx_afe.lef

# model self-test, and the committed cases must equal the generator's output
check-cases:
	python3 model/rumba_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# standby against full-load standard-cell power
power:
	python3 scripts/power/standby_check.py

# sign-off checks that need only the sources
SIGNOFF_JOBS ?= 4
ci-signoff: check-cases
	signoff run signoff/rumba_rx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/signoff

ci-early: ci-place
	signoff run signoff/rumba_rx.toml --early $(RESULTS)/3_place.odb

# continuous integration
.PHONY: check-cases power ci-signoff ci-early ci
ci: check-cases ci-signoff ci-place ci-floorplan-check ci-early

# four-state reset simulation and phase loop, on the synthesized netlist as well
.PHONY: reset-x phase-loop
reset-x: synth
	scripts/reset_x/run.sh rtl
	scripts/reset_x/run.sh netlist $(RESULTS)/1_2_yosys.v

phase-loop: synth
	python3 scripts/phase_loop.py --netlist $(RESULTS)/1_2_yosys.v

# scan shift through every chain, and macro interface timing by corner
.PHONY: scan-shift macro-timing
SCAN_WORK ?= $(CURDIR)/build/scan_shift
scan-shift:
	python3 scripts/scan_shift/run.py --odb $(RESULTS)/$(STAGE).odb --work $(SCAN_WORK)

MACRO_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/macro
macro-timing:
	mkdir -p $(MACRO_REPORTS)
	failed=0; $(foreach corner,slow fast, \
	  MACRO_CORNER=$(corner) MACRO_STAGE=$(STAGE) MACRO_LIBS="$(LIBS_$(corner))" \
	  MACRO_ODB=$(RESULTS)/$(STAGE).odb MACRO_REPORT=$(MACRO_REPORTS)/$(STAGE)_$(corner).rpt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/macro_timing.tcl || failed=1;) test $$failed = 0

# static drop of the core grid, fed only at the south and west supply pads
IR_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/ir
IR_ACTIVITY ?= 0.12
LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib \
           views/rx_afe_typ.lib $(IO_LIB)_typ_1p2V_3p3V_25C.lib

.PHONY: ir
ir:
	mkdir -p $(IR_REPORTS)
	IR_ODB=$(RESULTS)/$(STAGE).odb IR_SDC=constraints/func.sdc IR_LIBS="$(LIBS_typ)" IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_REPORTS=$(IR_REPORTS) PAD_TABLE=flow/pad_table.csv FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash flow/ir_drop.tcl > $(IR_REPORTS)/ir.log 2>&1; \
	  status=$$?; grep -h "^power at\|feed points\|^ir \|ERROR" $(IR_REPORTS)/ir.log; exit $$status
