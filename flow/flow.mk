# Layout of both levels

PNR_THREADS ?= 4
LANE_DIR := $(BUILD)/lane
TOP_DIR := $(BUILD)/top
LANE_LEF := $(LANE_DIR)/umnak_lane.lef
LANE_VIEW := $(LANE_DIR)/umnak_lane_%CORNER%.lib

.PHONY: lane-pins top-pins place-lane place-top clock-lane clock-top route-lane final-lane skew-lane abstract-lane check-floorplan-lane \
	check-floorplan-top test-check-floorplan picture-lane picture-top doc-pictures \
	picture-lane-routed doc-picture-lane-routed

lane_env = LEVEL=lane BUILD_DIR=$(LANE_DIR) DESIGN=umnak_lane NETLIST=$(SYNTH_LANE)/synth.v
top_env = LEVEL=top BUILD_DIR=$(TOP_DIR) DESIGN=umnak_mod NETLIST=$(SYNTH_TOP)/synth.v \
	LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_VIEW)

# One stage: $(call stage,ENVIRONMENT,SCRIPT,LOG)
stage = $(1) $(call place_and_route,-threads $(PNR_THREADS) $(2)) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

LANE_SCRIPTS := flow/load.tcl flow/lane_settings.tcl
TOP_SCRIPTS := flow/load.tcl flow/top_settings.tcl
LANE_FUNC_SDC := constraints/umnak_lane.func.sdc constraints/umnak_lane.common.sdc
TOP_FUNC_SDC := constraints/umnak_mod.func.sdc constraints/umnak_mod.common.sdc

# Lane
# Each stage reruns when the content of its inputs changes, by the stamps of
# the Makefile, and runs on its own thread budget.
LANE_THREADS := 8
LANE_INPUTS := $(LANE_SCRIPTS) $(LANE_FUNC_SDC)
lane_stage = $(lane_env) SDC=constraints/umnak_lane.func.sdc $(2) \
	$(call place_and_route,-threads $(LANE_THREADS) $(1)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(eval $(call stamp,lane-floorplan,$(SYNTH_LANE)/synth.v flow/lane_floorplan.tcl flow/lane_pins.tcl \
	flow/lane_grid.tcl flow/query.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-floorplan.sha: $(SYNTH_LANE)/synth.v
$(LANE_DIR)/1_floorplan.odb: $(BUILD)/stamps/lane-floorplan.sha
	@mkdir -p $(@D)
	$(call lane_stage,flow/lane_floorplan.tcl,,$(LANE_DIR)/1_floorplan.log)

$(eval $(call stamp,lane-scan,$(LANE_DIR)/1_floorplan.odb flow/scan_swap.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-scan.sha: $(LANE_DIR)/1_floorplan.odb
$(LANE_DIR)/2_scan.odb: $(BUILD)/stamps/lane-scan.sha
	$(call lane_stage,flow/scan_swap.tcl,,$(LANE_DIR)/2_scan.log)

$(eval $(call stamp,lane-place,$(LANE_DIR)/2_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-place.sha: $(LANE_DIR)/2_scan.odb
$(LANE_DIR)/3_place.odb: $(BUILD)/stamps/lane-place.sha
	$(call lane_stage,flow/place.tcl,,$(LANE_DIR)/3_place.log)

$(LANE_DIR)/3_place.v $(LANE_DIR)/3_place.def: $(LANE_DIR)/3_place.odb

$(LANE_DIR)/reports/3_place_%.setup.rpt: $(LANE_DIR)/3_place.odb flow/timing_report.tcl
	$(call lane_stage,flow/timing_report.tcl,STAGE=3_place MODE=$* SDC=constraints/umnak_lane.$*.sdc,$(LANE_DIR)/3_place_$*.log)
	grep -A4 '^== ' $(LANE_DIR)/3_place_$*.log

$(eval $(call stamp,lane-clock,$(LANE_DIR)/3_place.odb flow/lane_clock.tcl flow/scan_restitch.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-clock.sha: $(LANE_DIR)/3_place.odb
$(LANE_DIR)/4_tree.odb: $(BUILD)/stamps/lane-clock.sha
	$(call lane_stage,flow/lane_clock.tcl,,$(LANE_DIR)/4_tree.log)

$(eval $(call stamp,lane-branches,$(LANE_DIR)/4_tree.odb flow/lane_branches.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-branches.sha: $(LANE_DIR)/4_tree.odb
$(LANE_DIR)/4_clock.odb: $(BUILD)/stamps/lane-branches.sha
	$(call lane_stage,flow/lane_branches.tcl,,$(LANE_DIR)/4_clock.log)
	grep -A4 '^== clock stage' $(LANE_DIR)/4_clock.log

$(LANE_DIR)/reports/4_clock_%.rpt: $(LANE_DIR)/4_clock.odb flow/clock_report.tcl
	$(call lane_stage,flow/clock_report.tcl,CORNER=$*,$(LANE_DIR)/4_clock_$*.log)

$(eval $(call stamp,lane-route,$(LANE_DIR)/4_clock.odb flow/lane_route.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-route.sha: $(LANE_DIR)/4_clock.odb
$(LANE_DIR)/5_route.odb: $(BUILD)/stamps/lane-route.sha
	$(call lane_stage,flow/lane_route.tcl,,$(LANE_DIR)/5_route.log)
	grep -A3 '^== global route' $(LANE_DIR)/5_route.log

$(eval $(call stamp,lane-eco,$(LANE_DIR)/5_route.odb flow/lane_eco.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-eco.sha: $(LANE_DIR)/5_route.odb
$(LANE_DIR)/6_eco.odb: $(BUILD)/stamps/lane-eco.sha
	$(call lane_stage,flow/lane_eco.tcl,,$(LANE_DIR)/6_eco.log)
	grep -A8 '^== ' $(LANE_DIR)/6_eco.log

# The final stage writes the DEF, the netlist, the SPEF of each corner and
# the constraints as the tree leaves them.
LANE_FINAL := $(LANE_DIR)/final.def $(LANE_DIR)/umnak_lane.v $(LANE_DIR)/umnak_lane.sdc \
	$(foreach corner,ss tt ff,$(LANE_DIR)/umnak_lane_$(corner).spef)
$(eval $(call stamp,lane-final,$(LANE_DIR)/6_eco.odb flow/lane_final.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-final.sha: $(LANE_DIR)/6_eco.odb
$(LANE_DIR)/final.odb: $(BUILD)/stamps/lane-final.sha
	$(call lane_stage,flow/lane_final.tcl,,$(LANE_DIR)/final.log)
$(LANE_FINAL): $(LANE_DIR)/final.odb

LANE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LANE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# Rules below name final.odb rather than the files written beside it, which
# make would take as unchanged within the same call.
# The GDS and the views follow the layout's and their scripts' content, since
# a fresh checkout dates every script after a build folder's layouts.
$(eval $(call stamp,lane-gds,$(LANE_DIR)/final.def flow/lane_gds.py))
$(BUILD)/stamps/lane-gds.sha: $(LANE_DIR)/final.odb
$(LANE_DIR)/final.gds: $(BUILD)/stamps/lane-gds.sha
	klayout -zz -r flow/lane_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(LANE_DIR)/final.def -rd top_cell=umnak_lane \
		-rd lef_files="$(LANE_GDS_LEFS)" -rd gds_files="$(LANE_CELL_GDS)" -rd out_file=$@ \
		> $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; }
	tail -1 $(LANE_DIR)/gds.log

# Views for the top, one corner a session, from the constraints without the
# board's driving cell.
$(eval $(call stamp,lane-views,$(LANE_DIR)/final.def flow/lane_abstract.tcl $(LANE_INPUTS)))
$(BUILD)/stamps/lane-views.sha: $(LANE_DIR)/final.odb
$(LANE_DIR)/umnak_lane_%.lib: $(BUILD)/stamps/lane-views.sha
	$(call lane_stage,flow/lane_abstract.tcl,CORNER=$* TIMING_VIEWS=1,$(LANE_DIR)/abstract_$*.log)

$(LANE_LEF): $(LANE_DIR)/umnak_lane_ss.lib

# Pin places of release 1.0's lane abstract, generated into flow/lane_pins.tcl
LANE_PIN_REFERENCE := f8c9a60
lane-pins:
	git show $(LANE_PIN_REFERENCE):views/umnak_lane/umnak_lane.lef > $(BUILD)/lane_pin_reference.lef
	python3 scripts/lef_pin_places.py $(BUILD)/lane_pin_reference.lef --macro umnak_lane \
		--source "release 1.0's lane abstract (commit $(LANE_PIN_REFERENCE), views/umnak_lane/umnak_lane.lef)" \
		> flow/lane_pins.tcl

# Pin places of release 1.1's top abstract, generated into flow/top_pins.tcl
TOP_PIN_REFERENCE := facfdad
top-pins:
	git show $(TOP_PIN_REFERENCE):views/umnak_mod_mute/umnak_mod.lef > $(BUILD)/top_pin_reference.lef
	python3 scripts/lef_pin_places.py $(BUILD)/top_pin_reference.lef --macro umnak_mod \
		--source "release 1.1's top abstract (commit $(TOP_PIN_REFERENCE), views/umnak_mod_mute/umnak_mod.lef)" \
		> flow/top_pins.tcl

check-floorplan-lane: $(LANE_DIR)/3_place.odb test-check-floorplan
	python3 scripts/check_floorplan.py --level lane --def $(LANE_DIR)/3_place.def \
		--settings flow/lane_settings.tcl $(LANE_LEFS)

place-lane: $(LANE_DIR)/3_place.odb $(LANE_DIR)/reports/3_place_func.setup.rpt \
	$(LANE_DIR)/reports/3_place_shift.setup.rpt check-floorplan-lane

clock-lane: $(LANE_DIR)/4_clock.odb $(LANE_DIR)/reports/4_clock_ss.rpt $(LANE_DIR)/reports/4_clock_ff.rpt

route-lane: $(LANE_DIR)/5_route.odb

abstract-lane: $(LANE_LEF) $(foreach corner,ss tt ff,$(LANE_DIR)/umnak_lane_$(corner).lib)

# Scheduled clock offsets of the routed lane, for doc/skew_schedule.rst
$(LANE_DIR)/reports/skew_%.txt: $(LANE_DIR)/final.odb flow/lane_skew.tcl
	@mkdir -p $(@D)
	$(call lane_stage,flow/lane_skew.tcl,CORNER=$*,$(LANE_DIR)/skew_$*.log)
	grep -E '^(registers|offset)' $(LANE_DIR)/skew_$*.log | tee $@

skew-lane: $(LANE_DIR)/reports/skew_ss.txt $(LANE_DIR)/reports/skew_ff.txt

final-lane: $(LANE_FINAL) $(LANE_DIR)/final.gds abstract-lane skew-lane

# Top
$(TOP_DIR)/1_floorplan.odb: $(SYNTH_TOP)/synth.v $(LANE_LEF) $(LANE_DIR)/umnak_lane_ff.lib \
		flow/top_floorplan.tcl flow/top_grid.tcl flow/query.tcl $(TOP_SCRIPTS) $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	$(call stage,$(top_env) SDC=constraints/umnak_mod.func.sdc,flow/top_floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/1_floorplan.odb flow/place.tcl
	$(call stage,$(top_env) SDC=constraints/umnak_mod.func.sdc,flow/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/reports/3_place_%.setup.rpt: $(TOP_DIR)/3_place.odb flow/timing_report.tcl
	$(call stage,$(top_env) STAGE=3_place MODE=$* SDC=constraints/umnak_mod.$*.sdc,flow/timing_report.tcl,$(TOP_DIR)/3_place_$*.log)
	grep -A4 '^== ' $(TOP_DIR)/3_place_$*.log

$(TOP_DIR)/4_clock.odb: $(TOP_DIR)/3_place.odb flow/top_clock.tcl
	$(call stage,$(top_env) SDC=constraints/umnak_mod.func.sdc,flow/top_clock.tcl,$(TOP_DIR)/4_clock.log)

$(TOP_DIR)/reports/4_clock_%.rpt: $(TOP_DIR)/4_clock.odb flow/clock_report.tcl
	$(call stage,$(top_env) CORNER=$* SDC=constraints/umnak_mod.func.sdc,flow/clock_report.tcl,$(TOP_DIR)/4_clock_$*.log)
	grep '^lane clock pins' $(TOP_DIR)/4_clock_$*.log

check-floorplan-top: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP_DIR)/3_place.def \
		--settings flow/top_settings.tcl $(LANE_LEFS) --lef $(LANE_LEF)

place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place_func.setup.rpt \
	$(TOP_DIR)/reports/3_place_shift.setup.rpt check-floorplan-top

clock-top: $(TOP_DIR)/reports/4_clock_ss.rpt $(TOP_DIR)/reports/4_clock_ff.rpt

# Floorplan check
# The check must fail on each bad case in tests/cases/check_floorplan with the
# item that the case names in its first line.
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_LEFS := $(foreach lef,$(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef),--lef $(lef))
FLOORPLAN_CASES := $(wildcard tests/cases/check_floorplan/*.def)

test-check-floorplan:
	@for case in $(FLOORPLAN_CASES); do \
		item=$$(head -1 $$case | sed -n 's/^# expect: //p'); \
		settings=$${case%.def}.tcl; [ -f $$settings ] || settings=flow/lane_settings.tcl; \
		out=$(BUILD)/check_floorplan/$$(basename $$case .def).out; mkdir -p $$(dirname $$out); \
		status=0; python3 scripts/check_floorplan.py --level lane --def $$case \
			--settings $$settings $(LANE_LEFS) > $$out 2>&1 || status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$item:" $$out; then \
			cat $$out; echo "check_floorplan passed $$case, which is bad in $$item"; exit 1; fi; \
		echo "check_floorplan fails $$case on $$item, as it should"; \
	done

# Pictures, drawn by OpenROAD over the die from a DEF, then marked with the
# clock gates (magenta) and the spare clusters (white frames). Any DEF can be
# drawn by naming it, e.g. LANE_ROUTED_DEF=other/lane/final.def, and
# PICTURE_COMMIT names the commit the layout came from.
LANE_PLACED_DEF ?= $(LANE_DIR)/3_place.def
LANE_ROUTED_DEF ?= $(LANE_DIR)/final.def
TOP_PLACED_DEF ?= $(TOP_DIR)/3_placed.def
TOP_ROUTED_DEF ?= $(TOP_DIR)/final.def
PICTURE_LANE_LEF ?= $(TOP_DIR)/umnak_lane.lef
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(call picture,LEVEL,MICRONS_PER_PIXEL,SHRINK,DEF,PNG)
# Cells under about a pixel are not drawn at all, so the top is drawn at twice
# the scale and shrunk, which shows its cells as grey.
picture_raw = $(BUILD)/$(1)/$(notdir $(5:.png=))
picture = mkdir -p $(BUILD)/$(1) && env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LANE_LEF=$(PICTURE_LANE_LEF) \
	PICTURE_DEF=$(4) PICTURE_RESOLUTION=$(2) PICTURE=$(picture_raw).ppm PICTURE_MARKS=$(picture_raw).marks \
	openroad -threads 1 -exit -no_init flow/picture.tcl > $(picture_raw).log 2>&1 \
	|| { tail -20 $(picture_raw).log; exit 1; }; \
	python3 flow/picture_marks.py $(picture_raw).ppm $(picture_raw).marks $(5).new --shrink $(3) \
	--text "Comment=drawn by make $@ at commit $(PICTURE_COMMIT)" && mv $(5).new $(5)

# Large pictures to read, in the build folder
picture-lane: $(LANE_PLACED_DEF)
	$(call picture,lane,0.1,1,$(LANE_PLACED_DEF),$(LANE_DIR)/placed_large.png)

picture-lane-routed: $(LANE_ROUTED_DEF)
	$(call picture,lane,0.1,1,$(LANE_ROUTED_DEF),$(LANE_DIR)/routed_large.png)

picture-top: $(TOP_PLACED_DEF)
	$(call picture,top,0.1,2,$(TOP_PLACED_DEF),$(TOP_DIR)/placed_large.png)

# Pictures in doc/physical.rst, the lane about 1,000 pixels high and the top
# about 1,700 wide
doc-pictures: $(LANE_PLACED_DEF) $(TOP_PLACED_DEF)
	$(call picture,lane,0.15,1,$(LANE_PLACED_DEF),doc/lane_placed.png)
	$(call picture,top,0.2,2,$(TOP_PLACED_DEF),doc/top_placed.png)

doc-picture-lane-routed: $(LANE_ROUTED_DEF)
	$(call picture,lane,0.15,1,$(LANE_ROUTED_DEF),doc/lane_routed.png)

-include flow/top.mk
