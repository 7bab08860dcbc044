# Umnak-MOD build: synthesis, layout, equivalence and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

BUILD := build
.DEFAULT_GOAL := all
SIGNOFF_CORES := 4
# The faults checks copy the project and its build once for every fault, and
# the top's and the beam mute ECO's side by side took up to 47 GB in release 1.2.
SIGNOFF_MIN_FREE_GB := 60
MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

include tools/tools.mk
include tools/mutant_proofs.mk
include scripts/mutant_miters.mk

.PHONY: all synth synth-lane synth-top test check-designs design-lane design-top \
	mutants-lane mutants-top eqcheck-lane early early-lane early-top scan-placed-lane signoff FORCE
all: synth

# Sources, as the design descriptions list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/umnak_lane.json)
TOP_RTL := $(call design_files,designs/umnak_mod.json)

# Content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that
# changes, so a stage reruns on new content and never on a newer date alone.
define stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
SYNTH_LANE := $(BUILD)/synth/lane
SYNTH_TOP := $(BUILD)/synth/top
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

$(eval $(call stamp,synth-lane,$(SYNTH_SCRIPTS) constraints/umnak_lane.func.sdc \
	constraints/umnak_lane.common.sdc $(LANE_RTL)))
$(eval $(call stamp,synth-top,$(SYNTH_SCRIPTS) constraints/umnak_mod.func.sdc \
	constraints/umnak_mod.common.sdc $(TOP_RTL)))

$(SYNTH_LANE)/synth.v: $(BUILD)/stamps/synth-lane.sha
	@mkdir -p $(@D)
	$(call synthesize,umnak_lane,$(@D),constraints/umnak_lane.func.sdc,$(LANE_RTL))
	python3 scripts/cell_counts.py $@ $(PLATFORM_DIR)/lib/NLDM > $(@D)/counts.txt
	cat $(@D)/counts.txt

$(SYNTH_TOP)/synth.v: $(BUILD)/stamps/synth-top.sha
	@mkdir -p $(@D)
	$(call synthesize,umnak_mod,$(@D),constraints/umnak_mod.func.sdc,$(TOP_RTL))
	python3 scripts/cell_counts.py $@ $(PLATFORM_DIR)/lib/NLDM > $(@D)/counts.txt
	cat $(@D)/counts.txt

synth-lane: $(SYNTH_LANE)/synth.v
synth-top: $(SYNTH_TOP)/synth.v
synth: synth-lane synth-top

# Layout: place-lane, place-top and the final layouts come from here
-include flow/flow.mk

# Equivalence of the placed lane with its RTL
# The scan outputs are taken off both sides, and scan_en and scan_mode are held
# at 0, so the check covers the functional mode.
LANE_PLACED_NETLIST ?= $(BUILD)/lane/3_place.v
EQUIV_LANE := $(BUILD)/equiv/lane
LANE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)

eqcheck-lane: $(LANE_PLACED_NETLIST) $(SYNTH_LANE)/synth.v
	rm -rf $(EQUIV_LANE)
	mkdir -p $(EQUIV_LANE)/in
	$(call reference,umnak_lane,$(EQUIV_LANE)/in/ref.v,$(LANE_RTL),scan_out)
	python3 scripts/remove_ports.py --top umnak_lane scan_out < $(LANE_PLACED_NETLIST) > $(EQUIV_LANE)/in/net.v
	cp -r $(SYNTH_LANE)/stages $(EQUIV_LANE)/in/stages
	$(call check_equivalence,$$(realpath $(EQUIV_LANE)),umnak_lane,core_clk,scan_en:0 scan_mode:0,rst_n:0,$(LANE_LIBS) $(MACRO_LIBS))

# Sign-off
# RELEASE=1 makes each whole run a release run, which also judges the release
# bars and the faults kept for it.
signoff_run = signoff run -j $(SIGNOFF_CORES) signoff/$(1).toml $(if $(filter 1,$(RELEASE)),--release)
# Partial runs keep their own folders, since a run empties its folder first.
partial_run = signoff run -j $(or $(3),$(SIGNOFF_CORES)) signoff/$(1).toml --out $(BUILD)/partial/$(2)
# Bench, coverage and mutant runs are independent simulations and take more cores.
SIMULATION_CORES := 12

check-designs:
	python3 scripts/check_design_files.py designs/umnak_lane.json designs/umnak_mod.json

design-lane:
	$(call partial_run,umnak_lane,design-lane,$(SIMULATION_CORES)) --only lock,design,bench,coverage

design-top:
	$(call partial_run,umnak_mod,design-top,$(SIMULATION_CORES)) --only lock,design,bench,coverage

mutants-lane:
	$(call partial_run,umnak_lane,mutants-lane,$(SIMULATION_CORES)) --only mutants

mutants-top:
	$(call partial_run,umnak_mod,mutants-top,$(SIMULATION_CORES)) --only mutants

early-lane: place-lane
	$(call partial_run,umnak_lane,early-lane) --early $(BUILD)/lane/3_place.def

early-top: $(SYNTH_TOP)/synth.v
	$(call partial_run,umnak_mod,early-top) --early $(SYNTH_TOP)/synth.v

early: early-lane early-top

# CI
# Coverage runs with the bench at both levels. The top's mutants are drawn over the lane's modules too, so CI runs those
# alone and leaves the lane's own draw to the whole sign-off. Of the own checks
# CI runs the bad cases of each, the control outputs after reset on the
# synthesized netlists and the scan flush of the placed lane.
# The simulation runs and the rest go side by side, since the mutant run ends
# in single-threaded proofs of its survivors.
.PHONY: test test-simulation test-flow
test:
	$(MAKE) --no-print-directory -j2 test-simulation test-flow

test-simulation:
	$(MAKE) --no-print-directory -j1 design-lane design-top mutants-top

test-flow: check-designs model-test place-lane eqcheck-lane early \
	test-checks check-xstate scan-placed-lane test-lane-power-table test-block-power-table check-lane-reset \
	unit-slot-ctrl unit-slot-ctrl-mutant unit-top-bad unit-top-feed-restart-bad unit-top unit-resets-bad unit-resets

# Self-checks of the reference model, which the bench compares with
.PHONY: model-test
model-test:
	python3 model/test_model.py

check-xstate: $(SYNTH_LANE)/synth.v $(SYNTH_TOP)/synth.v

scan-placed-lane: place-lane
	$(MAKE) --no-print-directory check-scan-lane LANE_FINAL_NETLIST=$(LANE_PLACED_NETLIST)

# The whole sign-off, outside CI: the lane first, since the top reads its
# views and its run, then the top, then the own checks. Every part runs, and
# the target fails if any of them did.
signoff: final-lane final-top handoff-views
	@free=$$(df -BG --output=avail $(BUILD)/ | tail -1 | tr -dc 0-9); \
	echo "free disk at the start of the whole runs: $$free GB"; \
	if [ "$$free" -lt $(SIGNOFF_MIN_FREE_GB) ]; then \
		echo "FAIL signoff: $$free GB free, and the faults checks need $(SIGNOFF_MIN_FREE_GB) GB"; exit 1; fi
	status=0; \
	$(call signoff_run,umnak_lane) || status=1; \
	$(call signoff_run,umnak_mod) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Sign-off parasitics and the timing views made from them
include scripts/parasitics.mk

# Own sign-off checks
include scripts/checks.mk
include scripts/lane_hold.mk
include tests/unit/lane_reset/lane_reset.mk
include tests/unit/slot_ctrl/slot_ctrl.mk
include tests/unit/top/unit_top.mk
include tests/unit/resets/resets.mk

# Skew schedule tables
include scripts/skew.mk

# Hand-off package
include scripts/handoff.mk

# Lane power and activity before clock gating
include scripts/lane_power.mk
