# Four-state reset check of the lane RTL

LANE_RESET_DIR := $(BUILD)/lane_reset
LANE_RESET_THREADS := 2
LANE_RESET_TIMEOUT := 600
LANE_RESET_BENCH := tests/unit/lane_reset/tb_lane_reset.sv
LANE_RESET_FAULT := tests/faults/gate_without_reset.patch

.PHONY: check-lane-reset test-lane-reset lane-reset

# The lane's sources with rtl/ replaced by another folder: $(call lane_reset_sources,RTL_DIR)
lane_reset_sources = $(patsubst rtl/%,$(1)/%,$(wildcard rtl/macros/*.sv) rtl/common/clock_gate_cell.sv $(LANE_RTL))

# The clock gates run on the model of the kit's cell.
# $(call lane_reset,FOLDER,SOURCES)
lane_reset = mkdir -p $(1) && \
	printf '%s\n' $(abspath $(2) $(LANE_RESET_BENCH)) > $(1)/files.f && \
	{ timeout $(LANE_RESET_TIMEOUT) $(call simulate_rtl,$(1)/files.f,tb_lane_reset,1,$(LANE_RESET_THREADS)) \
		> $(1)/run.log 2>&1 && status=0 || status=$$?; } && \
	grep -E '^(PASS|FAIL) lane_reset' $(1)/run.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL lane_reset' $(1)/run.log || ! grep -q '^PASS lane_reset' $(1)/run.log; then \
		grep -q '^FAIL lane_reset' $(1)/run.log || { tail -5 $(1)/run.log; echo "FAIL lane_reset: cannot run, see $(1)/run.log"; }; \
		exit 1; fi

lane_reset_rtl = $(call lane_reset,$(LANE_RESET_DIR)/rtl,$(call lane_reset_sources,rtl))

check-lane-reset: test-lane-reset
	@$(lane_reset_rtl)

# The check alone, on rtl/ as it stands, for the sign-off's planted fault
lane-reset:
	@$(lane_reset_rtl)

# The planted fault goes into a copy of the RTL, as the sign-off's faults do.
test-lane-reset:
	@rm -rf $(LANE_RESET_DIR)/fault && mkdir -p $(LANE_RESET_DIR)/fault && cp -r rtl $(LANE_RESET_DIR)/fault/rtl
	@patch -p1 --no-backup-if-mismatch -s -d $(LANE_RESET_DIR)/fault < $(LANE_RESET_FAULT)
	@$(call expect_failure,lane_reset,$(LANE_RESET_FAULT),^FAIL lane_reset: u_interpolator.u_pointer.pointer is,$(call lane_reset,$(LANE_RESET_DIR)/fault/run,$(call lane_reset_sources,$(LANE_RESET_DIR)/fault/rtl)))
