# Hold paths of the lanes: flat, in one lane alone, and at the top over the lane's view

LANE_HOLD_DIR ?= $(CHECKS_DIR)/lane_hold
LANE_HOLD_MODES ?= func shift
LANE_HOLD_CORNER ?= ff
LANE_HOLD_COUNT ?= 20
LANE_HOLD_THREADS ?= 3
LANE_HOLD_VIEW ?= $(VIEWS_DIR)/umnak_lane_%CORNER%.lib
LANE_HOLD_SDC ?= constraints/umnak_lane.%MODE%.sdc
LANE_HOLD_SIGNOFF ?= $(BUILD)/signoff/umnak_lane/timing/%MODE%/$(call uppercase,$(LANE_HOLD_CORNER))/sta.tsv

uppercase = $(shell echo $(1) | tr a-z A-Z)

.PHONY: lane-hold

# $(call lane_hold_session,LEVEL,MODE,SDC,EXTRA_ENVIRONMENT)
lane_hold_session = env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(LANE_HOLD_CORNER) \
	RESULTS=$(LANE_HOLD_DIR) COUNT=$(LANE_HOLD_COUNT) SDC=$(subst %MODE%,$(2),$(3)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	TOP_SPEF=$(subst %CORNER%,$(LANE_HOLD_CORNER),$(FLAT_TOP_SPEF)) \
	LANE_SPEF=$(subst %CORNER%,$(LANE_HOLD_CORNER),$(FLAT_LANE_SPEF)) \
	LANE_VIEW=$(subst %CORNER%,$(LANE_HOLD_CORNER),$(LANE_HOLD_VIEW)) $(4) \
	timeout $(CHECK_TIMEOUT) $(call place_and_route,-threads $(LANE_HOLD_THREADS) scripts/lane_hold_paths.tcl) \
	> $(LANE_HOLD_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(LANE_HOLD_DIR)/$(1)_$(2).log; exit 1; }; \
	tail -1 $(LANE_HOLD_DIR)/$(1)_$(2).log

# The lane's own sign-off figures join the table when its report is there.
# The view's session picks the boundary pins that the flat one then times, and
# the flat session's endpoints are timed again in one lane.
lane-hold:
	@rm -rf $(LANE_HOLD_DIR)
	@mkdir -p $(LANE_HOLD_DIR)
	@$(foreach mode,$(LANE_HOLD_MODES), \
		$(call lane_hold_session,views,$(mode),$(FLAT_SDC)); \
		$(call lane_hold_session,flat,$(mode),$(FLAT_SDC),BOUNDARY=$(LANE_HOLD_DIR)/boundary_pins_$(mode)_$(LANE_HOLD_CORNER).tsv); \
		$(call lane_hold_session,lane,$(mode),$(LANE_HOLD_SDC),ENDPOINTS=$(LANE_HOLD_DIR)/flat_$(mode)_$(LANE_HOLD_CORNER).tsv); \
		python3 scripts/lane_hold_table.py --results $(LANE_HOLD_DIR) --mode $(mode) --corner $(LANE_HOLD_CORNER) \
			$(addprefix --signoff ,$(wildcard $(subst %MODE%,$(mode),$(LANE_HOLD_SIGNOFF))));)
