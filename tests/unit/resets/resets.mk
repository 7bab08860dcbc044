# Directed test of the top's resets: handshake gates, split reset edges and
# the output FIFO's reset order

RESETS_DIR := $(BUILD)/resets
RESETS_THREADS := 4

.PHONY: unit-resets unit-resets-bad

unit-resets:
	@BUILD_DIR=$(abspath $(RESETS_DIR)/rtl) RESETS_THREADS=$(RESETS_THREADS) tests/unit/resets/run.sh

# Each fault goes into a copy of the RTL, so rtl/ is never touched, and must
# fail its own part with LINE: $(call resets_bad,CASE,PATCH,LINE)
resets_bad = rm -rf $(RESETS_DIR)/$(1) && mkdir -p $(RESETS_DIR)/$(1) && cp -r rtl $(RESETS_DIR)/$(1)/rtl && \
	patch -p1 --no-backup-if-mismatch -s -d $(RESETS_DIR)/$(1) < tests/cases/$(1)/$(2) && \
	$(call expect_failure,unit-resets,tests/cases/$(1)/$(2),$(3),BUILD_DIR=$(abspath $(RESETS_DIR)/$(1)/obj) \
		RESETS_THREADS=$(RESETS_THREADS) tests/unit/resets/run.sh $(RESETS_DIR)/$(1)/rtl)

# A further line that the same run must have given: $(call resets_also,CASE,MODEL,LINE)
resets_also = grep -q '$(3)' $(RESETS_DIR)/$(1)/obj/$(2).run.log || \
	{ echo "unit-resets did not fail tests/cases/$(1) with '$(3)'"; exit 1; }; \
	echo "unit-resets fails tests/cases/$(1) with '$(3)' too"

unit-resets-bad:
	@$(call resets_bad,reset_gate,gate_without_synchronizer.patch,^FAIL reset_gate: s_axis_tready high before core edge 1)
	@$(call resets_also,reset_gate,top,^FAIL reset_gate: s_axil_awready high before axi_clk edge 1)
	@$(call resets_bad,axil_reset_split,raw_port_in_transfers.patch,^FAIL axil_reset_split: MUTE is ff in the torn top)
	@$(call resets_also,axil_reset_split,top,^FAIL axil_reset_split: register block registers after the request edge differ)
	@$(call resets_also,axil_reset_split,top,^FAIL axil_reset_split: skid buffer registers after the offer edge differ)
	@$(call resets_bad,fifo_reset_order,pointer_with_flush.patch,^FAIL fifo_reset_order: converter reset set overflow_set)
	@$(call resets_also,fifo_reset_order,fifo,^FAIL fifo_reset_order: .*write_gray went [01]* to 0000 on a core edge with no flush up)
	@$(call resets_bad,fifo_reset_order,pointer_after_own_request.patch,^FAIL fifo_reset_order: core reset set underflow_set)
