# Surviving mutants of the sign-off draw, checked unit by unit from reset

MUTANT_PROOFS_DIR ?= $(BUILD)/mutant_proofs
PROOF_THREADS ?= 3
PROOF_BUDGET_S ?= 900

# Each mutant's unit, its reset input, parameters and sources
# NAME: TOP RESET PARAMETER=VALUE.. -- SOURCES..
proof_unit.sequencer_count12 := top_sequencer rst -- rtl/top/top_sequencer.sv
proof_unit.sequencer_count0 := top_sequencer rst -- rtl/top/top_sequencer.sv
proof_unit.pointer_drop_offset9 := lane_pointer rst TAPS=12 -- rtl/common/clock_gate_cell.sv rtl/common/clock_gate.sv rtl/lane/lane_pointer.sv
proof_unit.interpolator_phase_row := lane_interpolator rst TAPS=12 -- \
	rtl/common/sram_128x64.sv rtl/common/clock_gate_cell.sv rtl/common/clock_gate.sv rtl/lane/lane_pointer.sv \
	rtl/lane/lane_interpolator.sv rtl/lane/lane_mac.sv

# Proved equal to the unit, and shown to differ with the unit's inputs free
# sequencer_count0 is a control: bit 0 of the count changes the period.
# pointer_drop_hold2 is decided by its miter (scripts/mutant_miters.mk), since
# on the gated pointer the checker found no relation between the registers.
MUTANTS_EQUAL := sequencer_count12
MUTANTS_DIFFER := sequencer_count0 pointer_drop_offset9 interpolator_phase_row

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANTS_EQUAL) $(MUTANTS_DIFFER))

prove_mutant = env PROOF_THREADS=$(PROOF_THREADS) PROOF_BUDGET_S=$(PROOF_BUDGET_S) \
	tools/mutants/prove.sh $(MUTANT_PROOFS_DIR)/$(1) tests/mutants/$(1).patch $(proof_unit.$(1))

$(addprefix mutant-proof-,$(MUTANTS_EQUAL)): mutant-proof-%:
	$(call prove_mutant,$*)

# Exit 1 is a difference with a trace; no answer (2) or a refused run fails here too.
$(addprefix mutant-proof-,$(MUTANTS_DIFFER)): mutant-proof-%:
	$(call prove_mutant,$*) && status=0 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: expected a difference, got exit $$status"; exit 1; fi; \
	echo "$*: differs, trace in $(MUTANT_PROOFS_DIR)/$*/equal.vcd"

mutant-proofs:
	@$(MAKE) --no-print-directory -k $(addprefix mutant-proof-,$(MUTANTS_EQUAL) $(MUTANTS_DIFFER)) mutant-miters
