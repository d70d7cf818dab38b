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
	$(MAKE) $(RESULTS)/4_2_cts_hold.odb

# hold repair after the tree, in a session of its own with a mode for each
# corner, whose database then stands in for the flow's copy of the tree step's
HOLD_LOGS = $(BUILD)/logs/ihp-sg13g2/rumba_rx/base
HOLD_MARGIN ?= 0.05

$(RESULTS)/4_2_cts_hold.odb: $(RESULTS)/4_1_cts.odb flow/hold.tcl constraints/func.sdc constraints/func132.sdc \
                             constraints/shift.sdc
	HOLD_INPUT=$< HOLD_OUTPUT=$@ HOLD_PLATFORM_DIR=$(PLATFORM_DIR) \
	  HOLD_LIBS_slow="$(LIBS_slow)" HOLD_LIBS_fast="$(LIBS_fast)" HOLD_DONT_USE="$(DONT_USE)" \
	  HOLD_MARGIN=$(HOLD_MARGIN) NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/hold.tcl > $(HOLD_LOGS)/4_2_cts_hold.log 2>&1 \
	  || { tail -n 20 $(HOLD_LOGS)/4_2_cts_hold.log; exit 1; }
	grep "^hold:" $(HOLD_LOGS)/4_2_cts_hold.log
	cp $@ $(RESULTS)/4_cts.odb

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# seal ring and fill on the streamed chip
# The kit's seal ring is a PCell, which loads only in KLayout with the kit's
# technology. It is drawn alone at the die size and merged into the top cell.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_UM = 3100
FINISH_WORK ?= $(CURDIR)/build/finish
FINISHED_GDS ?= $(RESULTS)/rumba_rx.gds

.PHONY: finish
finish: $(FINISHED_GDS)

$(FINISHED_GDS): $(RESULTS)/6_final.gds flow/finish/seal_fill.py
	mkdir -p $(FINISH_WORK)
	rm -f $(FINISH_WORK)/sealring.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$(FINISH_WORK)/sealring.gds
	$(PYTHON_EXE) flow/finish/seal_fill.py --gds $< --seal $(FINISH_WORK)/sealring.gds \
	  --lef views/rx_afe.lef --out $@ --threads $(NUM_CORES)

# change on the routed database as a variant of its own, then the flow's
# final report and GDS for that variant
ECO_SOURCE ?= $(RESULTS)
ECO_VARIANT ?= eco
ECO_WORK ?= $(BUILD)
ECO_HOLD_MARGIN ?= 0.05
ECO_SETUP_MARGIN ?= 0.2
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/rumba_rx/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/ihp-sg13g2/rumba_rx/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/rumba_rx/$(ECO_VARIANT)
ECO_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  GDS_ALLOW_EMPTY='$(GDS_EMPTY)'

.PHONY: eco
eco:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_SOURCE=$(abspath $(ECO_SOURCE)) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_LIBS_slow="$(LIBS_slow)" ECO_LIBS_fast="$(LIBS_fast)" ECO_LIBS_typ="$(LIBS_typ)" \
	  ECO_PLATFORM_DIR=$(PLATFORM_DIR) \
	  ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	  ECO_DONT_USE="$(DONT_USE)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/6_0_eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(abspath $(ECO_SOURCE))/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds
	ls $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v

# patched copy of the sources for a functional change on the released chip
# The released rtl/, model/, tb/ and cases stay as they are. The change is kept
# as patches under eco/ and applied to a copy, whose design.json names the
# copy's own files. Release 2.0 has no change yet, so eco/ holds no patch and no
# connection table, and eco-1 stops at the missing table.
ECO_SRC = build/eco1/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)

# functional change on the released chip, made in the metal and via layers
# The patched copy is synthesized for the equivalence check. The change itself
# starts from the released final database, connects spare cells as the
# connection table says, routes only the changed nets and keeps every cell and
# every other wire as it was, which eco_compare.py then checks.
ECO1_WORK = $(CURDIR)/build/eco1/flow
ECO1_RESULTS = $(ECO1_WORK)/results/ihp-sg13g2/rumba_rx/eco1
ECO1_REPORTS = $(ECO1_WORK)/reports/ihp-sg13g2/rumba_rx/eco1
ECO1_LOGS = $(ECO1_WORK)/logs/ihp-sg13g2/rumba_rx/eco1
ECO1_SYNTH = $(ECO1_WORK)/results/ihp-sg13g2/rumba_rx/base/1_2_yosys.v
ECO1_START ?= $(FINAL)/6_final.odb
ECO1_VERILOG = $(ECO_SRC)/rtl/rumba_pkg.sv $(filter-out %/rumba_pkg.sv %/rx_afe.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
ECO1_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO1_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" \
  GDS_ALLOW_EMPTY='$(GDS_EMPTY)'
ECO1_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(BUILD)/objects/RM_IHPSG13_2P_512x32_c2_bm_bist_antenna.lef $(CURDIR)/views/rx_afe.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

.PHONY: eco-synth eco-1
eco-synth: eco-src
	TMPDIR=/tmp $(ECO1_ORFS) VERILOG_FILES="$(abspath $(ECO1_VERILOG))" synth

eco-1: eco-synth
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	$(foreach step,edit route, \
	  ECO1_STEP=$(step) ECO1_START=$(ECO1_START) ECO1_TABLE=eco/connections.csv ECO1_LEFS="$(ECO1_LEFS)" \
	  ECO1_RESULTS=$(ECO1_RESULTS) ECO1_REPORTS=$(ECO1_REPORTS) NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_splash -python flow/eco1.py > $(ECO1_LOGS)/6_0_eco1_$(step).log 2>&1 \
	  || { tail -n 20 $(ECO1_LOGS)/6_0_eco1_$(step).log; exit 1; };)
	grep -h "^eco1:" $(ECO1_LOGS)/6_0_eco1_edit.log $(ECO1_LOGS)/6_0_eco1_route.log
	openroad -exit -no_splash -python scripts/eco_compare.py --start $(ECO1_START) \
	  --result $(ECO1_RESULTS)/6_1_fill.odb --changed $(ECO1_REPORTS)/eco1_changed_nets.txt \
	  > $(ECO1_REPORTS)/eco1_compare.txt 2>&1 || { tail -n 25 $(ECO1_REPORTS)/eco1_compare.txt; exit 1; }
	grep "^cells\|^nets\|^eco_compare" $(ECO1_REPORTS)/eco1_compare.txt
	cp $(dir $(ECO1_START))6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(dir $(ECO1_START))6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	cp $(ECO1_SYNTH) $(ECO1_RESULTS)/1_2_yosys.v
	$(ECO1_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	$(MAKE) finish RESULTS=$(ECO1_RESULTS) FINISH_WORK=$(CURDIR)/build/eco1/finish
	$(MAKE) base-xor XOR_RELEASED=$(FINAL)/rumba_rx.gds XOR_CHANGED=$(ECO1_RESULTS)/rumba_rx.gds \
	  XOR_OUT=$(ECO1_REPORTS)/base_xor.gds

# chip abstract and timing views of the released chip's final database, one
# session a corner, because with several corners loaded the fast view takes the
# slow delays
# The flow writes them beside the database it reads. They are therefore made in
# a work folder of their own that links the final database, which can then be
# read-only.
RELEASE_FINAL ?= $(FINAL)
RELEASE_SIGNOFF ?= $(SIGNOFF_OUT)
RELEASE_VARIANT ?= $(ECO_VARIANT)
VIEWS_WORK ?= $(CURDIR)/build/views
CHIP_VIEWS = $(VIEWS_WORK)/results/ihp-sg13g2/rumba_rx/$(RELEASE_VARIANT)
VIEW_CORNERS = slow typ fast
VIEWS_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(VIEWS_WORK) \
  FLOW_VARIANT=$(RELEASE_VARIANT) \
  NUM_CORES=$(NUM_CORES)

.PHONY: views
views:
	ls $(RELEASE_FINAL)/6_final.odb $(RELEASE_FINAL)/6_final.sdc $(RELEASE_FINAL)/6_final.spef
	mkdir -p $(CHIP_VIEWS)
	rm -f $(CHIP_VIEWS)/rumba_rx.lef $(CHIP_VIEWS)/rumba_rx_*.lib
	ln -sf $(abspath $(RELEASE_FINAL))/6_final.odb $(abspath $(RELEASE_FINAL))/6_final.sdc \
	  $(abspath $(RELEASE_FINAL))/6_final.spef $(CHIP_VIEWS)/
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_ORFS) CORNERS=$(corner) do-generate_abstract || exit 1;)
	ls $(CHIP_VIEWS)/rumba_rx.lef $(foreach corner,$(VIEW_CORNERS),$(CHIP_VIEWS)/rumba_rx_$(corner).lib)

# hand-off views of the final database and the sign-off run, with a manifest
# An SDC that sources another by a path relative to itself no longer finds it
# once renamed in the hand-off, so each mode's SDC is written out whole first.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_SDC ?= $(CURDIR)/build/handoff_sdc
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_MODES = func func132 shift

.PHONY: handoff handoff-sdc
handoff-sdc:
	mkdir -p $(HANDOFF_SDC)
	$(foreach mode,$(SIGNOFF_MODES), \
	  python3 scripts/whole_sdc.py $(call mode_sdc,$(mode)) --out $(HANDOFF_SDC)/$(mode).sdc || exit 1;)

handoff: views handoff-sdc
	python3 scripts/handoff.py --out $(HANDOFF) \
	  rumba_rx.gds=$(RELEASE_FINAL)/rumba_rx.gds \
	  rumba_rx.v=$(RELEASE_FINAL)/6_final.v \
	  rumba_rx.lef=$(CHIP_VIEWS)/rumba_rx.lef \
	  $(foreach corner,$(VIEW_CORNERS),rumba_rx_$(corner).lib=$(CHIP_VIEWS)/rumba_rx_$(corner).lib) \
	  $(foreach corner,$(SIGNOFF_CORNERS),rumba_rx_$(corner).spef=$(RELEASE_SIGNOFF)/parasitics/$(corner).spef) \
	  $(foreach mode,$(SIGNOFF_MODES),rumba_rx_$(mode).sdc=$(HANDOFF_SDC)/$(mode).sdc) \
	  $(foreach mode,$(GRADE_MODES),$(foreach corner,slow fast, \
	    rumba_rx_macro_$(mode)_$(corner).rpt=$(MACRO_REPORTS)/6_final_$(mode)_$(corner).rpt))

# SPARES_USED names the connection table of a change, whose spares are then
# checked as connected and no longer as free
SPARES_USED ?=
check-floorplan:
	openroad -exit -no_splash -python scripts/check_floorplan.py \
	  --odb $(RESULTS)/$(STAGE).odb --config flow/config.mk --pads flow/pad_table.csv \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# table of every spare cell, from the database of a stage
SPARE_TABLE ?= $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/spares.csv

.PHONY: spares
spares:
	mkdir -p $(dir $(SPARE_TABLE))
	openroad -exit -no_splash -python scripts/spare_table.py --odb $(RESULTS)/$(STAGE).odb --out $(SPARE_TABLE)

# modes of the own timing checks, CHECK_MODE for a check of one mode and
# CHECK_MODES for those that go through several
CHECK_MODE ?= func
CHECK_MODES ?= func func132 shift
mode_sdc = $(or $(wildcard constraints/$(1).sdc),$(error mode $(1) has no constraints/$(1).sdc))

# constraints, macros and supplies of the placed chip, one session a mode
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_SDCS ?= $(foreach mode,$(CHECK_MODES),$(call mode_sdc,$(mode)))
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
# extracted parasitics of a routed stage; placement estimates when empty
SPEF ?=
TIMING_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/timing

.PHONY: timing image
IMAGE ?= runs/rumba_rx_place.png
# a change's nets and spares in use, drawn in colours of their own when given
IMAGE_NETS ?=
IMAGE_USED_SPARES ?=
timing:
	mkdir -p $(TIMING_REPORTS)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast, \
	  echo "timing in mode $(mode) at $(corner), $(STAGE)" > $(TIMING_REPORTS)/$(STAGE)_$(mode)_$(corner).rpt; \
	  TIMING_MODE=$(mode) TIMING_CORNER=$(corner) TIMING_STAGE=$(STAGE) TIMING_LIBS="$(LIBS_$(corner))" \
	  TIMING_ODB=$(RESULTS)/$(STAGE).odb TIMING_SPEF=$(SPEF) TIMING_SDC=$(call mode_sdc,$(mode)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash flow/mode_timing.tcl >> $(TIMING_REPORTS)/$(STAGE)_$(mode)_$(corner).rpt 2>&1 || exit 1;))

image:
	echo "read_db $(RESULTS)/$(STAGE).odb; write_def $(BUILD)/$(STAGE).def" | openroad -exit -no_splash
	$(if $(IMAGE_NETS),IMAGE_NETS=$(IMAGE_NETS) IMAGE_USED_SPARES=$(IMAGE_USED_SPARES)) \
	  $(PYTHON_EXE) flow/layout_image.py $(BUILD)/$(STAGE).def $(IMAGE) \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef views/rx_afe.lef

# the layout picture with every clock net drawn
CLOCK_NETS_FILE = $(BUILD)/$(STAGE)_clock_nets.txt

.PHONY: image-clocks
image-clocks:
	CLOCK_NETS_ODB=$(RESULTS)/$(STAGE).odb CLOCK_NETS_FILE=$(CLOCK_NETS_FILE) \
	  openroad -exit -no_splash scripts/clock_nets.tcl
	$(MAKE) image IMAGE_NETS=$(CLOCK_NETS_FILE)

# model self-test, and the committed cases must equal the generator's output
check-cases:
	python3 model/rumba_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# no signal or clock wire above the top routing layer
check-layers:
	LAYERS_ODB=$(RESULTS)/$(STAGE).odb LAYERS_TOP=Metal5 openroad -exit -no_splash scripts/check_layers.tcl

# antenna rules with a diode counted only from the layer that joins it
ANTENNA_WORK ?= $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/antenna_strict

.PHONY: antenna-strict
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(RESULTS)/rumba_rx.gds --work $(ANTENNA_WORK)

# base layers of a metal-only change against the released chip, by XOR
# Metal1 is compared only with XOR_METAL1 set, because the change may widen its
# via enclosures. Its difference is printed either way.
XOR_RELEASED ?= $(FINAL)/rumba_rx.gds
XOR_CHANGED ?=
XOR_METAL1 ?=
XOR_OUT ?= $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/base_xor.gds

.PHONY: base-xor
base-xor:
	$(PYTHON_EXE) scripts/base_xor.py --released $(XOR_RELEASED) --changed $(XOR_CHANGED) \
	  --out $(XOR_OUT) --threads $(NUM_CORES) $(if $(XOR_METAL1),--metal1)

# pad table document, generated from the ring's source table
.PHONY: pads
pads:
	python3 scripts/pad_table.py --table flow/pad_table.csv --out doc/pads.rst
	git diff --exit-code --stat -- doc/pads.rst

# standby against full-load standard-cell power, on the synthesized RTL or,
# with POWER_STAGE set, on that stage's netlist and parasitics, at the
# reference period of a speed grade
POWER_STAGE ?=
POWER_PERIOD ?= 33.333
POWER_WORK ?= $(CURDIR)/build/power
power:
	python3 scripts/power/standby_check.py --work $(POWER_WORK) --period $(POWER_PERIOD) \
	  $(if $(POWER_STAGE),--netlist $(RESULTS)/$(POWER_STAGE).v --odb $(RESULTS)/$(POWER_STAGE).odb \
	    --spef $(RESULTS)/$(POWER_STAGE).spef)

# standard-cell power by class, clock domain and unit, with the power check's
# activity of the same stage
BREAKDOWN_STAGE = $(or $(POWER_STAGE),6_final)
BREAKDOWN_OUT ?=

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power/breakdown.py --work $(POWER_WORK) --period $(POWER_PERIOD) \
	  --netlist $(RESULTS)/$(BREAKDOWN_STAGE).v \
	  --odb $(RESULTS)/$(BREAKDOWN_STAGE).odb --spef $(RESULTS)/$(BREAKDOWN_STAGE).spef \
	  $(if $(BREAKDOWN_OUT),--out $(BREAKDOWN_OUT))

# clock insertion and skew by clock and sink kind, and clock net fanout, on
# routed parasitics at the slow and fast corners
CLOCK_STAGE ?= 6_final
CLOCK_SPEF ?= $(RESULTS)/$(CLOCK_STAGE).spef
CLOCK_REPORTS ?= $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/clock
CLOCK_INSERTION_MAX ?= 3.0
CLOCK_FANOUT_MAX ?= 8

.PHONY: clock-tree
clock-tree:
	mkdir -p $(CLOCK_REPORTS)
	failed=0; $(foreach corner,slow fast, \
	  CLOCK_MODE=$(CHECK_MODE) CLOCK_CORNER=$(corner) CLOCK_LIBS="$(LIBS_$(corner))" CLOCK_ODB=$(RESULTS)/$(CLOCK_STAGE).odb \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(call mode_sdc,$(CHECK_MODE)) \
	  CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_FANOUT_MAX=$(CLOCK_FANOUT_MAX) \
	  openroad -exit -no_splash scripts/clock_tree.tcl > $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$(CHECK_MODE)_$(corner).rpt 2>&1 || failed=1; \
	  sed -n '/^clock tree /p; /^Error/p; /^\[ERROR/p; /^insertion/,$$p' $(CLOCK_REPORTS)/$(CLOCK_STAGE)_$(CHECK_MODE)_$(corner).rpt;) test $$failed = 0

# sign-off checks that need only the sources
SIGNOFF_JOBS ?= 4
ci-signoff: check-cases
	signoff run signoff/rumba_rx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/signoff

ci-early: ci-place
	signoff run signoff/rumba_rx.toml --early $(RESULTS)/3_place.odb

# sign-off from a clean checkout
# The flow runs to GDS, the ECO stage repairs the routed database, and seal ring
# and fill are added. Sign-off and the own checks then run side by side, and the
# views are handed off. The target fails if any step failed; every step runs.
FINAL = $(BUILD)/results/ihp-sg13g2/rumba_rx/$(ECO_VARIANT)
FINAL_CHECKS = reset-x-final phase-loop-final scan-shift check-floorplan check-layers \
               antenna-strict spares
# The testbench runs on the routed netlist take most of the own checks' time,
# twice now, so they run six at a time beside sign-off.
FINAL_ARGS = RESULTS=$(FINAL) STAGE=6_final SPEF=$(FINAL)/6_final.spef POWER_STAGE=6_final CLOCK_STAGE=6_final \
             GATESIM_JOBS=6

# checks that run once for each speed grade, as mode:reference period
GRADE_CHECKS = clock-tree ir power gatesim-final
SPEED_GRADES = func:33.333 func132:30.303
GRADE_MODES = $(foreach grade,$(SPEED_GRADES),$(firstword $(subst :, ,$(grade))))
SIGNOFF_OUT ?= build/signoff/rumba_rx
SIGNOFF_BUILD = -D build=$(patsubst $(CURDIR)/%,%,$(BUILD))

.PHONY: signoff final-checks
signoff: gds
	$(MAKE) eco
	$(MAKE) finish RESULTS=$(FINAL)
	status=0; \
	  $(MAKE) final-checks > $(BUILD)/final_checks.log 2>&1 & checks=$$!; \
	  signoff run signoff/rumba_rx.toml $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	  wait $$checks || status=1; \
	  tail -n 20 $(BUILD)/final_checks.log; \
	  $(MAKE) parasitic-checks || status=1; \
	  $(MAKE) hold-buffers || status=1; \
	  $(MAKE) handoff || status=1; \
	  $(MAKE) worst-paths || status=1; \
	  $(MAKE) chain-links || status=1; \
	  $(MAKE) power-breakdown RESULTS=$(FINAL) POWER_STAGE=6_final || status=1; \
	  exit $$status

final-checks:
	failed=""; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check $(FINAL_ARGS) || failed="$$failed $$check"; \
	done; \
	for grade in $(SPEED_GRADES); do \
	  for check in $(GRADE_CHECKS); do \
	    $(MAKE) $$check $(FINAL_ARGS) CHECK_MODE=$${grade%:*} POWER_PERIOD=$${grade#*:} GATESIM_PERIOD=$${grade#*:} \
	      || failed="$$failed $$check($${grade%:*})"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(FINAL_CHECKS), and $(GRADE_CHECKS) in $(SPEED_GRADES)"

# own timing checks that read sign-off's parasitics, once it has extracted them
.PHONY: parasitic-checks
parasitic-checks:
	failed=""; \
	for grade in $(SPEED_GRADES); do \
	  $(MAKE) macro-timing RESULTS=$(RELEASE_FINAL) STAGE=6_final CHECK_MODE=$${grade%:*} \
	    MACRO_SPEF_DIR=$(RELEASE_SIGNOFF)/parasitics || failed="$$failed macro-timing($${grade%:*})"; \
	done; \
	$(MAKE) clear-paths RESULTS=$(RELEASE_FINAL) STAGE=6_final CLEAR_SPEF_DIR=$(RELEASE_SIGNOFF)/parasitics \
	  || failed="$$failed clear-paths"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed on sign-off parasitics: macro-timing in $(SPEED_GRADES), clear-paths"

# worst setup and hold path of each mode and corner of the released chip, and
# the hold buffers that the ECO stage put into the base, each on its sign-off
# run's parasitics
PATHS_REPORTS ?= $(CURDIR)/build/paths/$(RELEASE_VARIANT)
HOLD_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/hold
spef_of = $(SIGNOFF_OUT)/parasitics/$(filter $(1)_%,$(SIGNOFF_CORNERS)).spef

.PHONY: worst-paths hold-buffers
worst-paths:
	mkdir -p $(PATHS_REPORTS)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast, \
	  PATHS_MODE=$(mode) PATHS_CORNER=$(corner) PATHS_LIBS="$(LIBS_$(corner))" PATHS_ODB=$(RELEASE_FINAL)/6_final.odb \
	  PATHS_SPEF=$(RELEASE_SIGNOFF)/parasitics/$(filter $(corner)_%,$(SIGNOFF_CORNERS)).spef PATHS_SDC=$(call mode_sdc,$(mode)) \
	  PATHS_REPORT=$(PATHS_REPORTS)/$(mode)_$(corner).rpt \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/worst_paths.tcl > $(PATHS_REPORTS)/$(mode)_$(corner).log 2>&1 || exit 1;))
	grep -h " slack " $(foreach mode,$(CHECK_MODES),$(PATHS_REPORTS)/$(mode)_*.log)

# hold and setup slack of every scan chain link at the fast corner, with the
# worst link and every link between logic regions, on the sign-off parasitics
LINKS_REPORTS ?= $(CURDIR)/build/chain_links/$(RELEASE_VARIANT)

.PHONY: chain-links
chain-links:
	mkdir -p $(LINKS_REPORTS)
	$(foreach mode,$(CHECK_MODES), \
	  LINKS_MODE=$(mode) LINKS_CORNER=fast LINKS_LIBS="$(LIBS_fast)" LINKS_ODB=$(RELEASE_FINAL)/6_final.odb \
	  LINKS_SPEF=$(RELEASE_SIGNOFF)/parasitics/$(filter fast_%,$(SIGNOFF_CORNERS)).spef LINKS_SDC=$(call mode_sdc,$(mode)) \
	  LINKS_REPORT=$(LINKS_REPORTS)/$(mode)_fast.rpt \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/chain_links.tcl > $(LINKS_REPORTS)/$(mode)_fast.log 2>&1 || exit 1;)
	grep -h "^worst" $(foreach mode,$(CHECK_MODES),$(LINKS_REPORTS)/$(mode)_fast.log)

# a rebuilt release against its hand-off manifest under releases/
# The netlist and the sign-off parasitics of the three corners must carry the
# released sums. The GDS differs in bytes between runs of the same flow and is
# not compared. For release 1.2, built at its own commit:
#   CHECK_NETLIST=<clone>/build/eco1/flow/results/ihp-sg13g2/rumba_rx/eco1/6_final.v
#   CHECK_PARASITICS=<clone>/build/signoff/rumba_rx_eco1/parasitics
CHECK_RELEASE ?= 1.2
CHECK_NETLIST ?=
CHECK_PARASITICS ?=
CHECK_VIEWS = $(CURDIR)/build/release_check/$(CHECK_RELEASE)

.PHONY: release-check
release-check:
	python3 scripts/handoff.py --out $(CHECK_VIEWS) rumba_rx.v=$(CHECK_NETLIST) \
	  $(foreach corner,$(SIGNOFF_CORNERS),rumba_rx_$(corner).spef=$(CHECK_PARASITICS)/$(corner).spef)
	tail -n +2 $(CHECK_VIEWS)/manifest.tsv > $(CHECK_VIEWS)/rows.tsv
	if grep -v -x -F -f releases/rumba_rx_$(CHECK_RELEASE).tsv $(CHECK_VIEWS)/rows.tsv; then \
	  echo "the build differs from release $(CHECK_RELEASE) in the views above"; exit 1; fi
	test $$(wc -l < $(CHECK_VIEWS)/rows.tsv) = 4
	echo "the build equals release $(CHECK_RELEASE): netlist and SPEF at $(words $(SIGNOFF_CORNERS)) corners"

hold-buffers:
	mkdir -p $(HOLD_REPORTS)
	$(foreach corner,fast slow, \
	  HOLD_MODE=$(CHECK_MODE) HOLD_CORNER=$(corner) HOLD_LIBS="$(LIBS_$(corner))" HOLD_ODB=$(FINAL)/6_final.odb \
	  HOLD_BASE=$(RESULTS)/6_final.odb HOLD_SPEF=$(call spef_of,$(corner)) HOLD_SDC=$(call mode_sdc,$(CHECK_MODE)) \
	  HOLD_REPORT=$(HOLD_REPORTS)/$(CHECK_MODE)_$(corner).rpt \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/hold_buffers.tcl > $(HOLD_REPORTS)/$(CHECK_MODE)_$(corner).log 2>&1 || exit 1;)
	sed -n '/^kind/,/^$$/p' $(HOLD_REPORTS)/$(CHECK_MODE)_fast.rpt

# setup and hold of a final database by path class in a speed grade's mode and
# in the release's own, and its hold and repair buffers by the flow session
# that added them and by cause, one corner a session on the sign-off parasitics
# The hold cells are timed in the grade's mode and in shift, with and without
# their delay. Each session is named by the stage database that it wrote.
CENSUS_ODB ?= $(RELEASE_FINAL)/6_final.odb
CENSUS_STAGE_DIR ?= $(RESULTS)
CENSUS_SPEF_DIR ?= $(RELEASE_SIGNOFF)/parasitics
CENSUS_MODE ?= func132
CENSUS_BASELINE ?= func
CENSUS_REPORTS ?= $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/census
CENSUS_CORNERS = slow typ fast
# release 2.0 has no hold session after the tree: CENSUS_HOLD_SESSION= for it
CENSUS_HOLD_SESSION ?= tree_hold:4_2_cts_hold
CENSUS_SESSIONS = floorplan:2_floorplan global_placement:3_3_place_gp placement_repair:3_4_place_resized \
                  tree:4_1_cts $(CENSUS_HOLD_SESSION) global_route:5_1_grt routing:6_final
CENSUS_STAGES = $(foreach session,$(CENSUS_SESSIONS),$(call census_word,$(session),1) \
                  $(CENSUS_STAGE_DIR)/$(call census_word,$(session),2).odb)
CENSUS_RUNS = $(foreach corner,$(CENSUS_CORNERS),$(CENSUS_MODE):$(corner):1 $(CENSUS_BASELINE):$(corner):0 shift:$(corner):1)
census_word = $(word $(2),$(subst :, ,$(1)))
census_spef = $(CENSUS_SPEF_DIR)/$(filter $(1)_%,$(SIGNOFF_CORNERS)).spef
census_name = $(CENSUS_REPORTS)/$(call census_word,$(1),1)_$(call census_word,$(1),2)

.PHONY: grade-census
grade-census:
	ls $(CENSUS_ODB) $(foreach corner,$(CENSUS_CORNERS),$(call census_spef,$(corner))) \
	  $(filter %.odb,$(CENSUS_STAGES)) \
	  $(foreach mode,$(CENSUS_MODE) $(CENSUS_BASELINE) shift,constraints/$(mode).sdc)
	mkdir -p $(CENSUS_REPORTS)
	rm -f $(CENSUS_REPORTS)/*.tsv $(CENSUS_REPORTS)/*.part $(CENSUS_REPORTS)/census.txt
	$(foreach run,$(CENSUS_RUNS), \
	  CENSUS_MODE=$(call census_word,$(run),1) CENSUS_CORNER=$(call census_word,$(run),2) \
	  CENSUS_CELLS=$(call census_word,$(run),3) CENSUS_LIBS="$(LIBS_$(call census_word,$(run),2))" \
	  CENSUS_ODB=$(CENSUS_ODB) CENSUS_SPEF=$(call census_spef,$(call census_word,$(run),2)) \
	  CENSUS_SDC=constraints/$(call census_word,$(run),1).sdc CENSUS_STAGES="$(CENSUS_STAGES)" \
	  CENSUS_LAST_SESSION=eco CENSUS_TABLE=$(call census_name,$(run)).tsv \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/grade_census.tcl > $(call census_name,$(run)).log 2>&1 \
	  || { tail -n 20 $(call census_name,$(run)).log; exit 1; };)
	python3 scripts/grade_census.py --reports $(CENSUS_REPORTS) --mode $(CENSUS_MODE) \
	  --baseline $(CENSUS_BASELINE) --corners $(CENSUS_CORNERS) --margin $(ECO_HOLD_MARGIN) \
	  --out $(CENSUS_REPORTS)/census.txt

# continuous integration
.PHONY: check-cases power ci-signoff ci-early ci
ci: check-cases pads clear-paths-test ci-signoff ci-place ci-floorplan-check ci-early

# four-state reset simulation and phase loop, on the synthesized netlist as well
.PHONY: reset-x phase-loop
reset-x: synth
	scripts/reset_x/run.sh rtl
	scripts/reset_x/run.sh netlist $(RESULTS)/1_2_yosys.v

phase-loop: synth
	python3 scripts/phase_loop.py --netlist $(RESULTS)/1_2_yosys.v

# the same two on the routed netlist
.PHONY: reset-x-final phase-loop-final
reset-x-final:
	$(if $(RESET_X_BUILD),RESET_X_BUILD=$(RESET_X_BUILD)) scripts/reset_x/run.sh netlist $(RESULTS)/6_final.v

PHASE_LOOP_BUILD ?= $(CURDIR)/build/phase_loop
phase-loop-final:
	python3 scripts/phase_loop.py --netlist $(RESULTS)/6_final.v --build $(PHASE_LOOP_BUILD)

# every testbench run on the routed netlist, with the kit's cell and pad models
# and the testbench's SRAM model, at the reference period of a speed grade
NETLIST ?= $(RESULTS)/6_final.v
GATESIM_PERIOD ?= 33.333
GATESIM_WORK ?= $(CURDIR)/build/gatefinal
GATESIM_JOBS ?= 3

.PHONY: gatesim-final
gatesim-final:
	python3 scripts/gatesim/run.py --netlist $(NETLIST) --period $(GATESIM_PERIOD) --work $(GATESIM_WORK) --jobs $(GATESIM_JOBS)

# the testbench's runs of design.json on the RTL, with the same models
BENCH_PERIOD ?= 33.333
BENCH_WORK ?= $(CURDIR)/build/bench_rtl

.PHONY: bench-rtl
bench-rtl:
	python3 scripts/gatesim/run.py --rtl --period $(BENCH_PERIOD) --work $(BENCH_WORK) --jobs 3

# scan shift through every chain, and macro interface timing by corner
.PHONY: scan-shift macro-timing
SCAN_WORK ?= $(CURDIR)/build/scan_shift
scan-shift:
	python3 scripts/scan_shift/run.py --odb $(RESULTS)/$(STAGE).odb --work $(SCAN_WORK)

# MACRO_SPEF_DIR holds sign-off's extraction of each corner, named as in
# SIGNOFF_CORNERS; without it the check reads SPEF, or placement estimates.
MACRO_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/macro
MACRO_SPEF_DIR ?=
macro-timing:
	mkdir -p $(MACRO_REPORTS)
	failed=0; $(foreach corner,slow fast, \
	  MACRO_MODE=$(CHECK_MODE) MACRO_SDC=$(call mode_sdc,$(CHECK_MODE)) MACRO_CORNER=$(corner) MACRO_STAGE=$(STAGE) \
	  MACRO_LIBS="$(LIBS_$(corner))" MACRO_ODB=$(RESULTS)/$(STAGE).odb \
	  MACRO_SPEF=$(if $(MACRO_SPEF_DIR),$(MACRO_SPEF_DIR)/$(filter $(corner)_%,$(SIGNOFF_CORNERS)).spef,$(SPEF)) \
	  MACRO_REPORT=$(MACRO_REPORTS)/$(STAGE)_$(CHECK_MODE)_$(corner).rpt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/macro_timing.tcl || failed=1;) test $$failed = 0

# paths through the clear and preset pins of registers, which sign-off leaves
# untimed, in every mode at every corner on sign-off's parasitics
CLEAR_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/clear
CLEAR_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
CLEAR_EXTRA ?=
.PHONY: clear-paths clear-paths-test
clear-paths:
	mkdir -p $(CLEAR_REPORTS)
	failed=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,slow typ fast, \
	  CLEAR_MODE=$(mode) CLEAR_CORNER=$(corner) CLEAR_LIBS="$(LIBS_$(corner))" CLEAR_ODB=$(RESULTS)/$(STAGE).odb \
	  CLEAR_SPEF=$(CLEAR_SPEF_DIR)/$(filter $(corner)_%,$(SIGNOFF_CORNERS)).spef CLEAR_SDC=$(call mode_sdc,$(mode)) \
	  CLEAR_REPORT=$(CLEAR_REPORTS)/$(mode)_$(corner).rpt CLEAR_EXTRA=$(CLEAR_EXTRA) CLEAR_ASSERTION=flow/reset_assertion.tcl \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/clear_paths.tcl > $(CLEAR_REPORTS)/$(mode)_$(corner).log 2>&1 \
	  || failed=1; sed -n '/^paths through/,$$p' $(CLEAR_REPORTS)/$(mode)_$(corner).log;)) test $$failed = 0

# The check must pass on three registers in a row and fail once the clear
# path from the first to the third is made too long.
CLEAR_TEST = scripts/clear_paths
clear-paths-test:
	mkdir -p build/clear_test
	set -e; for case in pass:: fail::$(CLEAR_TEST)/too_long.tcl; do \
	  expect=$${case%%::*}; extra=$${case#*::}; \
	  CLEAR_LIBS=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib CLEAR_NETLIST=$(CLEAR_TEST)/three_registers.v \
	    CLEAR_TOP=three_registers CLEAR_SDC=$(CLEAR_TEST)/three_registers.sdc CLEAR_MODE=$$expect CLEAR_CORNER=slow \
	    CLEAR_REPORT=build/clear_test/$$expect.rpt CLEAR_EXTRA=$$extra CLEAR_ASSERTION=$(CLEAR_TEST)/three_registers_assertion.tcl \
	    sta -no_splash -exit scripts/clear_paths.tcl > build/clear_test/$$expect.log 2>&1 && got=pass || got=fail; \
	  grep -q "^clear_paths: .* in $$expect at " build/clear_test/$$expect.log || { echo "clear-paths-test: no verdict"; exit 1; }; \
	  echo "clear-paths-test: $$got, expected $$expect"; test $$got = $$expect; \
	done

# static drop of the core grid, fed only at the south and west supply pads
IR_REPORTS = $(BUILD)/reports/ihp-sg13g2/rumba_rx/base/ir/$(CHECK_MODE)
IR_ACTIVITY ?= 0.12
LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib \
           views/rx_afe_typ.lib $(IO_LIB)_typ_1p2V_3p3V_25C.lib

.PHONY: ir
ir:
	mkdir -p $(IR_REPORTS)
	echo "ir drop in mode $(CHECK_MODE), $(STAGE), activity $(IR_ACTIVITY)" > $(IR_REPORTS)/ir.log
	IR_ODB=$(RESULTS)/$(STAGE).odb IR_SDC=$(call mode_sdc,$(CHECK_MODE)) IR_LIBS="$(LIBS_typ)" IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_REPORTS=$(IR_REPORTS) PAD_TABLE=flow/pad_table.csv FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash flow/ir_drop.tcl >> $(IR_REPORTS)/ir.log 2>&1; \
	  status=$$?; grep -h "^power at\|feed points\|^ir \|ERROR" $(IR_REPORTS)/ir.log; exit $$status
