# Directed test of the slot control's parameter reads and read clock gate

SLOT_CTRL_DIR := $(BUILD)/slot_ctrl
SLOT_CTRL_MUTANT := tests/mutants/slot_read_gate_strobe.patch

.PHONY: unit-slot-ctrl unit-slot-ctrl-mutant

unit-slot-ctrl:
	@BUILD_DIR=$(abspath $(SLOT_CTRL_DIR)/rtl) tests/unit/slot_ctrl/run.sh

# The surviving mutant of the top's draw goes into a copy of the RTL, and the
# test must fail on it at the read clock.
unit-slot-ctrl-mutant:
	@rm -rf $(SLOT_CTRL_DIR)/mutant && mkdir -p $(SLOT_CTRL_DIR)/mutant && cp -r rtl $(SLOT_CTRL_DIR)/mutant/rtl
	@patch -p1 --no-backup-if-mismatch -s -d $(SLOT_CTRL_DIR)/mutant < $(SLOT_CTRL_MUTANT)
	@$(call expect_failure,unit-slot-ctrl,$(SLOT_CTRL_MUTANT),read clock edge while the read sequence is idle,RTL_DIR=$(abspath $(SLOT_CTRL_DIR)/mutant/rtl) BUILD_DIR=$(abspath $(SLOT_CTRL_DIR)/mutant/obj) tests/unit/slot_ctrl/run.sh)
	@grep "strobes," $(SLOT_CTRL_DIR)/mutant/obj/run.log
