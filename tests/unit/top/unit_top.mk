# Directed test of the top over a stand-in lane

UNIT_TOP_DIR := $(BUILD)/unit_top
UNIT_TOP_FAULT := tests/unit/top/byte_swap.patch
UNIT_TOP_FAULT_MESSAGE := ^FAIL .*: converter [0-7] gave

FEED_RESTART_FAULT := tests/cases/feed_restart/feed_not_cut_by_start.patch
FEED_RESTART_DIR := $(UNIT_TOP_DIR)/feed_restart
FEED_RESTART_EARLY := ^FAIL .*: lane [0-7] got [0-9]* feed words in the 14 cycles between sym_start
FEED_RESTART_LATER := ^FAIL .*: lane [0-7] feed of symbol 7 has [0-9]* wrong words

.PHONY: unit-top unit-top-bad unit-top-feed-restart-bad

unit-top:
	BUILD_DIR=$(abspath $(UNIT_TOP_DIR)/rtl) tests/unit/top/run.sh

# The fault goes into a copy of the RTL, so rtl/ is never touched.
unit-top-bad:
	@rm -rf $(UNIT_TOP_DIR)/fault && mkdir -p $(UNIT_TOP_DIR)/fault && cp -r rtl $(UNIT_TOP_DIR)/fault/rtl
	@patch -p1 --no-backup-if-mismatch -s -d $(UNIT_TOP_DIR)/fault < $(UNIT_TOP_FAULT)
	@$(call expect_failure,unit_top,$(UNIT_TOP_FAULT),$(UNIT_TOP_FAULT_MESSAGE),BUILD_DIR=$(abspath $(UNIT_TOP_DIR)/fault/obj) tests/unit/top/run.sh $(UNIT_TOP_DIR)/fault/rtl)

# Feed engines that let a symbol start leave their feed running must fail the
# restart case twice, with early words at the new start and then with later
# symbols fed from the wrong grid words. Both are read from the same run's log.
unit-top-feed-restart-bad:
	@rm -rf $(FEED_RESTART_DIR) && mkdir -p $(FEED_RESTART_DIR) && cp -r rtl $(FEED_RESTART_DIR)/rtl
	@patch -p1 --no-backup-if-mismatch -s -d $(FEED_RESTART_DIR) < $(FEED_RESTART_FAULT)
	@$(call expect_failure,unit_top,$(FEED_RESTART_FAULT),$(FEED_RESTART_EARLY),BUILD_DIR=$(abspath $(FEED_RESTART_DIR)/obj) tests/unit/top/run.sh $(FEED_RESTART_DIR)/rtl)
	@$(call expect_failure,unit_top,$(FEED_RESTART_FAULT),$(FEED_RESTART_LATER),grep '^FAIL ' $(FEED_RESTART_DIR)/obj/run.log; grep -q '^UNIT PASS' $(FEED_RESTART_DIR)/obj/run.log)
