DESIGN ?= tympanum
THREADS ?= 8
TIMING_DRIVEN ?= 1

BLOCK_DIR := flow/$(DESIGN)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
BUILD_DIR := build/$(DESIGN)
RESULT_DIR := $(BUILD_DIR)
REPORT_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME THREADS TIMING_DRIVEN BLOCK_DIR BLOCK_SETUP RESULT_DIR REPORT_DIR

# RTL
ifneq ($(wildcard design.json),)
RTL_TOP := $(shell jq -r .top design.json)
RTL_FILES := $(shell jq -r '.files[]' design.json)
else
RTL_TOP := tympanum
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
export RTL_TOP RTL_FILES

# revision B, an ECO on the final database (below)
REVB_DIR := build/revb
REVB_SRC := $(REVB_DIR)/src
REVB_REPORTS := $(REVB_DIR)/reports
REVB_RTL := $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(RTL_FILES))
REVB_FROZEN := design.json $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))
ECO_PREFIX := eco_revb_

# constraints by mode
MODES := func shift capture
SDC_func ?= constraints/func.sdc
SDC_shift ?= constraints/shift.sdc
SDC_capture ?= constraints/capture.sdc
SDC_SHARED := $(wildcard constraints/*.tcl)
FLOW_SDC := $(SDC_func)

.PHONY: synth floorplan power place picture picture-routed cts route eco final gds ci-place clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(RESULT_DIR)/1_synth.v
floorplan: $(RESULT_DIR)/2_floorplan.odb
power: $(RESULT_DIR)/3_power.odb
place: $(RESULT_DIR)/4_2_placed.odb $(foreach mode,$(MODES),$(REPORT_DIR)/place_$(mode).txt)
picture: $(REPORT_DIR)/placed.png
picture-routed: $(REPORT_DIR)/routed.png
cts: $(RESULT_DIR)/5_1_cts.odb
route: $(RESULT_DIR)/5_2_route.odb
eco: $(RESULT_DIR)/5_3_eco.odb
final: $(RESULT_DIR)/6_final.odb
gds: $(RESULT_DIR)/6_final.gds

# A stage runs again only when the hash of its inputs and settings changes, so a new
# date on an unchanged file rebuilds nothing. The hash takes the files' contents and not
# their paths, so a build folder keeps its stages when it is moved.
define stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(1) > $@.files && sed -i "s/ .*//" $@.files
	@{ cat $@.files; echo '$(2)'; } | sha256sum > $@.new
	@rm $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each tool run leaves its log and its elapsed time and peak memory.
define run
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	/usr/bin/time -f '$(1): %e s elapsed, %M KB peak' -o $(LOG_DIR)/$(1).time $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# synthesis
$(STAMP_DIR)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) flow/scripts/synth.tcl $(BLOCK_SETUP),$(RTL_TOP) $(RTL_FILES))

$(RESULT_DIR)/1_synth.v: $(STAMP_DIR)/synth.hash
	$(call run,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)

# floorplan, pads, macros and scan flops
$(STAMP_DIR)/floorplan.hash: $(RESULT_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/scripts/floorplan.tcl flow/scripts/platform.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pad_order.csv $(BLOCK_SETUP))

$(RESULT_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call run,2_floorplan,$(OPENROAD_RUN) flow/scripts/floorplan.tcl)

# power grid
$(STAMP_DIR)/power.hash: $(RESULT_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/power.tcl flow/scripts/platform.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_SETUP))

$(RESULT_DIR)/3_power.odb: $(STAMP_DIR)/power.hash
	$(call run,3_power,$(OPENROAD_RUN) flow/scripts/power.tcl)

# wire RC of the estimates, fitted to a sign-off run's extraction
WIRE_RC := flow/scripts/wire_rc.tcl $(BLOCK_DIR)/wire_rc.tcl

# refit of the wire RC from the routed database and sign-off's typical extraction
.PHONY: wire-rc
wire-rc:
	@test -n "$(RUN)" || { echo "name the run that made the database: make wire-rc RUN=..."; exit 1; }
	$(OPENROAD) -python -exit flow/scripts/fit_rc.py $(RESULT_DIR)/6_final.odb \
	  build/signoff_full/parasitics/typ_1p20V_25C.spef $(BLOCK_DIR)/wire_rc.tcl $(RUN)

# global placement
$(STAMP_DIR)/global.hash: $(RESULT_DIR)/3_power.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/platform.tcl $(WIRE_RC) $(BLOCK_SETUP),$(TIMING_DRIVEN))

$(RESULT_DIR)/4_1_global.odb: $(STAMP_DIR)/global.hash
	$(call run,4_1_global,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/global_place.tcl)

# repair, detailed placement and placement repair
$(STAMP_DIR)/placed.hash: $(RESULT_DIR)/4_1_global.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/detail_place.tcl flow/scripts/platform.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(RESULT_DIR)/4_2_placed.odb: $(STAMP_DIR)/placed.hash
	$(call run,4_2_placed,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/detail_place.tcl)

# placed reports by mode
$(STAMP_DIR)/report_%.hash: $(RESULT_DIR)/4_2_placed.odb FORCE
	$(call stamp,$< $(SDC_$*) $(SDC_SHARED) flow/scripts/report.tcl flow/scripts/platform.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(REPORT_DIR)/place_%.txt: $(STAMP_DIR)/report_%.hash
	$(call run,report_$*,env MODE=$* SDC_FILE=$(SDC_$*) REPORT_DB=4_2_placed.odb REPORT_FILE=$@ $(OPENROAD_RUN) flow/scripts/report.tcl)
	@cat $@

# layout picture
$(STAMP_DIR)/picture.hash: $(RESULT_DIR)/4_2_placed.odb FORCE
	$(call stamp,$< flow/scripts/picture.tcl)

$(REPORT_DIR)/placed.png: $(STAMP_DIR)/picture.hash
	$(call run,picture,env QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -no_init -no_splash -gui -exit flow/scripts/picture.tcl)

# routed layout picture
$(REPORT_DIR)/routed.png: $(RESULT_DIR)/6_final.odb flow/scripts/picture.tcl
	$(call run,picture_routed,env QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DB=6_final ROUTES=1 $(OPENROAD) -no_init -no_splash -gui -exit flow/scripts/picture.tcl)

# revision B's routed picture, from its final database
.PHONY: picture-revb
picture-revb: $(REVB_REPORTS)/routed.png

$(REVB_REPORTS)/routed.png: $(REVB_DIR)/6_final.odb flow/scripts/picture.tcl
	$(call run,picture_revb,env QT_QPA_PLATFORM=offscreen RESULT_DIR=$(REVB_DIR) PICTURE=$@ PICTURE_DB=6_final ROUTES=1 $(OPENROAD) -no_init -no_splash -gui -exit flow/scripts/picture.tcl)

# clock trees and their repair at both corners, then the clock-pin slew at the typical
# corner, the clock delays again at the slow corner and the divided clocks' hold at the
# slow and the fast corner, one a session
CTS_CORNER := env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/cts_corner.tcl

$(STAMP_DIR)/cts.hash: $(RESULT_DIR)/4_2_placed.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/cts.tcl flow/scripts/clock_structure.tcl flow/scripts/cts_corner.tcl flow/scripts/clock_taps.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_arrival.tcl flow/scripts/corner_views.tcl flow/scripts/corners.tcl $(BLOCK_DIR)/clock.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(RESULT_DIR)/5_1_cts.odb: $(STAMP_DIR)/cts.hash
	$(call run,5_1_cts,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/cts.tcl)
	$(call run,5_1_cts_slew_typ,env CORNER=typ_1p20V_25C CORNER_TASK=slew CORNER_INPUT=5_1_tree.odb CORNER_OUTPUT=5_1_slew.odb $(CTS_CORNER))
	$(call run,5_1_cts_skew_slow,env CORNER=slow_1p08V_125C CORNER_TASK=skew CORNER_INPUT=5_1_slew.odb CORNER_OUTPUT=5_1_skew.odb $(CTS_CORNER))
	$(call run,5_1_cts_hold_slow,env CORNER=slow_1p08V_125C CORNER_TASK=hold CORNER_INPUT=5_1_skew.odb CORNER_OUTPUT=5_1_hold_slow.odb $(CTS_CORNER))
	$(call run,5_1_cts_hold_fast,env CORNER=fast_1p32V_m40C CORNER_TASK=hold CORNER_INPUT=5_1_hold_slow.odb CORNER_OUTPUT=5_1_cts.odb $(CTS_CORNER))

# global route, repair, antennas and detailed route
$(STAMP_DIR)/route.hash: $(RESULT_DIR)/5_1_cts.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/route.tcl flow/scripts/capture_setup.tcl flow/scripts/clock_taps.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_arrival.tcl flow/scripts/corners.tcl $(BLOCK_DIR)/clock.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(RESULT_DIR)/5_2_route.odb: $(STAMP_DIR)/route.hash
	$(call run,5_2_route,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/route.tcl)

# post-route ECO on sign-off's extraction, routing only the nets that it changes
$(STAMP_DIR)/eco.hash: $(RESULT_DIR)/5_2_route.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_check.tcl flow/scripts/eco_clear.py flow/scripts/eco_route.py flow/scripts/eco_wires.py flow/scripts/clock_balance.tcl flow/scripts/clock_nets.tcl flow/scripts/clock_arrival.tcl flow/scripts/extract.tcl flow/scripts/corners.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/eco.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(RESULT_DIR)/5_3_eco.odb: $(STAMP_DIR)/eco.hash
	$(call run,5_3_eco_extract,$(OPENROAD_RUN) flow/scripts/eco_extract.tcl)
	$(call run,5_3_eco,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/eco.tcl)
	$(call run,5_3_eco_clear,env ECO_INPUT_DB=$(RESULT_DIR)/5_3_eco_placed.odb ECO_OUTPUT_DB=$(RESULT_DIR)/5_3_eco_clear.odb \
	  ECO_CELLS=$(REPORT_DIR)/eco_cells.txt ECO_NETS=$(REPORT_DIR)/eco_nets.txt $(OPENROAD) -python -exit flow/scripts/eco_clear.py)
	$(call run,5_3_eco_route,env ECO_INPUT_DB=$(RESULT_DIR)/5_3_eco_clear.odb ECO_SCRATCH_DB=$(RESULT_DIR)/5_3_eco_scratch.odb \
	  ECO_OUTPUT_DB=$(RESULT_DIR)/5_3_eco_routed.odb ECO_NETS=$(REPORT_DIR)/eco_nets.txt ECO_REPORT_DIR=$(REPORT_DIR)/eco_route \
	  OPENROAD=$(OPENROAD) $(OPENROAD) -python -exit flow/scripts/eco_route.py)
	$(call run,5_3_eco_check,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/eco_check.tcl)

# filler cells, final database and extracted timing
$(STAMP_DIR)/final.hash: $(RESULT_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/final.tcl flow/scripts/extract.tcl flow/scripts/corners.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(RESULT_DIR)/6_final.odb: $(STAMP_DIR)/final.hash
	$(call run,6_final,env SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/final.tcl)

# layout stream with the kit's cell layouts, seal ring and fill
KLAYOUT ?= klayout
KLAYOUT_ENV := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(STAMP_DIR)/gds.hash: $(RESULT_DIR)/6_final.odb FORCE
	$(call stamp,$< $(RESULT_DIR)/6_final.def flow/scripts/gds.py)

$(RESULT_DIR)/6_final.gds: $(STAMP_DIR)/gds.hash
	$(call run,6_final_gds,$(KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r flow/scripts/gds.py \
	  -rd design=$(RTL_TOP) -rd def_file=$(RESULT_DIR)/6_final.def -rd output=$@ -rd threads=$(THREADS))

# CI: through global placement, then every mode's constraints, the macros and the supplies
CI_CHECKS := $(foreach mode,$(MODES),ci-check-$(mode))
.PHONY: $(CI_CHECKS)

ci-place: $(CI_CHECKS)

$(CI_CHECKS): ci-check-%: $(RESULT_DIR)/4_1_global.odb
	$(call run,check_$*,env MODE=$* SDC_FILE=$(SDC_$*) CHECK_DB=4_1_global.odb $(OPENROAD_RUN) flow/scripts/check_place.tcl)
	@tail -n 1 $(LOG_DIR)/check_$*.log

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# continuous integration
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci model-check wide-space-test signoff-ci signoff-ci-revb signoff-early check-floorplan

ci: model-check wide-space-test signoff-ci signoff-ci-revb ci-place signoff-early check-floorplan

model-check:
	python3 -m pytest -q model/test_model.py

# the wide-line space check on small layouts that break its rules and that meet them
wide-space-test:
	python3 -m pytest -q tests/wide_space/test_wide_space_check.py

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# revision B's sources, bench and its unit tests of the two counters that the top
# level can't fill
signoff-ci-revb: $(REVB_SRC)/design.json
	signoff run signoff/tympanum_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_revb
	sh $(REVB_SRC)/tb/unit/run_counters.sh

signoff-early: $(RESULT_DIR)/4_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

FLOORPLAN_STAGE ?= 4_1_global

FLOORPLAN_DB ?= $(RESULT_DIR)/$(FLOORPLAN_STAGE).odb
FLOORPLAN_SKIP ?=

check-floorplan: $(FLOORPLAN_DB)
	env FLOORPLAN_DB=$< FLOORPLAN_SKIP="$(FLOORPLAN_SKIP)" $(OPENROAD_RUN) flow/scripts/check_floorplan.tcl

# project checks
# The sign-off command measures everything else. These cover the four-state reset,
# supply electromigration, the clock tree and the signal layers.
CHECK_DIR := build/checks
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_TB ?= tests/reset/tympanum_reset_tb.sv
RESET_RTL ?= $(RTL_FILES)
RESET_SIM_FILES := $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,256x48 256x64 64x64,$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(RESET_RTL) $(RESET_TB)
EM_DB ?= $(RESULT_DIR)/6_final.odb
EM_DIR ?= build/signoff_full/ir
CLOCK_DB_DIR ?= $(RESULT_DIR)
LAYER_DB ?= $(RESULT_DIR)/6_final.odb
LAYER_TOP := Metal5

.PHONY: reset-sim em-check clock-check layer-check

reset-sim:
	@mkdir -p $(CHECK_DIR)/reset
	iverilog -g2012 -DFUNCTIONAL -s tympanum_reset_tb -o $(CHECK_DIR)/reset/reset.vvp $(RESET_SIM_FILES) \
	  > $(CHECK_DIR)/reset/compile.log 2>&1 || { tail -n 20 $(CHECK_DIR)/reset/compile.log; exit 1; }
	vvp -n $(CHECK_DIR)/reset/reset.vvp > $(CHECK_DIR)/reset/reset.log 2>&1; cat $(CHECK_DIR)/reset/reset.log
	@grep -q '^RESET PASS' $(CHECK_DIR)/reset/reset.log

em-check:
	@mkdir -p $(CHECK_DIR)
	env EM_DB=$(EM_DB) EM_DIR=$(EM_DIR) $(OPENROAD) -python -no_splash -exit flow/scripts/em_check.py \
	  > $(CHECK_DIR)/em_check.log 2>&1; grep -v '^\[' $(CHECK_DIR)/em_check.log
	@grep -q '^EM PASS' $(CHECK_DIR)/em_check.log

clock-check:
	@mkdir -p $(CHECK_DIR)/clock
	env CLOCK_DB_DIR=$(CLOCK_DB_DIR) SDC_FILE=$(SDC_func) RESULT_DIR=$(CHECK_DIR)/clock $(OPENROAD_RUN) flow/scripts/clock_check.tcl \
	  > $(CHECK_DIR)/clock_check.log 2>&1; grep -v '^\[' $(CHECK_DIR)/clock_check.log
	@grep -q '^CLOCK PASS' $(CHECK_DIR)/clock_check.log

# signal routing layers, which sign-off's top_layer item can't judge at the bond pads
layer-check:
	@mkdir -p $(CHECK_DIR)
	env LAYER_DB=$(LAYER_DB) LAYER_TOP=$(LAYER_TOP) $(OPENROAD) -no_init -no_splash -exit flow/scripts/layer_check.tcl \
	  > $(CHECK_DIR)/layer_check.log 2>&1; grep -v '^\[' $(CHECK_DIR)/layer_check.log
	@grep -q '^LAYER PASS' $(CHECK_DIR)/layer_check.log

# space beside wide metal lines on the final GDS, the kit's M1.e, M1.f, Mn.e, Mn.f and TM2.bR
# (flow/scripts/wide_space_check.py). The target reads the GDS as it stands and does not
# rebuild it, so that a damaged copy is checked as it is.
WIDE_GDS ?= $(RESULT_DIR)/6_final.gds
PYTHON_EXE ?= python3

.PHONY: wide-space-check

wide-space-check:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) flow/scripts/wide_space_check.py $(WIDE_GDS) $(DESIGN) > $(CHECK_DIR)/wide_space_check.log 2>&1; cat $(CHECK_DIR)/wide_space_check.log
	@grep -q '^WIDE PASS' $(CHECK_DIR)/wide_space_check.log

# scan shift through every chain
# The target reads the placed database as it stands and does not rebuild it, so that a
# damaged copy is simulated as it is.
SCAN_DB ?= $(RESULT_DIR)/4_2_placed.odb
SCAN_SCRIPT ?= tests/scan/scan_sim.sh

.PHONY: scan-sim

SCAN_OUT ?= $(BUILD_DIR)/scan_sim

scan-sim:
	$(SCAN_SCRIPT) $(SCAN_DB) $(REPORT_DIR)/scan_chains.txt $(SCAN_OUT)

# Full sign-off: the flow to GDS and revision B's ECO, then the sign-off command and
# the project's own sign-off scripts on each.
# The scripts are make targets listed in SIGNOFF_SCRIPTS, run after the command. They
# run whatever the command's verdict, and the target fails if either failed.
# SIGNOFF_ARGS passes options to the command, such as --record after a change that
# moves the recorded figures. The two revisions are signed off side by side.
SIGNOFF_SCRIPTS := reset-sim scan-sim clock-check em-check layer-check wide-space-check check-floorplan

.PHONY: signoff signoff-base signoff-revb

SIGNOFF_ARGS ?=

signoff:
	$(MAKE) -j 2 -k signoff-base signoff-revb

signoff-base: $(RESULT_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff_full; echo $$? > build/signoff_full.status
	$(MAKE) -k $(SIGNOFF_SCRIPTS) FLOORPLAN_STAGE=4_2_placed
	exit $$(cat build/signoff_full.status)

# Revision B reads its own sources, database and sign-off run. Utilization is an
# RTL-freeze figure and stays judged on the base's placed database. RTL_FILES itself
# must not change here: the stamps hash it, and R26 rebuilt the base's first stages
# from revision B's RTL that way.
REVB_SCRIPT_ARGS = RESET_RTL="$(REVB_RTL)" RESET_TB=$(REVB_SRC)/tests/reset/tympanum_reset_tb.sv \
  SCAN_DB=$(REVB_DIR)/6_final.odb SCAN_OUT=$(REVB_DIR)/scan_sim SCAN_SCRIPT=$(REVB_SRC)/tests/scan/scan_sim.sh \
  CLOCK_DB_DIR=$(REVB_DIR) \
  EM_DB=$(REVB_DIR)/6_final.odb EM_DIR=build/signoff_revb/ir LAYER_DB=$(REVB_DIR)/6_final.odb WIDE_GDS=$(REVB_DIR)/6_final.gds \
  PAD_DB=$(REVB_DIR)/6_final.odb FLOORPLAN_DB=$(REVB_DIR)/6_final.odb FLOORPLAN_SKIP=utilization \
  CELL_KINDS_DB=$(REVB_DIR)/6_final.odb CELL_KINDS_REPORT=build/signoff_revb/report.json \
  ANALYSIS_DB=$(REVB_DIR)/6_final.odb ANALYSIS_SIGNOFF=build/signoff_revb \
  CHECK_DIR=build/checks_revb

# The [frozen] table lists the cells that the ECO removed from this build's base, so
# it is written again from the ECO's record before sign-off reads it.
signoff-revb: $(REVB_DIR)/6_final.gds
	$(MAKE) revb-frozen
	signoff run signoff/tympanum_revb.toml $(SIGNOFF_ARGS) --out build/signoff_revb; echo $$? > build/signoff_revb.status
	$(MAKE) -k $(SIGNOFF_SCRIPTS) revb-wire-check $(REVB_SCRIPT_ARGS)
	exit $$(cat build/signoff_revb.status)

# Hand-off views, pad ring and power figures of the final database
# The targets read the final database and a sign-off run on it as they stand, so
# they come after make signoff. The SPEF views, the activity and the IR output are
# that run's. RUN names the run that made the database, and RUN_COMMIT its commit
# where that is not the checkout's. They read revision B, the release, by default;
# HANDOFF_DB, HANDOFF_GDS and HANDOFF_SIGNOFF name the base's files instead.
HANDOFF_DB ?= $(REVB_DIR)/6_final.odb
HANDOFF_GDS ?= $(REVB_DIR)/6_final.gds
HANDOFF_DIR ?= $(REVB_DIR)/handoff
HANDOFF_SIGNOFF ?= build/signoff_revb
HANDOFF_SDC ?= constraints
PAD_DB ?= $(RESULT_DIR)/6_final.odb
PAD_PREVIOUS := tests/fixtures/previous_part_south_row.txt
IR_PICTURE ?= $(REPORT_DIR)/ir_drop.png
POWER_DIR ?= $(CHECK_DIR)/power_corners
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff pad-check picture-ir power-corners

handoff:
	@test -n "$(RUN)" || { echo "name the run that made the database: make handoff RUN=..."; exit 1; }
	env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_GDS=$(HANDOFF_GDS) HANDOFF_DIR=$(HANDOFF_DIR) \
	  SIGNOFF_DIR=$(HANDOFF_SIGNOFF) SDC_DIR=$(HANDOFF_SDC) RUN=$(RUN) RUN_COMMIT=$(RUN_COMMIT) OPENROAD=$(OPENROAD) \
	  bash flow/scripts/handoff.sh

pad-check:
	@mkdir -p $(CHECK_DIR)
	env PAD_DB=$(PAD_DB) PAD_PREVIOUS=$(PAD_PREVIOUS) $(OPENROAD) -no_init -no_splash -exit flow/scripts/pad_check.tcl \
	  > $(CHECK_DIR)/pad_check.log 2>&1; grep -v '^\[' $(CHECK_DIR)/pad_check.log
	@grep -q '^PADS PASS' $(CHECK_DIR)/pad_check.log

picture-ir:
	env IR_DB=$(HANDOFF_DB) IR_DIR=$(HANDOFF_SIGNOFF)/ir IR_PICTURE=$(IR_PICTURE) IR_RUN=$(RUN) \
	  $(OPENROAD) -python -no_splash -exit flow/scripts/ir_picture.py

power-corners:
	@mkdir -p $(POWER_DIR)
	for corner in $(POWER_CORNERS); do \
	  env POWER_CORNER=$$corner POWER_WORK=$(POWER_DIR) POWER_DB=$(HANDOFF_DB) \
	    POWER_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$corner.spef POWER_BOARD=$(HANDOFF_SIGNOFF)/power/ports.sdc \
	    POWER_ACTIVITY=$(HANDOFF_SIGNOFF)/activity/activity.tcl \
	    $(OPENROAD) -no_init -no_splash -exit flow/scripts/power_corner.tcl > $(POWER_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/$$corner.log; exit 1; }; \
	  grep '^POWER' $(POWER_DIR)/$$corner.log || exit 1; \
	done

SIGNOFF_SCRIPTS += pad-check

# Revision B: the error counters saturate
# The change is an ECO on the final database. Its RTL, model and test changes are
# patches in eco/revb, applied to a copy in build/revb/src, so that the frozen sources
# and every stage above still build release 1.1. The ECO's stages have stamps of their
# own in build/revb/stamps.

.PHONY: revb revb-src revb-synth

revb: $(REVB_DIR)/6_final.gds
revb-src: $(REVB_SRC)/design.json
revb-synth: $(REVB_DIR)/1_synth.v

# private, so that the base's stages that revision B needs keep their own stamps and logs
$(REVB_DIR)/%: private STAMP_DIR = $(REVB_DIR)/stamps
$(REVB_DIR)/%: private LOG_DIR = $(REVB_DIR)/logs

$(REVB_DIR)/stamps/src.hash: FORCE
	$(call stamp,eco/apply.sh $(sort $(wildcard eco/revb/*.patch)) $(REVB_FROZEN))

$(REVB_SRC)/design.json: $(REVB_DIR)/stamps/src.hash
	$(call run,revb_src,bash eco/apply.sh revb $(REVB_SRC))

# synthesis of the patched copy with the frozen script
$(REVB_DIR)/stamps/synth.hash: $(REVB_SRC)/design.json FORCE
	$(call stamp,$(REVB_RTL) flow/scripts/synth.tcl $(BLOCK_SETUP),$(RTL_TOP))

$(REVB_DIR)/1_synth.v: $(REVB_DIR)/stamps/synth.hash
	@mkdir -p $(REVB_REPORTS)
	$(call run,revb_synth,env RTL_FILES="$(REVB_RTL)" RESULT_DIR=$(REVB_DIR) REPORT_DIR=$(REVB_REPORTS) $(YOSYS) -c flow/scripts/synth.tcl)

# new cones in, dead old gates out
$(REVB_DIR)/stamps/eco_netlist.hash: $(REVB_DIR)/1_synth.v $(RESULT_DIR)/6_final.odb FORCE
	$(call stamp,$(REVB_DIR)/1_synth.v $(RESULT_DIR)/6_final.odb eco/revb/registers.txt flow/scripts/eco_netlist.py,$(ECO_PREFIX))

$(REVB_DIR)/7_1_netlist.odb: $(REVB_DIR)/stamps/eco_netlist.hash
	$(call run,revb_eco_netlist,env ECO_NETLIST=$(REVB_DIR)/1_synth.v ECO_START_DB=$(RESULT_DIR)/6_final.odb \
	  ECO_REGISTERS=eco/revb/registers.txt ECO_OUTPUT_DB=$@ ECO_RECORD=$(REVB_REPORTS)/eco_netlist.json \
	  ECO_PREFIX=$(ECO_PREFIX) $(OPENROAD) -python -exit flow/scripts/eco_netlist.py)

# new cells placed around the locked ones
$(REVB_DIR)/stamps/eco_place.hash: $(REVB_DIR)/7_1_netlist.odb FORCE
	$(call stamp,$< flow/scripts/eco_place.py,$(ECO_PREFIX))

$(REVB_DIR)/7_2_placed.odb: $(REVB_DIR)/stamps/eco_place.hash
	$(call run,revb_eco_place,env ECO_INPUT_DB=$(REVB_DIR)/7_1_netlist.odb ECO_OUTPUT_DB=$@ ECO_PREFIX=$(ECO_PREFIX) \
	  $(OPENROAD) -python -exit flow/scripts/eco_place.py)

# new logic sized and buffered on the placement's wires, kept cells untouched, then
# placed again
$(REVB_DIR)/stamps/eco_repair.hash: $(REVB_DIR)/7_2_placed.odb FORCE
	$(call stamp,$< $(REVB_REPORTS)/eco_nets.txt $(FLOW_SDC) $(SDC_SHARED) flow/scripts/eco_repair.tcl flow/scripts/eco_place.py \
	  flow/scripts/corners.tcl $(BLOCK_DIR)/clock.tcl $(WIRE_RC) $(BLOCK_SETUP),$(ECO_PREFIX))

$(REVB_DIR)/7_4_legal.odb: $(REVB_DIR)/stamps/eco_repair.hash
	$(call run,revb_eco_repair,env ECO_INPUT_DB=$(REVB_DIR)/7_2_placed.odb ECO_OUTPUT_DB=$(REVB_DIR)/7_3_repaired.odb \
	  ECO_NETS=$(REVB_REPORTS)/eco_nets.txt ECO_NETS_OUT=$(REVB_REPORTS)/eco_repair_nets.txt \
	  ECO_REPAIR_CELLS=$(REVB_REPORTS)/eco_repair_cells.txt ECO_PREFIX=$(ECO_PREFIX) SDC_FILE=$(FLOW_SDC) \
	  RESULT_DIR=$(REVB_DIR) REPORT_DIR=$(REVB_REPORTS) $(OPENROAD_RUN) flow/scripts/eco_repair.tcl)
	$(call run,revb_eco_legal,env ECO_INPUT_DB=$(REVB_DIR)/7_3_repaired.odb ECO_OUTPUT_DB=$@ ECO_PREFIX=$(ECO_PREFIX) \
	  $(OPENROAD) -python -exit flow/scripts/eco_place.py)

# changed nets routed, every other wire held
$(REVB_DIR)/stamps/eco_route.hash: $(REVB_DIR)/7_4_legal.odb FORCE
	$(call stamp,$< $(REVB_REPORTS)/eco_repair_nets.txt flow/scripts/eco_route.py)

$(REVB_DIR)/7_5_routed.odb: $(REVB_DIR)/stamps/eco_route.hash
	$(call run,revb_eco_route,env ECO_INPUT_DB=$(REVB_DIR)/7_4_legal.odb ECO_SCRATCH_DB=$(REVB_DIR)/7_5_scratch.odb \
	  ECO_OUTPUT_DB=$@ ECO_NETS=$(REVB_REPORTS)/eco_repair_nets.txt ECO_REPORT_DIR=$(REVB_REPORTS) \
	  OPENROAD=$(OPENROAD) $(OPENROAD) -python -exit flow/scripts/eco_route.py)

# new nets over a slew or load limit on the routed ECO's extraction, buffered at their
# driver and routed again, every other wire held (eco_post.tcl)
$(REVB_DIR)/stamps/eco_post.hash: $(REVB_DIR)/7_5_routed.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/extract_db.tcl flow/scripts/extract.tcl flow/scripts/eco_post.tcl \
	  flow/scripts/eco_clear.py flow/scripts/eco_route.py flow/scripts/eco_wires.py flow/scripts/corners.tcl $(BLOCK_DIR)/clock.tcl \
	  $(WIRE_RC) $(BLOCK_SETUP),$(ECO_PREFIX))

$(REVB_DIR)/7_6_post.odb: $(REVB_DIR)/stamps/eco_post.hash
	$(call run,revb_eco_post_extract,env EXTRACT_DB=$(REVB_DIR)/7_5_routed.odb EXTRACT_PREFIX=$(REVB_DIR)/7_6_before \
	  RESULT_DIR=$(REVB_DIR) $(OPENROAD_RUN) flow/scripts/extract_db.tcl)
	$(call run,revb_eco_post,env ECO_INPUT_DB=$(REVB_DIR)/7_5_routed.odb ECO_SPEF_PREFIX=$(REVB_DIR)/7_6_before \
	  ECO_OUTPUT_DB=$(REVB_DIR)/7_6_buffered.odb ECO_POST_DIR=$(REVB_REPORTS)/eco_post ECO_PREFIX=$(ECO_PREFIX) \
	  SDC_FILE=$(FLOW_SDC) RESULT_DIR=$(REVB_DIR) REPORT_DIR=$(REVB_REPORTS) $(OPENROAD_RUN) flow/scripts/eco_post.tcl)
	$(call run,revb_eco_post_clear,env ECO_INPUT_DB=$(REVB_DIR)/7_6_buffered.odb ECO_OUTPUT_DB=$(REVB_DIR)/7_6_clear.odb \
	  ECO_CELLS=$(REVB_REPORTS)/eco_post/eco_cells.txt ECO_NETS=$(REVB_REPORTS)/eco_post/eco_nets.txt \
	  $(OPENROAD) -python -exit flow/scripts/eco_clear.py)
	$(call run,revb_eco_post_route,env ECO_INPUT_DB=$(REVB_DIR)/7_6_clear.odb ECO_SCRATCH_DB=$(REVB_DIR)/7_6_scratch.odb \
	  ECO_OUTPUT_DB=$@ ECO_NETS=$(REVB_REPORTS)/eco_post/eco_nets.txt ECO_REPORT_DIR=$(REVB_REPORTS)/eco_post \
	  OPENROAD=$(OPENROAD) $(OPENROAD) -python -exit flow/scripts/eco_route.py)

# final database, netlist and extracted timing
$(REVB_DIR)/stamps/eco_final.hash: $(REVB_DIR)/7_6_post.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(SDC_SHARED) flow/scripts/eco_final.tcl flow/scripts/eco_record.py flow/scripts/extract.tcl flow/scripts/corners.tcl $(WIRE_RC) $(BLOCK_SETUP))

$(REVB_DIR)/6_final.odb: $(REVB_DIR)/stamps/eco_final.hash
	$(call run,revb_eco_final,env ECO_INPUT_DB=$(REVB_DIR)/7_6_post.odb ECO_RESULT_DIR=$(REVB_DIR) \
	  REPORT_DIR=$(REVB_REPORTS) SDC_FILE=$(FLOW_SDC) $(OPENROAD_RUN) flow/scripts/eco_final.tcl)
	python3 flow/scripts/eco_record.py $(REVB_REPORTS) $(REVB_REPORTS)/eco_record.txt

$(REVB_DIR)/stamps/gds.hash: $(REVB_DIR)/6_final.odb FORCE
	$(call stamp,$< $(REVB_DIR)/6_final.def flow/scripts/gds.py)

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/stamps/gds.hash
	$(call run,revb_gds,$(KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r flow/scripts/gds.py \
	  -rd design=$(RTL_TOP) -rd def_file=$(REVB_DIR)/6_final.def -rd output=$@ -rd threads=$(THREADS))


# placed cells by kind, from the flow's instance names and masters
CELL_KINDS_DB ?= $(RESULT_DIR)/6_final.odb
CELL_KINDS_REPORT ?= build/signoff_full/report.json

.PHONY: cell-kinds

cell-kinds:
	@mkdir -p $(CHECK_DIR)
	env CELL_KINDS_DB=$(CELL_KINDS_DB) CELL_KINDS_REPORT=$(CELL_KINDS_REPORT) $(OPENROAD) -no_init -no_splash -exit flow/scripts/cell_kinds.tcl \
	  > $(CHECK_DIR)/cell_kinds.txt 2>&1; grep -v '^\[' $(CHECK_DIR)/cell_kinds.txt
	@grep -q '^CELLS PASS' $(CHECK_DIR)/cell_kinds.txt

SIGNOFF_SCRIPTS += cell-kinds

# clock network power and clk's insertion by stage, from a sign-off run's power,
# extraction and activity on the final database, after make signoff (revision B's
# with the revision's script arguments)
ANALYSIS_DB ?= $(RESULT_DIR)/6_final.odb
ANALYSIS_SIGNOFF ?= build/signoff_full

.PHONY: clock-analysis

clock-analysis:
	@mkdir -p $(CHECK_DIR)
	env ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SIGNOFF=$(ANALYSIS_SIGNOFF) ANALYSIS_REPORT=$(CHECK_DIR)/clock_analysis.txt \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/scripts/clock_analysis.tcl > $(CHECK_DIR)/clock_analysis.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/clock_analysis.log; exit 1; }
	@grep -q '^ANALYSIS DONE' $(CHECK_DIR)/clock_analysis.txt

# hold and delay cells by the hold path that each serves, in every mode at the slow and
# the fast corner, on the same final database and sign-off run. Each mode and corner
# takes a session of its own, since one corner's views must not reach another's timing.
HOLD_MODES ?= $(MODES)
HOLD_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
HOLD_DIR = $(CHECK_DIR)/hold_analysis

.PHONY: hold-analysis

hold-analysis:
	@mkdir -p $(HOLD_DIR)
	@set -e; for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
	  echo "hold analysis, $$mode at $$corner"; \
	  env ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SIGNOFF=$(ANALYSIS_SIGNOFF) HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_TABLE=$(HOLD_DIR)/$${mode}_$$corner.tsv /usr/bin/time -f "$$mode $$corner: %e s elapsed, %M KB peak" \
	    -o $(HOLD_DIR)/$${mode}_$$corner.time $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/scripts/hold_analysis.tcl \
	    > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 || { tail -n 5 $(HOLD_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(HOLD_DIR)/$${mode}_$$corner.time; \
	done; done
	python3 flow/scripts/hold_analysis.py $(CHECK_DIR)/hold_analysis.txt \
	  $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/$(mode)_$(corner).tsv))
	@grep -q '^HOLD ANALYSIS DONE' $(CHECK_DIR)/hold_analysis.txt

# clk's tree over the floorplan, by level, on each final database
# A comma in a run's argument would end it, so the titles write $(comma).
PICTURE_RUN ?= this build
comma := ,

.PHONY: picture-clock

picture-clock: $(REPORT_DIR)/clock_tree.png $(REVB_REPORTS)/clock_tree.png

$(REPORT_DIR)/clock_tree.png: $(RESULT_DIR)/6_final.odb flow/scripts/clock_picture.py
	$(call run,picture_clock,$(OPENROAD) -python -no_splash -exit flow/scripts/clock_picture.py $< $@ "Clock tree of clk$(comma) $(PICTURE_RUN)$(comma) release base")

$(REVB_REPORTS)/clock_tree.png: $(REVB_DIR)/6_final.odb flow/scripts/clock_picture.py
	$(call run,picture_clock_revb,$(OPENROAD) -python -no_splash -exit flow/scripts/clock_picture.py $< $@ "Clock tree of clk$(comma) $(PICTURE_RUN)$(comma) revision B")

# workload power of a stage's database ahead of routing, on the flow's wire estimate
# and a sign-off run's activity, by clock network kind (power_corner.tcl)
POWER_STAGE ?= 5_1_cts
POWER_PARASITICS ?= placement
POWER_ACTIVITY_RUN ?= build/signoff_revb

.PHONY: power-stage

power-stage: $(RESULT_DIR)/$(POWER_STAGE).odb
	@mkdir -p $(REPORT_DIR)/power_stage
	env POWER_CORNER=typ_1p20V_25C POWER_WORK=$(REPORT_DIR)/power_stage POWER_DB=$< POWER_SPEF= \
	  POWER_PARASITICS=$(POWER_PARASITICS) POWER_BOARD=$(POWER_ACTIVITY_RUN)/power/ports.sdc \
	  POWER_ACTIVITY=$(POWER_ACTIVITY_RUN)/activity/activity.tcl \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/power_corner.tcl > $(REPORT_DIR)/power_$(POWER_STAGE).log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/power_$(POWER_STAGE).log; exit 1; }
	@grep '^POWER\|^KIND' $(REPORT_DIR)/power_$(POWER_STAGE).log

# wires before and after revision B's ECO, every trunk net among them
.PHONY: revb-wire-check

revb-wire-check:
	@mkdir -p build/checks_revb
	env WIRE_START_DB=$(RESULT_DIR)/6_final.odb WIRE_FINAL_DB=$(REVB_DIR)/6_final.odb \
	  WIRE_ROUTED_NETS="$(REVB_REPORTS)/eco_routed_nets.txt $(REVB_REPORTS)/eco_post/eco_routed_nets.txt" WIRE_RECORD=$(REVB_REPORTS)/eco_netlist.json \
	  WIRE_REPORT=build/checks_revb/trunk_wires.txt \
	  $(OPENROAD) -python -exit flow/scripts/eco_wire_check.py > build/checks_revb/wire_check.log 2>&1; \
	  grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' build/checks_revb/wire_check.log
	@grep -q '^WIRES PASS' build/checks_revb/wire_check.log

# the [frozen] table of revision B's sign-off, from the ECO's netlist record
.PHONY: revb-frozen

revb-frozen: $(REVB_DIR)/7_1_netlist.odb
	python3 flow/scripts/eco_frozen.py $(REVB_REPORTS)/eco_netlist.json $(RESULT_DIR)/6_final.odb signoff/tympanum_revb_frozen.toml
