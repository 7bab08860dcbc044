# Directed test of the top over a stand-in lane

UNIT_TOP_DIR := $(BUILD)/unit_top
UNIT_TOP_FAULT := tests/unit/top/byte_swap.patch
UNIT_TOP_FAULT_MESSAGE := ^FAIL .*: converter [0-7] gave

.PHONY: unit-top unit-top-bad

unit-top:
	BUILD_DIR=$(abspath $(UNIT_TOP_DIR)/rtl) tests/unit/top/run.sh

# The fault goes into a copy of the RTL, so rtl/ is never touched.
unit-top-bad:
	@rm -rf $(UNIT_TOP_DIR)/fault && mkdir -p $(UNIT_TOP_DIR)/fault && cp -r rtl $(UNIT_TOP_DIR)/fault/rtl
	@patch -p1 --no-backup-if-mismatch -s -d $(UNIT_TOP_DIR)/fault < $(UNIT_TOP_FAULT)
	@$(call expect_failure,unit_top,$(UNIT_TOP_FAULT),$(UNIT_TOP_FAULT_MESSAGE),BUILD_DIR=$(abspath $(UNIT_TOP_DIR)/fault/obj) tests/unit/top/run.sh $(UNIT_TOP_DIR)/fault/rtl)
