# Parasitics, views, hand-off package and own checks of the beam mute ECO
#
# The ECO's layout stage leaves final.odb, final.def, final.gds and the
# netlist in $(MUTE_DIR). Everything here reads those, the way the released
# top's are read, and leaves the lane as released.

MUTE_FINAL_DEF := $(MUTE_DIR)/final.def
MUTE_FINAL_ODB := $(MUTE_DIR)/final.odb
MUTE_NETLIST := $(MUTE_DIR)/umnak_mod.v
MUTE_SPEF := $(MUTE_DIR)/parasitics/umnak_mod.spef
MUTE_VIEWS := $(MUTE_DIR)/views
MUTE_HANDOFF := $(BUILD)/handoff-mute
MUTE_REPORT := $(BUILD)/signoff/umnak_mod_mute/report.json
MUTE_LAYOUT_SCRIPT ?= flow/top_mute_eco.tcl

.PHONY: mute-views handoff-mute handoff-views-mute views-mute check-handoff-mute checks-mute check-mute-lef test-mute-lef check-floorplan-mute

# Sign-off parasitics of the ECO's layout
$(eval $(call stamp,parasitics-mute,$(MUTE_FINAL_DEF) $(TOP_LANE_LEF) scripts/extract.tcl))
$(BUILD)/stamps/parasitics-mute.sha: $(MUTE_FINAL_DEF)
$(MUTE_SPEF): $(BUILD)/stamps/parasitics-mute.sha
	@mkdir -p $(@D)
	$(call extract,$(MUTE_FINAL_DEF),$@,LANE_LEF=$(TOP_LANE_LEF))

# Timing views, one corner a session, over the lane's released views
mute_view_env = $(top_env) BUILD_DIR=$(MUTE_DIR) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(VIEWS_DIR)/umnak_lane_%CORNER%.lib \
	SDC=constraints/umnak_mod.func.sdc

$(MUTE_VIEWS)/umnak_mod_%.lib: $(MUTE_SPEF) $(VIEWS_DIR)/umnak_lane_%.lib $(MUTE_FINAL_ODB) scripts/timing_view.tcl
	@mkdir -p $(@D)
	$(call view_session,$(mute_view_env),$*,$<,$@)

# The abstract, whose pins and outline must equal release 1.0's
$(MUTE_VIEWS)/umnak_mod.lef: $(MUTE_FINAL_ODB) $(VIEWS_DIR)/umnak_lane_ss.lib scripts/abstract_lef.tcl
	@mkdir -p $(@D)
	$(mute_view_env) LEF=$@ $(call place_and_route,-threads $(VIEW_THREADS) scripts/abstract_lef.tcl) \
		> $(@:.lef=.log) 2>&1 || { tail -20 $(@:.lef=.log); exit 1; }

mute-views: $(MUTE_VIEWS)/umnak_mod.lef $(foreach corner,ss tt ff,$(MUTE_VIEWS)/umnak_mod_$(corner).lib)

# Hand-off package since release 1.1: the lane and the ECO's top
mute_handoff = $(MAKE) --no-print-directory HANDOFF_DIR=$(MUTE_HANDOFF) HANDOFF_TOP_DIR=$(MUTE_DIR) \
	TOP_HANDOFF_NETLIST=$(MUTE_NETLIST) TOP_HANDOFF_LEF=$(MUTE_VIEWS)/umnak_mod.lef \
	TOP_HANDOFF_LIB=$(MUTE_VIEWS)/umnak_mod_%CORNER%.lib TOP_HANDOFF_SPEF=$(MUTE_SPEF) \
	TOP_HANDOFF_LANE_LEF=$(TOP_LANE_LEF) HANDOFF_TOP_LEF_SOURCE=mute-views=scripts/abstract_lef.tcl \
	HANDOFF_TOP_LAYOUT_SOURCE=eco-mute=$(MUTE_LAYOUT_SCRIPT) HANDOFF_TOP_GDS_SOURCE=eco-mute=flow/top_gds.py \
	HANDOFF_TOP_SPEF_SOURCE=mute-views=scripts/extract.tcl $(1)

handoff-mute: mute-views
	@$(call mute_handoff,handoff)

handoff-views-mute: mute-views
	@$(call mute_handoff,handoff-views)

# The package's constraints against the project's, and its slack against the
# ECO's sign-off, as for release 1.0's package
check-handoff-mute: mute-views
	@$(call mute_handoff,check-handoff-constraints)
	@$(call mute_handoff,check-parasitics-agreement \
		AGREEMENT_SESSIONS="$(foreach mode,func shift,$(foreach corner,ss tt ff,umnak_mod.$(mode).$(corner)))" \
		'agreement_report=$(MUTE_REPORT)')

# Committed text views of the ECO, which its whole run compares with these
views-mute: handoff-views-mute
	$(foreach view,$(filter umnak_mod/%,$(COMMITTED_VIEWS)),mkdir -p views/umnak_mod_mute && \
		cp $(MUTE_HANDOFF)/$(view) views/umnak_mod_mute/$(notdir $(view));)

# Pins and outline of the ECO's abstract against release 1.0's
MUTE_LEF_COMPARISON := runs/eco_mute_lef.txt
check-mute-lef: test-mute-lef $(MUTE_VIEWS)/umnak_mod.lef
	@python3 scripts/lef_compare.py --macro umnak_mod views/umnak_mod/umnak_mod.lef $(MUTE_VIEWS)/umnak_mod.lef \
		--report $(MUTE_DIR)/lef_comparison.txt
	@{ echo "# Written by make check-mute-lef (scripts/lef_compare.py) from the ECO's layout"; \
		cat $(MUTE_DIR)/lef_comparison.txt; } > $(MUTE_LEF_COMPARISON)

# Bad case: release 1.0's abstract with its first pin shape changed. It is
# written below the ECO's folder, since the GDS merge reads every LEF beside the
# DEF.
test-mute-lef:
	@mkdir -p $(MUTE_DIR)/test
	@sed '0,/RECT /s/RECT \([0-9.]*\)/RECT 0.001/' views/umnak_mod/umnak_mod.lef > $(MUTE_DIR)/test/moved_pin.lef
	@$(call expect_failure,lef_compare,a moved pin,^FAIL lef_compare umnak_mod: 1 pins differ,\
		python3 scripts/lef_compare.py --macro umnak_mod views/umnak_mod/umnak_mod.lef $(MUTE_DIR)/test/moved_pin.lef)

# Floorplan of the ECO's layout, as the release's placed top is held to it
check-floorplan-mute: $(MUTE_FINAL_DEF)
	@python3 scripts/check_floorplan.py --level top --def $(MUTE_FINAL_DEF) \
		--settings flow/top_settings.tcl $(LANE_LEFS) --lef $(LANE_LEF)

# Own checks on the ECO's layout: the top's checks, pointed at the ECO
MUTE_CHECK_TARGETS := check-flat-timing check-clock-tree check-cell-mix-top check-channels check-ir-drop \
	check-scan-top check-xstate check-floorplan-mute check-mute-lef
checks-mute: $(MUTE_SPEF) $(PARASITICS_DIR)/umnak_lane.spef
	@$(MAKE) --no-print-directory -k $(MUTE_CHECK_TARGETS) CHECKS_DIR=$(MUTE_DIR)/checks \
		TOP_FINAL_DEF=$(MUTE_FINAL_DEF) TOP_FINAL_NETLIST=$(MUTE_NETLIST) TOP_FINAL_SPEF=$(MUTE_SPEF) \
		TOP_REPORT=$(MUTE_REPORT) XSTATE_TOP_NETLIST=$(MUTE_NETLIST)
