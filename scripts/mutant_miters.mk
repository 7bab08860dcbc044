# Mutants of the lane's pointer decided by a miter of the unit and its mutant,
# with the open solvers. The tasks are those of tests/mutants/miter/lane_pointer.sby:
# proof (induction with the invariants), reach (the mutation is live) and
# outputs (bounded search for a difference at the outputs).

MUTANT_MITERS_DIR ?= $(BUILD)/mutant_miters
MITER_JOBS ?= 3
MITER_FILES := tests/mutants/miter/lane_pointer.sby tests/mutants/miter/lane_pointer_miter.sv \
	tests/mutants/miter/miter_clock.v
MITER_UNIT := rtl/common/clock_gate_cell.sv rtl/common/clock_gate.sv rtl/lane/lane_pointer.sv

# Proved equal to the unit, and the control, which toggles the bit at step 6 only
MITERS_EQUAL := pointer_drop_hold2
MITERS_DIFFER := pointer_drop_flip2

.PHONY: mutant-miters $(addprefix mutant-miter-,$(MITERS_EQUAL) $(MITERS_DIFFER))

# The mutant's copy of the unit takes a module name of its own, so that both
# elaborate side by side.
miter_folder = rm -rf $(1) && mkdir -p $(1)/src && cp $(MITER_UNIT) $(1)/src/ && \
	patch -s -o - rtl/lane/lane_pointer.sv tests/mutants/$(2).patch > $(1)/src/lane_pointer_mutant.sv && \
	sed -i 's/^module lane_pointer \#/module lane_pointer_mutant \#/' $(1)/src/lane_pointer_mutant.sv && \
	grep -q '^module lane_pointer_mutant \#' $(1)/src/lane_pointer_mutant.sv && \
	cp $(MITER_FILES) $(1)/

miter_tasks = (cd $(1) && /usr/bin/time -f "%e s wall" -o $(2).time sby -f -j $(MITER_JOBS) lane_pointer.sby $(2) > $(2).log 2>&1)

$(addprefix mutant-miter-,$(MITERS_EQUAL)): mutant-miter-%: $(MITER_FILES) $(MITER_UNIT) tests/mutants/%.patch
	$(call miter_folder,$(MUTANT_MITERS_DIR)/$*,$*)
	$(call miter_tasks,$(MUTANT_MITERS_DIR)/$*,proof) && status=0 || status=$$?; \
	grep -h 'DONE\|failed assertion' $(MUTANT_MITERS_DIR)/$*/proof.log; tail -1 $(MUTANT_MITERS_DIR)/$*/proof.time; \
	if [ $$status -ne 0 ]; then echo "$*: not proved (sby exit $$status)"; exit 1; fi
	$(call miter_tasks,$(MUTANT_MITERS_DIR)/$*,reach) && status=0 || status=$$?; \
	grep -h 'DONE\|reached cover' $(MUTANT_MITERS_DIR)/$*/reach.log; tail -1 $(MUTANT_MITERS_DIR)/$*/reach.time; \
	if [ $$status -ne 0 ]; then echo "$*: the mutation was not reached (sby exit $$status)"; exit 1; fi
	@echo "$*: proved equal to the unit"

# A difference is a failed bounded search (sby exit 2) with a trace, and the
# induction must not pass on it either.
$(addprefix mutant-miter-,$(MITERS_DIFFER)): mutant-miter-%: $(MITER_FILES) $(MITER_UNIT) tests/mutants/%.patch
	$(call miter_folder,$(MUTANT_MITERS_DIR)/$*,$*)
	$(call miter_tasks,$(MUTANT_MITERS_DIR)/$*,outputs) && status=0 || status=$$?; \
	grep -h 'DONE\|failed assertion\|counterexample' $(MUTANT_MITERS_DIR)/$*/outputs.log; tail -1 $(MUTANT_MITERS_DIR)/$*/outputs.time; \
	if [ $$status -ne 2 ]; then echo "$*: expected a difference, got sby exit $$status"; exit 1; fi
	$(call miter_tasks,$(MUTANT_MITERS_DIR)/$*,proof) && status=0 || status=$$?; \
	grep -h 'DONE\|failed assertion' $(MUTANT_MITERS_DIR)/$*/proof.log; tail -1 $(MUTANT_MITERS_DIR)/$*/proof.time; \
	if [ $$status -eq 0 ]; then echo "$*: the induction passed on a mutant that differs"; exit 1; fi
	@echo "$*: differs, trace in $(MUTANT_MITERS_DIR)/$*/lane_pointer_outputs/engine_0/trace.vcd"

mutant-miters:
	@$(MAKE) --no-print-directory -k $(addprefix mutant-miter-,$(MITERS_EQUAL) $(MITERS_DIFFER))
