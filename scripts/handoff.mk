# Hand-off package of both levels

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_JOBS := 3
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)

.PHONY: handoff handoff-views views check-handoff-constraints test-handoff-constraints test-handoff-scan-enables

# Final layouts the package is taken from. Pointed at another build folder,
# the files are taken as they stand and no stage of this tree runs. The SPEF
# and Liberty views come from the sign-off parasitics (scripts/parasitics.mk),
# not from the layout stages' own extraction.
HANDOFF_LANE_DIR ?= $(LANE_DIR)
HANDOFF_TOP_DIR ?= $(TOP_DIR)
handoff_stages := $(if $(filter $(LANE_DIR),$(HANDOFF_LANE_DIR)),final-lane) \
	$(if $(filter $(TOP_DIR),$(HANDOFF_TOP_DIR)),final-top)

# The files written beside final.odb name it too, since make would take them
# as unchanged within the call that rebuilt it.
LANE_HANDOFF_ODB ?= $(HANDOFF_LANE_DIR)/final.odb
LANE_HANDOFF_DEF ?= $(HANDOFF_LANE_DIR)/final.def
LANE_HANDOFF_GDS ?= $(HANDOFF_LANE_DIR)/final.gds
LANE_HANDOFF_NETLIST ?= $(HANDOFF_LANE_DIR)/umnak_lane.v
LANE_HANDOFF_LEF ?= $(HANDOFF_LANE_DIR)/umnak_lane.lef
LANE_HANDOFF_LIB ?= $(VIEWS_DIR)/umnak_lane_%CORNER%.lib
LANE_HANDOFF_SPEF ?= $(PARASITICS_DIR)/umnak_lane.spef
TOP_HANDOFF_ODB ?= $(HANDOFF_TOP_DIR)/final.odb
TOP_HANDOFF_DEF ?= $(HANDOFF_TOP_DIR)/final.def
TOP_HANDOFF_GDS ?= $(HANDOFF_TOP_DIR)/final.gds
TOP_HANDOFF_NETLIST ?= $(HANDOFF_TOP_DIR)/umnak_mod.v
TOP_HANDOFF_LEF ?= $(HANDOFF_TOP_DIR)/umnak_mod.lef
TOP_HANDOFF_LIB ?= $(VIEWS_DIR)/umnak_mod_%CORNER%.lib
TOP_HANDOFF_SPEF ?= $(PARASITICS_DIR)/umnak_mod.spef
# The top is laid out with the lane's abstract clipped to its outline.
TOP_HANDOFF_LANE_LEF ?= $(HANDOFF_TOP_DIR)/umnak_lane.lef

# Timing sessions
# Each level is read from its DEF and the SPEF of the session's corner, the
# top with the lane's views.
handoff_layout_umnak_lane = DEF=$(LANE_HANDOFF_DEF) SPEF=$(LANE_HANDOFF_SPEF)
handoff_layout_umnak_mod = DEF=$(TOP_HANDOFF_DEF) SPEF=$(TOP_HANDOFF_SPEF) \
	LANE_LEF=$(TOP_HANDOFF_LANE_LEF) LANE_LIB=$(LANE_HANDOFF_LIB)
handoff_inputs_umnak_lane = $(LANE_HANDOFF_ODB) $(LANE_HANDOFF_DEF) $(subst %CORNER%,$(1),$(LANE_HANDOFF_SPEF))
handoff_inputs_umnak_mod = $(TOP_HANDOFF_ODB) $(TOP_HANDOFF_DEF) $(subst %CORNER%,$(1),$(TOP_HANDOFF_SPEF)) \
	$(TOP_HANDOFF_LANE_LEF) $(subst %CORNER%,$(1),$(LANE_HANDOFF_LIB))
HANDOFF_SCRIPTS := scripts/handoff_load.tcl scripts/shift_endpoints.tcl

# $(call handoff_timer,DESIGN,CORNER,VARIABLES,SCRIPT,LOG)
handoff_timer = env PLATFORM_DIR=$(PLATFORM_DIR) CORNERS=$(2) $(handoff_layout_$(1)) $(3) \
	openroad -no_splash -no_init -threads 1 -exit $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# Hand-off constraints
# The project's SDC asks the timer for the register nearest each clock's mean
# arrival, and the sign-off times every corner in a session of its own, so the
# reference register can differ by corner. Each corner therefore gets its own
# file, written back from a session that evaluates the project's SDC there.
# $(call handoff_sdc_rule,DESIGN,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(call handoff_inputs_$(1),$(3)) constraints/$(1).$(2).sdc \
		constraints/$(1).common.sdc $(HANDOFF_SCRIPTS) scripts/handoff_sdc.tcl scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_DIR)/work $$(@D)
	$$(call handoff_timer,$(1),$(3),SDC=constraints/$(1).$(2).sdc APPLIED=$(HANDOFF_DIR)/work/$(1).$(2).$(3).sdc,scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/work/$(1).$(2).$(3).log)
	python3 scripts/handoff_sdc.py --design $(1) --mode $(2) --corner $(3) \
		--scan-enables $(HANDOFF_DIR)/work/$(1).$(2).$(3).sdc.scan_enables $(HANDOFF_DIR)/work/$(1).$(2).$(3).sdc $$@
endef
$(foreach design,umnak_lane umnak_mod,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(design),$(mode),$(corner))))))

# Text views
# The copies leave out the writer's banner line, which names its build and
# would make every tool update a change of the committed views.
strip_banner = sed '1{/generated-by: /d}' $(1) > $(2).new && mv $(2).new $(2)

$(HANDOFF_DIR)/umnak_lane/umnak_lane.lef: $(LANE_HANDOFF_LEF) $(subst %CORNER%,ss,$(LANE_HANDOFF_LIB))
	@mkdir -p $(@D)
	$(call strip_banner,$<,$@)

$(HANDOFF_DIR)/umnak_lane/umnak_lane_%.lib: $(subst %CORNER%,%,$(LANE_HANDOFF_LIB))
	@mkdir -p $(@D)
	$(call strip_banner,$<,$@)

$(HANDOFF_DIR)/umnak_mod/umnak_mod.lef: $(TOP_HANDOFF_LEF) $(subst %CORNER%,ss,$(TOP_HANDOFF_LIB))
	@mkdir -p $(@D)
	$(call strip_banner,$<,$@)

$(HANDOFF_DIR)/umnak_mod/umnak_mod_%.lib: $(subst %CORNER%,%,$(TOP_HANDOFF_LIB))
	@mkdir -p $(@D)
	$(call strip_banner,$<,$@)

# Layout files, as the flow wrote them, and the sign-off parasitics
$(HANDOFF_DIR)/umnak_lane/umnak_lane.gds: $(LANE_HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umnak_lane/umnak_lane.v: $(LANE_HANDOFF_NETLIST) $(LANE_HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umnak_lane/umnak_lane_%.spef: $(subst %CORNER%,%,$(LANE_HANDOFF_SPEF)) $(LANE_HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umnak_mod/umnak_mod.gds: $(TOP_HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umnak_mod/umnak_mod.v: $(TOP_HANDOFF_NETLIST) $(TOP_HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/umnak_mod/umnak_mod_%.spef: $(subst %CORNER%,%,$(TOP_HANDOFF_SPEF)) $(TOP_HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $< $@

# Contents, each file with the make target and script that wrote it. The
# top's sources can be named again for a package taken from an ECO.
HANDOFF_TOP_LEF_SOURCE ?= views-top=flow/top_views.tcl
HANDOFF_TOP_GDS_SOURCE ?= final-top=flow/top_gds.py
HANDOFF_TOP_LAYOUT_SOURCE ?= final-top=flow/top_final.tcl
HANDOFF_TOP_SPEF_SOURCE ?= parasitics=scripts/extract.tcl
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(1)/$(1).$(mode).$(corner).sdc=handoff=scripts/handoff_sdc.tcl))
HANDOFF_TEXT := umnak_lane/umnak_lane.lef=abstract-lane=flow/lane_abstract.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),umnak_lane/umnak_lane_$(corner).lib=signoff-views=scripts/timing_view.tcl) \
	$(call handoff_sdcs,umnak_lane) \
	umnak_mod/umnak_mod.lef=$(HANDOFF_TOP_LEF_SOURCE) \
	$(foreach corner,$(HANDOFF_CORNERS),umnak_mod/umnak_mod_$(corner).lib=signoff-views=scripts/timing_view.tcl) \
	$(call handoff_sdcs,umnak_mod)
HANDOFF_LAYOUT := umnak_lane/umnak_lane.gds=final-lane=flow/lane_gds.py \
	umnak_lane/umnak_lane.v=final-lane=flow/lane_final.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),umnak_lane/umnak_lane_$(corner).spef=parasitics=scripts/extract.tcl) \
	umnak_mod/umnak_mod.gds=$(HANDOFF_TOP_GDS_SOURCE) \
	umnak_mod/umnak_mod.v=$(HANDOFF_TOP_LAYOUT_SOURCE) \
	$(foreach corner,$(HANDOFF_CORNERS),umnak_mod/umnak_mod_$(corner).spef=$(HANDOFF_TOP_SPEF_SOURCE))
handoff_paths = $(foreach entry,$(1),$(HANDOFF_DIR)/$(word 1,$(subst =, ,$(entry))))
HANDOFF_VIEW_FILES := $(call handoff_paths,$(HANDOFF_TEXT))
HANDOFF_LAYOUT_FILES := $(call handoff_paths,$(HANDOFF_LAYOUT))

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_VIEW_FILES) $(HANDOFF_LAYOUT_FILES) FORCE
	@printf 'file\tbytes\tsha256\tcommit\ttarget\tscript\n' > $@.new
	@$(foreach entry,$(HANDOFF_TEXT) $(HANDOFF_LAYOUT),set -- $(subst =, ,$(entry)); \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$1 $$(stat -c %s $(HANDOFF_DIR)/$$1) \
		$$(sha256sum $(HANDOFF_DIR)/$$1 | cut -d' ' -f1) $(HANDOFF_COMMIT) $$2 $$3 >> $@.new;)
	@mv $@.new $@
	@echo "$$(($$(wc -l < $@) - 1)) files in $(HANDOFF_DIR), listed in $@"

# The timing sessions take one core each.
handoff-views: $(handoff_stages)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_VIEW_FILES)

handoff: $(handoff_stages)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_DIR)/MANIFEST.tsv

# The whole sign-off compares the committed views with these.
signoff: handoff-views

# Committed views: make views copies the package's text views into views/.
COMMITTED_VIEWS := $(foreach entry,$(HANDOFF_TEXT),$(word 1,$(subst =, ,$(entry))))
views: handoff-views
	$(foreach view,$(COMMITTED_VIEWS),mkdir -p views/$(dir $(view)) && cp $(HANDOFF_DIR)/$(view) views/$(view);)

# Hand-off constraints against the project's
# One timing session for each level, mode, corner and set of constraints. The
# check fails where setup or hold WNS or TNS, or the worst slack of the paths
# from the inputs or to the outputs, differs by more than 0.1 ps, and where a
# figure can't be read.
HANDOFF_COMPARE := $(HANDOFF_DIR)/compare
HANDOFF_TOLERANCE := 0.1
HANDOFF_SESSIONS := $(foreach design,umnak_lane umnak_mod,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(design).$(mode).$(corner))))

# $(call handoff_compare_rule,DESIGN,MODE,CORNER)
define handoff_compare_rule
$(HANDOFF_COMPARE)/$(1).$(2).$(3).project.log: $(call handoff_inputs_$(1),$(3)) constraints/$(1).$(2).sdc \
		constraints/$(1).common.sdc $(HANDOFF_SCRIPTS) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_timer,$(1),$(3),SDC=constraints/$(1).$(2).sdc MODE=$(2),scripts/handoff_timing.tcl,$$@)

$(HANDOFF_COMPARE)/$(1).$(2).$(3).handoff.log: $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc $(call handoff_inputs_$(1),$(3)) \
		$(HANDOFF_SCRIPTS) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	$$(call handoff_timer,$(1),$(3),SDC=$$< MODE=$(2),scripts/handoff_timing.tcl,$$@)
endef
$(foreach design,umnak_lane umnak_mod,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_compare_rule,$(design),$(mode),$(corner))))))

# $(call handoff_compare,SESSION ARGUMENTS)
handoff_compare = python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) $(1)
handoff_session = --session $(subst ., ,$(1)) $(HANDOFF_COMPARE)/$(1).project.log $(HANDOFF_COMPARE)/$(1).handoff.log

check-handoff-constraints: test-handoff-constraints test-handoff-scan-enables
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) \
		$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_COMPARE)/$(session).project.log $(HANDOFF_COMPARE)/$(session).handoff.log)
	@$(call handoff_compare,--table $(HANDOFF_COMPARE)/table.rst $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_session,$(session))))
	@cat $(HANDOFF_COMPARE)/table.rst

# Bad case: the lane's functional FF constraints with core_clk's budgets
# counting from another register must fail the comparison.
HANDOFF_CASE := tests/cases/handoff_constraints/other_reference.txt
HANDOFF_CASE_DIR := $(HANDOFF_DIR)/test
handoff_case_field = $$(sed -n 's/^$(1): //p' $(HANDOFF_CASE))

test-handoff-constraints: $(HANDOFF_DIR)/umnak_lane/umnak_lane.func.ff.sdc $(HANDOFF_COMPARE)/umnak_lane.func.ff.project.log
	@mkdir -p $(HANDOFF_CASE_DIR)
	@python3 scripts/handoff_sdc.py --design umnak_lane --mode func --corner ff \
		--reference "core_clk=$(call handoff_case_field,pin)" \
		$(HANDOFF_DIR)/work/umnak_lane.func.ff.sdc $(HANDOFF_CASE_DIR)/umnak_lane.func.ff.sdc > /dev/null
	@$(call handoff_timer,umnak_lane,ff,SDC=$(HANDOFF_CASE_DIR)/umnak_lane.func.ff.sdc,scripts/handoff_timing.tcl,$(HANDOFF_CASE_DIR)/session.log)
	@$(call expect_failure,handoff_constraints,$(HANDOFF_CASE),^FAIL handoff_constraints umnak_lane func ff,\
		$(call handoff_compare,--session umnak_lane func ff $(HANDOFF_COMPARE)/umnak_lane.func.ff.project.log $(HANDOFF_CASE_DIR)/session.log))

# Bad case: the lane's shift SS scan enables with one pin missing from those
# that the query finds must stop the writer.
SCAN_ENABLE_CASE := tests/cases/handoff_constraints/scan_enable_missing.txt
test-handoff-scan-enables: $(HANDOFF_DIR)/umnak_lane/umnak_lane.shift.ss.sdc
	@mkdir -p $(HANDOFF_CASE_DIR)
	@grep -vxF "$$(sed -n 's/^pin: //p' $(SCAN_ENABLE_CASE))" $(HANDOFF_DIR)/work/umnak_lane.shift.ss.sdc.scan_enables \
		> $(HANDOFF_CASE_DIR)/scan_enables
	@$(call expect_failure,handoff_sdc,$(SCAN_ENABLE_CASE),^FAIL handoff_sdc umnak_lane shift ss,\
		python3 scripts/handoff_sdc.py --design umnak_lane --mode shift --corner ss \
		--scan-enables $(HANDOFF_CASE_DIR)/scan_enables $(HANDOFF_DIR)/work/umnak_lane.shift.ss.sdc \
		$(HANDOFF_CASE_DIR)/umnak_lane.shift.ss.sdc)

# Bad case: the lane's package in shift mode with scan_en held on the port,
# where the timer passes no clock edge through the clock gates
SHIFT_CASE := tests/cases/shift_endpoints/lane_port_case.sdc
SHIFT_CASE_LOG := $(HANDOFF_COMPARE)/test/shift_port_case.log
test-shift-endpoints: $(call handoff_inputs_umnak_lane,ss) $(call agreement_report,umnak_lane)
	@mkdir -p $(dir $(SHIFT_CASE_LOG))
	@$(call handoff_timer,umnak_lane,ss,SDC=$(SHIFT_CASE) MODE=shift,scripts/handoff_timing.tcl,$(SHIFT_CASE_LOG))
	@$(call expect_failure,parasitics_agreement,$(SHIFT_CASE),^FAIL parasitics_agreement umnak_lane shift ss scan inputs,\
		python3 scripts/parasitics_agreement.py --tolerance $(PARASITICS_TOLERANCE) \
		--session umnak_lane shift ss $(call agreement_report,umnak_lane) $(SHIFT_CASE_LOG))
