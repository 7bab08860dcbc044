# Sign-off parasitics of the final layouts, and the timing views made from them
#
# Every reader outside the layout stages (hand-off SPEF and Liberty, flat
# timing, skew and hold tables) takes these. The layout stages keep their own
# extraction, so that release 1.0's top still rebuilds against the lane views
# it was laid out with.

PARASITICS_DIR := $(BUILD)/parasitics
VIEWS_DIR := $(BUILD)/views
VIEW_THREADS := 2

.PHONY: parasitics signoff-views

# One final layout at a time, on one thread
# $(call extract,DEF,SPEF,VARIABLES)
extract = env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1) SPEF=$(2) $(3) \
	openroad -no_splash -no_init -threads 1 -exit scripts/extract.tcl > $(2:.spef=.log) 2>&1 \
	|| { tail -20 $(2:.spef=.log); exit 1; }

$(eval $(call stamp,parasitics-lane,$(LANE_DIR)/final.def scripts/extract.tcl))
$(BUILD)/stamps/parasitics-lane.sha: $(LANE_DIR)/final.def
$(PARASITICS_DIR)/umnak_lane.spef: $(BUILD)/stamps/parasitics-lane.sha
	@mkdir -p $(@D)
	$(call extract,$(LANE_DIR)/final.def,$@)

$(eval $(call stamp,parasitics-top,$(TOP_DIR)/final.def $(TOP_LANE_LEF) scripts/extract.tcl))
$(BUILD)/stamps/parasitics-top.sha: $(TOP_DIR)/final.def
$(PARASITICS_DIR)/umnak_mod.spef: $(BUILD)/stamps/parasitics-top.sha
	@mkdir -p $(@D)
	$(call extract,$(TOP_DIR)/final.def,$@,LANE_LEF=$(TOP_LANE_LEF))

parasitics: $(PARASITICS_DIR)/umnak_lane.spef $(PARASITICS_DIR)/umnak_mod.spef

# Timing views on those parasitics, one corner a session
# $(call view_session,ENVIRONMENT,CORNER,SPEF,LIBERTY)
view_session = $(1) CORNER=$(2) SPEF=$(3) LIBERTY=$(4) TIMING_VIEWS=1 \
	$(call place_and_route,-threads $(VIEW_THREADS) scripts/timing_view.tcl) > $(4:.lib=.log) 2>&1 \
	|| { tail -20 $(4:.lib=.log); exit 1; }

$(VIEWS_DIR)/umnak_lane_%.lib: $(PARASITICS_DIR)/umnak_lane.spef $(LANE_DIR)/final.odb scripts/timing_view.tcl
	@mkdir -p $(@D)
	$(call view_session,$(lane_env) SDC=constraints/umnak_lane.func.sdc,$*,$<,$@)

$(VIEWS_DIR)/umnak_mod_%.lib: $(PARASITICS_DIR)/umnak_mod.spef $(VIEWS_DIR)/umnak_lane_%.lib $(TOP_DIR)/final.odb \
		scripts/timing_view.tcl
	@mkdir -p $(@D)
	$(call view_session,$(top_env) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(VIEWS_DIR)/umnak_lane_%CORNER%.lib \
		SDC=constraints/umnak_mod.func.sdc,$*,$<,$@)

signoff-views: $(foreach level,umnak_lane umnak_mod,$(foreach corner,ss tt ff,$(VIEWS_DIR)/$(level)_$(corner).lib))

# Readers of the parasitics and views outside the layout stages. The flat
# timing sessions get them through checks, since their bad case reads files
# of its own and CI has no layout.
skew-tables lane-hold checks: parasitics signoff-views
signoff: signoff-views

# Agreement with the sign-off
# The hand-off sessions time the package's SPEF and Liberty under the project's
# constraints. Their worst setup and hold slack must match the sign-off's
# figures of each level, mode and corner within 1 ps.
PARASITICS_TOLERANCE := 1.0
AGREEMENT_SESSIONS := $(foreach design,umnak_lane umnak_mod,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
	$(design).$(mode).$(corner))))
agreement_report = $(BUILD)/signoff/$(1)/report.json
agreement_session = --session $(subst ., ,$(1)) $(call agreement_report,$(word 1,$(subst ., ,$(1)))) \
	$(HANDOFF_COMPARE)/$(1).project.log

.PHONY: check-parasitics-agreement test-parasitics-agreement test-shift-endpoints
check-parasitics-agreement: test-parasitics-agreement test-shift-endpoints
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach session,$(AGREEMENT_SESSIONS),$(HANDOFF_COMPARE)/$(session).project.log)
	@python3 scripts/parasitics_agreement.py --tolerance $(PARASITICS_TOLERANCE) --table $(HANDOFF_COMPARE)/agreement.rst \
		$(foreach session,$(AGREEMENT_SESSIONS),$(call agreement_session,$(session)))

AGREEMENT_CASE := tests/cases/parasitics_agreement
test-parasitics-agreement:
	@$(call expect_failure,parasitics_agreement,$(AGREEMENT_CASE),^FAIL parasitics_agreement umnak_mod func ss setup,\
		python3 scripts/parasitics_agreement.py --tolerance $(PARASITICS_TOLERANCE) \
		--session umnak_mod func ss $(AGREEMENT_CASE)/report.json $(AGREEMENT_CASE)/session.log)
