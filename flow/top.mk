# Top layout from the floorplan to GDS and its hand-off views

TOP_THREADS ?= 4

.PHONY: floorplan-top scan-top placed-top clocked-top repaired-top routed-top final-top signoff-top \
	views-top timing-top picture-routed-top doc-picture-top-routed trunk-rule-case

# One top stage: $(call top_stage,VARIABLES,SCRIPT,LOG)
TOP_LANE_LEF := $(TOP_DIR)/umnak_lane.lef
top_stage = $(top_env) LANE_LEF=$(TOP_LANE_LEF) $(1) $(call place_and_route,-threads $(TOP_THREADS) $(2)) \
	> $(3) 2>&1 || { tail -20 $(3); exit 1; }

# The top takes the synthesized netlist and the lane's views as they stand.
# They enter the stamps by content only, so that no top target rebuilds the
# lane or runs synthesis. Every stage times the lanes by their views, so the
# views enter every stage's stamp, not only the floorplan's.
TOP_NETLIST := $(SYNTH_TOP)/synth.v
TOP_LANE_VIEWS := $(TOP_LANE_LEF) $(LANE_DIR)/umnak_lane_ss.lib $(LANE_DIR)/umnak_lane_ff.lib
TOP_SETTINGS := flow/load.tcl flow/top_load.tcl flow/top_settings.tcl $(TOP_FUNC_SDC) $(TOP_LANE_VIEWS)
TOP_FUNC := SDC=constraints/umnak_mod.func.sdc

# Stamps of each stage's inputs
$(eval $(call stamp,top-floorplan,$(TOP_NETLIST) $(TOP_LANE_VIEWS) flow/top_floorplan.tcl \
	flow/top_grid.tcl flow/query.tcl $(TOP_SETTINGS)))
$(eval $(call stamp,top-scan,$(TOP_DIR)/1_floorplan.odb flow/scan_swap.tcl $(TOP_SETTINGS)))
$(eval $(call stamp,top-place,$(TOP_DIR)/2_scan.odb flow/top_place.tcl flow/top_scan.tcl flow/spares.tcl $(TOP_SETTINGS)))

$(BUILD)/stamps/top-floorplan.sha: $(TOP_LANE_LEF) $(TOP_NETLIST) $(LANE_DIR)/umnak_lane_ss.lib $(LANE_DIR)/umnak_lane_ff.lib
$(BUILD)/stamps/top-scan.sha: $(TOP_DIR)/1_floorplan.def
$(BUILD)/stamps/top-place.sha: $(TOP_DIR)/2_scan.odb

# The lane's abstract with its obstructions clipped to its outline
$(eval $(call stamp,top-lane-lef,$(LANE_LEF) flow/top_lane_lef.py))
$(TOP_LANE_LEF): $(BUILD)/stamps/top-lane-lef.sha
	@mkdir -p $(@D)
	python3 flow/top_lane_lef.py $(LANE_LEF) $@

# Floorplan, by its DEF, since the odb has a rule of its own for the trials
$(TOP_DIR)/1_floorplan.def: $(BUILD)/stamps/top-floorplan.sha
	@mkdir -p $(@D)
	$(call top_stage,$(TOP_FUNC),flow/top_floorplan.tcl,$(TOP_DIR)/1_floorplan.log)
	grep '^top outline' $(TOP_DIR)/1_floorplan.log

$(TOP_DIR)/2_scan.odb: $(BUILD)/stamps/top-scan.sha
	$(call top_stage,$(TOP_FUNC),flow/scan_swap.tcl,$(TOP_DIR)/2_scan.log)
	grep '^scan flops' $(TOP_DIR)/2_scan.log

$(TOP_DIR)/3_placed.odb: $(BUILD)/stamps/top-place.sha
	$(call top_stage,$(TOP_FUNC),flow/top_place.tcl,$(TOP_DIR)/3_placed.log)
	grep '^scan chain' $(TOP_DIR)/3_placed.log

floorplan-top: $(TOP_DIR)/1_floorplan.def
scan-top: $(TOP_DIR)/2_scan.odb
placed-top: $(TOP_DIR)/3_placed.odb

$(eval $(call stamp,top-clock,$(TOP_DIR)/3_placed.odb flow/top_cts.tcl flow/query.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-clock.sha: $(TOP_DIR)/3_placed.odb

$(eval $(call stamp,top-skew,$(TOP_DIR)/4_clocked.odb flow/top_skew.tcl flow/scan_restitch.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-skew.sha: $(TOP_DIR)/4_clocked.odb

$(TOP_DIR)/4_clocked.odb: $(BUILD)/stamps/top-clock.sha
	$(call top_stage,$(TOP_FUNC),flow/top_cts.tcl,$(TOP_DIR)/4_clocked.log)

$(TOP_DIR)/4_matched.odb: $(BUILD)/stamps/top-skew.sha
	$(call top_stage,$(TOP_FUNC),flow/top_skew.tcl,$(TOP_DIR)/4_matched.log)
	grep -E '^(branch|lane tree)' $(TOP_DIR)/4_matched.log

clocked-top: $(TOP_DIR)/4_matched.odb

# Timing of a stage: make timing-top STAGE=4_clocked
TOP_CORNERS := ss ff
TOP_MODES := func shift
timing-top:
	@for mode in $(TOP_MODES); do for corner in $(TOP_CORNERS); do \
		log=$(TOP_DIR)/$(STAGE)_$${mode}_$${corner}.log; \
		$(top_env) LANE_LEF=$(TOP_LANE_LEF) STAGE=$(STAGE) MODE=$$mode CORNER=$$corner \
			SDC=constraints/umnak_mod.$$mode.sdc $(call place_and_route,-threads $(TOP_THREADS) flow/top_timing.tcl) \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep -A6 '^== ' $$log | grep -v '^$$'; \
		grep -E '^(limit|core_clk|axi_clk)' $$log || true; \
	done; done

$(eval $(call stamp,top-repair,$(TOP_DIR)/4_matched.odb flow/top_repair.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-repair.sha: $(TOP_DIR)/4_matched.odb

$(TOP_DIR)/5_repaired.odb: $(BUILD)/stamps/top-repair.sha
	$(call top_stage,$(TOP_FUNC),flow/top_repair.tcl,$(TOP_DIR)/5_repaired.log)
	grep -A4 '^== ' $(TOP_DIR)/5_repaired.log

repaired-top: $(TOP_DIR)/5_repaired.odb

$(eval $(call stamp,top-route,$(TOP_DIR)/5_repaired.odb flow/top_route.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-route.sha: $(TOP_DIR)/5_repaired.odb

$(TOP_DIR)/6_routed.odb: $(BUILD)/stamps/top-route.sha
	$(call top_stage,$(TOP_FUNC),flow/top_route.tcl,$(TOP_DIR)/6_routed.log)
	grep -A4 '^== ' $(TOP_DIR)/6_routed.log

routed-top: $(TOP_DIR)/6_routed.odb

$(eval $(call stamp,top-eco,$(TOP_DIR)/6_routed.odb flow/top_eco.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-eco.sha: $(TOP_DIR)/6_routed.odb

$(TOP_DIR)/7_eco.odb: $(BUILD)/stamps/top-eco.sha
	$(call top_stage,$(TOP_FUNC),flow/top_eco.tcl,$(TOP_DIR)/7_eco.log)
	grep -A5 '^== ' $(TOP_DIR)/7_eco.log

# The final stage writes the DEF, the netlist, the SPEF of each corner and the
# constraints as the tree leaves them.
TOP_FINAL := $(TOP_DIR)/final.def $(TOP_DIR)/umnak_mod.v $(TOP_DIR)/umnak_mod.sdc \
	$(foreach corner,ss tt ff,$(TOP_DIR)/umnak_mod_$(corner).spef)
$(eval $(call stamp,top-final,$(TOP_DIR)/7_eco.odb flow/top_final.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-final.sha: $(TOP_DIR)/7_eco.odb

$(TOP_DIR)/final.odb: $(BUILD)/stamps/top-final.sha
	$(call top_stage,$(TOP_FUNC),flow/top_final.tcl,$(TOP_DIR)/final.log)
$(TOP_FINAL): $(TOP_DIR)/final.odb

# GDS, merged with the kit's cells and the lane's GDS
# The lane's abstract goes by its full path: the merge reads LEF paths from
# the DEF's folder, where it was found until release 1.1 only because it lay
# beside the top's DEF.
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(TOP_LANE_LEF))
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call stamp,top-gds,$(TOP_DIR)/final.def $(LANE_DIR)/final.gds flow/top_gds.py flow/top.mk))
$(BUILD)/stamps/top-gds.sha: $(TOP_DIR)/final.def

$(TOP_DIR)/final.gds: $(BUILD)/stamps/top-gds.sha
	klayout -zz -r flow/top_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(TOP_DIR)/final.def \
		-rd top_cell=umnak_mod -rd lef_files="$(TOP_GDS_LEFS)" -rd gds_files="$(TOP_CELL_GDS)" \
		-rd lane_gds=$(LANE_DIR)/final.gds -rd lane_cell=umnak_lane -rd out_file=$@ \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_DIR)/gds.log

# Views of the top, one corner a session, from the constraints without the
# board's driving cell
$(eval $(call stamp,top-views,$(TOP_DIR)/final.def flow/top_views.tcl $(TOP_SETTINGS)))
$(BUILD)/stamps/top-views.sha: $(TOP_DIR)/final.odb
$(TOP_DIR)/umnak_mod_%.lib: $(BUILD)/stamps/top-views.sha
	$(call top_stage,$(TOP_FUNC) CORNER=$* TIMING_VIEWS=1,flow/top_views.tcl,$(TOP_DIR)/views_$*.log)
$(TOP_DIR)/umnak_mod.lef: $(TOP_DIR)/umnak_mod_ss.lib

views-top: $(TOP_DIR)/umnak_mod.lef $(foreach corner,ss tt ff,$(TOP_DIR)/umnak_mod_$(corner).lib)

final-top: $(TOP_FINAL) $(TOP_DIR)/final.gds views-top

# The whole sign-off of the top, one at a time on the machine, after the lane's
SIGNOFF_TOP_CORES ?= 8
signoff-top: final-top
	signoff run -j $(SIGNOFF_TOP_CORES) signoff/umnak_mod.toml

# Pictures of the routed top: a large one to read and the one in doc/physical.rst
$(TOP_DIR)/3_placed.def: $(TOP_DIR)/3_placed.odb

picture-routed-top: $(TOP_ROUTED_DEF)
	$(call picture,top,0.1,2,$(TOP_ROUTED_DEF),$(TOP_DIR)/routed_large.png)

doc-picture-top-routed: $(TOP_ROUTED_DEF)
	$(call picture,top,0.2,2,$(TOP_ROUTED_DEF),doc/top_routed.png)

# Trunk rule on a small case, at double width and at the next width that M6
# and M7 allow, with the count of M6 and M7 wires drawn as TAPER and at the rule
TRUNK_CASE := tests/cases/trunk_rule
TRUNK_CASE_WIDTHS := 0.064 0.16
trunk_wires = sed -n '/^ *- root_clk /,/;$$/p' $(2) | grep -cE ' M[67] $(1)\( [0-9]+ [0-9]+ \) \(' || true
trunk-rule-case:
	@for width in $(TRUNK_CASE_WIDTHS); do \
		out=$(BUILD)/trunk_rule/$$width; mkdir -p $$out; \
		OUT_DIR=$$out RULE_WIDTH=$$width $(call place_and_route,-threads 1 $(TRUNK_CASE)/trunk_rule.tcl) \
			> $$out/route.log 2>&1 || { tail -20 $$out/route.log; exit 1; }; \
		echo "width $$width um: $$($(call trunk_wires,TAPER ,$$out/trunk_rule.def)) M6/M7 wires as TAPER," \
			"$$($(call trunk_wires,,$$out/trunk_rule.def)) at the rule"; \
	done
