# Skew schedule tables of both final layouts, for doc/skew_schedule.rst

.PHONY: skew-tables skew-doc test-skew-tables

SKEW_DIR ?= $(BUILD)/skew
SKEW_THREADS := 3
SKEW_TIMEOUT := 600
SKEW_CORNERS := ss ff

# Final layouts, %CORNER% standing for ss or ff
SKEW_LANE_DIR ?= $(LANE_DIR)
SKEW_TOP_DIR ?= $(TOP_DIR)
SKEW_LANE_NETLIST ?= $(SKEW_LANE_DIR)/umnak_lane.v
SKEW_LANE_SPEF ?= $(PARASITICS_DIR)/umnak_lane.spef
SKEW_TOP_NETLIST ?= $(SKEW_TOP_DIR)/umnak_mod.v
SKEW_TOP_SPEF ?= $(PARASITICS_DIR)/umnak_mod.spef
SKEW_LANE_SDC ?= constraints/umnak_lane.func.sdc
SKEW_TOP_SDC ?= constraints/umnak_mod.func.sdc
SKEW_LANE_OFFSETS ?= constraints/umnak_lane.skew_offsets.txt
SKEW_TOP_OFFSETS ?= constraints/umnak_mod.skew_offsets.txt

# One level at one corner a session, so that no corner's values leak into another's.
# $(call skew_session,LEVEL,CORNER,FOLDER)
skew_session = env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) CORNER=$(2) \
	LANE_NETLIST=$(SKEW_LANE_NETLIST) LANE_SPEF=$(subst %CORNER%,$(2),$(SKEW_LANE_SPEF)) \
	TOP_NETLIST=$(SKEW_TOP_NETLIST) TOP_SPEF=$(subst %CORNER%,$(2),$(SKEW_TOP_SPEF)) \
	SDC=$(if $(filter lane,$(1)),$(SKEW_LANE_SDC),$(SKEW_TOP_SDC)) \
	OFFSETS=$(if $(filter lane,$(1)),$(SKEW_LANE_OFFSETS),$(SKEW_TOP_OFFSETS)) \
	REPORT=$(3)/$(1)_$(2).txt \
	timeout $(SKEW_TIMEOUT) $(call place_and_route,-threads $(SKEW_THREADS) scripts/skew_tables.tcl) \
	> $(3)/$(1)_$(2).log 2>&1 || { grep -E '^(FAIL|Error)' $(3)/$(1)_$(2).log || tail -5 $(3)/$(1)_$(2).log; \
	echo "FAIL skew_tables: session $(1) $(2) failed, see $(3)/$(1)_$(2).log"; exit 1; }

skew_inputs = $(SKEW_LANE_OFFSETS) $(SKEW_TOP_OFFSETS) $(SKEW_LANE_SDC) $(SKEW_TOP_SDC) $(SKEW_LANE_NETLIST) $(SKEW_TOP_NETLIST) \
	$(sort $(foreach corner,$(SKEW_CORNERS),$(subst %CORNER%,$(corner),$(SKEW_LANE_SPEF) $(SKEW_TOP_SPEF))))

# $(call skew_run,FOLDER)
skew_run = rm -rf $(1) && mkdir -p $(1) && \
	$(foreach level,lane top,$(foreach corner,$(SKEW_CORNERS),$(call skew_session,$(level),$(corner),$(1)) && )) \
	python3 scripts/skew_tables.py --lane-offsets $(SKEW_LANE_OFFSETS) --top-offsets $(SKEW_TOP_OFFSETS) --reports $(1) \
		--lane-fragment $(1)/skew_lane.rst --top-fragment $(1)/skew_top.rst \
		$(foreach file,$(skew_inputs),--input $(file))

skew-tables: test-skew-tables
	@$(call skew_run,$(SKEW_DIR))

# Copies the fragments of the last run into the document, between its markers
skew-doc:
	@python3 scripts/skew_tables.py --splice doc/skew_schedule.rst \
		--lane-fragment $(SKEW_DIR)/skew_lane.rst --top-fragment $(SKEW_DIR)/skew_top.rst

# Bad input: the tables must not be written when an offset matches no clock pin.
SKEW_CASE := tests/cases/skew_tables/no_such_pin.txt

test-skew-tables:
	@$(call expect_failure,skew_tables,$(SKEW_CASE),^FAIL skew_tables offset u_nowhere,\
		$(MAKE) --no-print-directory -s skew-sessions-case SKEW_LANE_OFFSETS=$(SKEW_CASE))

.PHONY: skew-sessions-case
skew-sessions-case:
	@$(call skew_run,$(BUILD)/test_skew_tables)

# Hold buffers by class against a baseline's sessions, each level's share to
# fall below the baseline's and the top's scan input class to half of its own
HOLD_BASELINE ?= runs/hold_baseline_1_2
HOLD_CASE := tests/cases/hold_classes

.PHONY: hold-classes test-hold-classes
hold-classes: test-hold-classes skew-tables
	@python3 scripts/hold_classes.py --before $(HOLD_BASELINE) --after $(SKEW_DIR) --table $(SKEW_DIR)/hold_classes.rst

# Bad input: the top's scan input class falls by less than half.
test-hold-classes:
	@$(call expect_failure,hold_classes,$(HOLD_CASE),^FAIL hold_classes top scan,\
		python3 scripts/hold_classes.py --before $(HOLD_CASE)/before --after $(HOLD_CASE)/after)
