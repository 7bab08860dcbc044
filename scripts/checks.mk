# Own sign-off checks: what the sign-off command does not measure

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_TIMEOUT := 1800

.PHONY: checks test-checks flat-timing-sessions check-flat-timing check-clock-tree \
	check-cell-mix-lane check-cell-mix-top check-utilization check-channels check-ir-drop \
	check-scan-lane check-scan-top check-xstate \
	test-flat-timing test-clock-tree test-cell-mix test-utilization test-channels \
	test-ir-drop test-scan-flush test-xstate check-lane-lef test-lane-lef check-top-lef test-top-lef \
	check-spares-lane check-spares-top test-spare-cells

CHECK_TARGETS := check-flat-timing check-clock-tree check-cell-mix-lane check-cell-mix-top \
	check-utilization check-channels check-ir-drop check-scan-lane check-scan-top check-xstate \
	check-parasitics-agreement check-lane-lef check-top-lef check-spares-lane check-spares-top \
	hold-classes
TEST_TARGETS := test-flat-timing test-clock-tree test-cell-mix test-utilization test-channels \
	test-ir-drop test-scan-flush test-xstate test-parasitics-agreement test-spare-cells \
	test-hold-classes

# Every check runs, and the target fails if any of them did. Each check first
# runs its bad cases at the end of this file.
checks:
	@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)

test-checks:
	@$(MAKE) --no-print-directory -k $(TEST_TARGETS)

# Final files of both levels
# %CORNER% stands for ss or ff.
LANE_FINAL_DEF ?= $(LANE_DIR)/final.def
LANE_FINAL_NETLIST ?= $(LANE_DIR)/umnak_lane.v
LANE_FINAL_SPEF ?= $(PARASITICS_DIR)/umnak_lane.spef
TOP_FINAL_DEF ?= $(TOP_DIR)/final.def
TOP_FINAL_NETLIST ?= $(TOP_DIR)/umnak_mod.v
TOP_FINAL_SPEF ?= $(PARASITICS_DIR)/umnak_mod.spef
LANE_REPORT ?= $(BUILD)/signoff/umnak_lane/report.json
TOP_REPORT ?= $(BUILD)/signoff/umnak_mod/report.json

# Flat timing
# One session for each mode and corner, so that no corner's values leak into
# another's. A session that fails still leaves its log for the verdict below,
# and the functional sessions leave the clock arrivals for the tree check.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_SESSIONS := func_ss shift_ss func_ff shift_ff
FLAT_TOP_NETLIST ?= $(TOP_FINAL_NETLIST)
FLAT_LANE_NETLIST ?= $(LANE_FINAL_NETLIST)
FLAT_TOP_SPEF ?= $(TOP_FINAL_SPEF)
FLAT_LANE_SPEF ?= $(LANE_FINAL_SPEF)
FLAT_SDC ?= constraints/umnak_mod.%MODE%.sdc

# $(call flat_session,FOLDER,MODE,CORNER)
flat_session = { env PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$(3) MODE=$(2) RESULTS=$(1) \
	SDC=$(subst %MODE%,$(2),$(FLAT_SDC)) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	TOP_SPEF=$(subst %CORNER%,$(3),$(FLAT_TOP_SPEF)) LANE_SPEF=$(subst %CORNER%,$(3),$(FLAT_LANE_SPEF)) \
	$(if $(filter func,$(2)),ARRIVALS=$(1)/arrivals_$(3).tsv) \
	timeout $(CHECK_TIMEOUT) $(call place_and_route,-threads $(CHECK_THREADS) scripts/flat_timing.tcl) \
	> $(1)/$(2)_$(3).log 2>&1 && status=0 || status=$$?; echo "session exit $$status" >> $(1)/$(2)_$(3).log; }

# A session passes with its PASS lines (three, and a fourth on the scan inputs
# in shift mode), no FAIL line and a clean exit.
# $(call flat_verdict,FOLDER[,SESSIONS])
flat_verdict = status=0; for session in $(or $(2),$(FLAT_SESSIONS)); do log=$(1)/$$session.log; \
	grep -E '^(PASS|FAIL) ' $$log || true; passes=3; [ $${session%%_*} = shift ] && passes=4; \
	if [ $$(grep -c '^PASS ' $$log) -ne $$passes ] || grep -q '^FAIL ' $$log || ! grep -q '^session exit 0$$' $$log; then \
		status=1; grep -q '^FAIL ' $$log || { echo "FAIL flat_timing $$session: cannot run, see $$log"; tail -3 $$log; }; fi; \
	done

flat-timing-sessions:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.log $(FLAT_DIR)/arrivals_*.tsv
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(FLAT_DIR),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))));)

check-flat-timing: test-flat-timing flat-timing-sessions
	@$(call flat_verdict,$(FLAT_DIR)); exit $$status

# Insertion delay and skew of core_clk, from the flat sessions
# The whole hierarchy is timed flat here, so it takes the top's schedule.
CLOCK_TREE_OFFSETS ?= constraints/umnak_mod.skew_offsets.txt
clock_tree = python3 scripts/check_clock_tree.py --slow $(1)/arrivals_ss.tsv --fast $(1)/arrivals_ff.tsv \
	--offsets $(2) --max-insertion 595 --max-skew 100 --max-offset 150

check-clock-tree: test-clock-tree flat-timing-sessions
	@$(call clock_tree,$(FLAT_DIR),$(CLOCK_TREE_OFFSETS))

# Hold buffers and SLVT share of each level
# Hold repair names its buffers holdN.
HOLD_BUFFER_NAMES ?= ^hold[0-9]+$$
cell_mix = python3 scripts/check_cell_mix.py --level $(1) --def $(2) $(LANE_LEFS) $(3) \
	--hold-buffers '$(HOLD_BUFFER_NAMES)' --max-hold-area 10 --max-slvt 32

check-cell-mix-lane: test-cell-mix
	@$(call cell_mix,lane,$(LANE_FINAL_DEF))

check-cell-mix-top: test-cell-mix
	@$(call cell_mix,top,$(TOP_FINAL_DEF),--lef $(LANE_LEF))

# Utilization of the routed lane, 52% planned
utilization = python3 scripts/check_utilization.py --level lane --def $(1) $(LANE_LEFS) \
	--settings flow/lane_settings.tcl --low 50 --high 53

check-utilization: test-utilization
	@$(call utilization,$(LANE_FINAL_DEF))

# Plain channels of the routed top, as the floorplan check measures them
# $(call channels,DEF,LANE_LEF)
channels = out=$$(python3 scripts/check_floorplan.py --level top --def $(1) --settings flow/top_settings.tcl \
	$(LANE_LEFS) --lef $(2) 2>&1) && status=0 || status=$$?; \
	if [ $$status -gt 1 ] || ! grep -q '^check_floorplan top: ' <<< "$$out"; then \
		echo "$$out" | tail -3; echo "FAIL channels: cannot run"; exit 2; fi; \
	if grep '^FAIL channels:' <<< "$$out"; then exit 1; fi; \
	echo "PASS channels: no plain channel of $(1) is over 12 um"

check-channels: test-channels
	@$(call channels,$(TOP_FINAL_DEF),$(LANE_LEF))

# Spare cells of each level, tabled from its final DEF
# Every spare input must sit on its cluster's tie and every output stay open,
# and the spare gates must reach 0.5% of the level's placed cells.
spare_table = python3 scripts/spare_table.py --level $(1) --def $(2) $(LANE_LEFS) --min-share 0.5 $(3)

check-spares-lane: test-spare-cells
	@$(call spare_table,lane,$(LANE_FINAL_DEF),--table runs/spare_cells_lane.tsv \
		--generator "make check-spares-lane (scripts/spare_table.py)")

check-spares-top: test-spare-cells
	@$(call spare_table,top,$(TOP_FINAL_DEF),--table runs/spare_cells_top.tsv \
		--generator "make check-spares-top (scripts/spare_table.py)")

# IR drop of the two levels added, each from its own sign-off run
check-ir-drop: test-ir-drop
	@python3 scripts/check_ir_drop.py --lane $(LANE_REPORT) --top $(TOP_REPORT) --limit 3

# Cell models for simulation
# The kit gives models of its RVT cells only. The LVT and SLVT ones are the
# same logic under other names, so they are copies with the suffix changed.
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MODEL_DIR := $(CHECKS_DIR)/models
VT_MODELS := $(foreach vt,L SL,$(foreach model,$(KIT_MODELS),$(MODEL_DIR)/$(vt)/$(notdir $(model))))
SRAM_MODELS := $(wildcard rtl/macros/*.sv)
CELL_MODELS := $(KIT_MODELS) $(VT_MODELS) $(SRAM_MODELS)

$(MODEL_DIR)/L/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(MODEL_DIR)/SL/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Scan flush
# The chains are traced in the netlist, then a pattern is shifted through all
# of them at once with scan_en and scan_mode high, and each bit must come out
# of its chain's scan_out exactly the chain's length of cycles later.
# $(call scan_flush,FOLDER,TOP,CHAINS,CLOCKS,NETLISTS)
scan_flush = rm -rf $(1) && mkdir -p $(1) && \
	python3 scripts/scan_flush.py prepare --work $(1) --top $(2) --chains $(3) \
		$(foreach clock,$(4),--clock $(clock)) $(foreach netlist,$(5),--netlist $(netlist)) \
		$(foreach model,$(CELL_MODELS),--model $(model)) && \
	{ timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(1)/files.f,scan_flush_tb,1,$(CHECK_THREADS)) > $(1)/run.log 2>&1 || true; } && \
	python3 scripts/scan_flush.py judge --work $(1) --log $(1)/run.log

TOP_CLOCKS := core_clk axi_clk $(foreach n,0 1 2 3 4 5 6 7,dac_clk$(n))

check-scan-lane: test-scan-flush $(VT_MODELS)
	@$(call scan_flush,$(CHECKS_DIR)/scan_lane,umnak_lane,4,core_clk,$(LANE_FINAL_NETLIST))

check-scan-top: test-scan-flush $(VT_MODELS)
	@$(call scan_flush,$(CHECKS_DIR)/scan_top,umnak_mod,48,$(TOP_CLOCKS),$(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST))

# Control outputs after reset
# The synthesized top and lane from X: every handshake and valid output must
# be 0 or 1 once the resets have been held and released.
XSTATE_TOP_NETLIST ?= $(SYNTH_TOP)/synth.v
XSTATE_LANE_NETLIST ?= $(SYNTH_LANE)/synth.v
# $(call xstate,FOLDER,NETLISTS)
xstate = rm -rf $(1) && mkdir -p $(1) && \
	printf '%s\n' $(abspath $(CELL_MODELS) $(2) tests/xcheck/xcheck_tb.sv) > $(1)/files.f && \
	{ timeout $(CHECK_TIMEOUT) $(call simulate_netlist,$(1)/files.f,xcheck_tb,1,$(CHECK_THREADS)) > $(1)/run.log 2>&1 \
		&& status=0 || status=$$?; } && \
	grep -E '^(PASS|FAIL) ' $(1)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS xcheck' $(1)/run.log; then \
		grep -q '^FAIL xcheck' $(1)/run.log || { tail -5 $(1)/run.log; echo "FAIL xcheck: cannot run"; }; exit 1; fi

check-xstate: test-xstate $(VT_MODELS)
	@$(call xstate,$(CHECKS_DIR)/xstate,$(XSTATE_TOP_NETLIST) $(XSTATE_LANE_NETLIST))

# Bad inputs
# Each check must fail on its cases in tests/cases, with the line named here.
# $(call expect_failure,CHECK,CASE,LINE,COMMAND)
expect_failure = out=$$($(4) 2>&1) && status=0 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(3)' <<< "$$out"; then \
		echo "$$out"; echo "$(1) did not fail on $(2) with '$(3)'"; exit 1; fi; \
	echo "$(1) fails $(2) with '$(3)', as it should"

FLAT_CASE := tests/cases/flat_timing
FLAT_SHIFT_CASE := tests/cases/flat_shift
FLAT_SHIFT_CASE_DIR := $(CHECKS_DIR)/test_flat_shift
FLAT_CASE_DIR := $(CHECKS_DIR)/test_flat_timing
flat_case = $(MAKE) --no-print-directory -s flat-timing-sessions FLAT_DIR=$(FLAT_CASE_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_LANE_NETLIST=$(FLAT_CASE)/lane.v \
	FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef FLAT_LANE_SPEF=$(FLAT_CASE)/lane.spef FLAT_SDC=$(FLAT_CASE)/case.sdc \
	&& { $(call flat_verdict,$(FLAT_CASE_DIR)); exit $$status; }
flat_shift_case = $(MAKE) --no-print-directory -s flat-timing-sessions FLAT_DIR=$(FLAT_SHIFT_CASE_DIR) FLAT_SESSIONS=shift_ss \
	FLAT_TOP_NETLIST=$(FLAT_SHIFT_CASE)/top.v FLAT_LANE_NETLIST=$(FLAT_SHIFT_CASE)/lane.v \
	FLAT_TOP_SPEF=$(FLAT_SHIFT_CASE)/top.spef FLAT_LANE_SPEF=$(FLAT_SHIFT_CASE)/lane.spef FLAT_SDC=$(FLAT_SHIFT_CASE)/case.sdc \
	&& { $(call flat_verdict,$(FLAT_SHIFT_CASE_DIR),shift_ss); exit $$status; }

test-flat-timing:
	@$(call expect_failure,flat_timing,$(FLAT_CASE),^FAIL flat_timing hold func ff,$(flat_case))
	@$(call expect_failure,flat_timing,$(FLAT_SHIFT_CASE),^FAIL flat_timing endpoints shift ss: 8 of 16,$(flat_shift_case))

CLOCK_CASE := tests/cases/check_clock_tree

test-clock-tree:
	@$(call expect_failure,clock_tree,$(CLOCK_CASE),^FAIL clock_tree insertion_delay SS,$(call clock_tree,$(CLOCK_CASE),$(CLOCK_CASE)/offsets.txt))
	@$(call expect_failure,clock_tree,$(CLOCK_CASE),^FAIL clock_tree skew FF,$(call clock_tree,$(CLOCK_CASE),$(CLOCK_CASE)/offsets.txt))
	@$(call expect_failure,clock_tree,$(CLOCK_CASE),^FAIL clock_tree offsets,$(call clock_tree,$(CLOCK_CASE),$(CLOCK_CASE)/offsets.txt))

MIX_CASE := tests/cases/check_cell_mix/hold_and_slvt_heavy.def

test-cell-mix:
	@$(call expect_failure,cell_mix,$(MIX_CASE),^FAIL cell_mix hold_buffers,$(call cell_mix,lane,$(MIX_CASE)))
	@$(call expect_failure,cell_mix,$(MIX_CASE),^FAIL cell_mix slvt,$(call cell_mix,lane,$(MIX_CASE)))

UTILIZATION_CASE := tests/cases/check_utilization/crowded_core.def

test-utilization:
	@$(call expect_failure,utilization,$(UTILIZATION_CASE),^FAIL utilization lane,$(call utilization,$(UTILIZATION_CASE)))

CHANNEL_CASE := tests/cases/check_channels

test-channels:
	@$(call expect_failure,channels,$(CHANNEL_CASE),^FAIL channels:,$(call channels,$(CHANNEL_CASE)/wide_center_channel.def,$(CHANNEL_CASE)/umnak_lane.lef))

SPARE_CASE := tests/cases/spare_cells/logic_on_spare.def

test-spare-cells:
	@$(call expect_failure,spare_cells,$(SPARE_CASE),^FAIL spare_cells inputs: spare_00_nand2/B is on n1,$(call spare_table,case,$(SPARE_CASE)))
	@$(call expect_failure,spare_cells,$(SPARE_CASE),^FAIL spare_cells inputs: spare_00_flop/CLK is open,$(call spare_table,case,$(SPARE_CASE)))
	@$(call expect_failure,spare_cells,$(SPARE_CASE),^FAIL spare_cells outputs,$(call spare_table,case,$(SPARE_CASE)))

IR_CASE := tests/cases/check_ir_drop
ir_drop = python3 scripts/check_ir_drop.py --lane $(1)/lane.json --top $(1)/top.json --limit 3

test-ir-drop:
	@$(call expect_failure,ir_drop,$(IR_CASE)/over_limit,^FAIL ir_drop VDD,$(call ir_drop,$(IR_CASE)/over_limit))
	@$(call expect_failure,ir_drop,$(IR_CASE)/ir_not_run,^FAIL ir_drop: cannot run,$(call ir_drop,$(IR_CASE)/ir_not_run))

SCAN_CASE := tests/cases/scan_flush/enable_tied_low.v

test-scan-flush: $(VT_MODELS)
	@$(call expect_failure,scan_flush,$(SCAN_CASE),^FAIL scan_flush scan_case chain 1,$(call scan_flush,$(CHECKS_DIR)/test_scan_flush,scan_case,2,core_clk,$(SCAN_CASE)))

XSTATE_CASE := tests/cases/xcheck/umnak_mod_unreset.v

test-xstate: $(VT_MODELS)
	@$(call expect_failure,xcheck,$(XSTATE_CASE),^FAIL xcheck s_axil_rvalid,$(call xstate,$(CHECKS_DIR)/test_xstate,$(XSTATE_CASE)))

# Pins and outline of the lane's abstract against release 1.0's
# The lane of every later release is pin-compatible with release 1.0's. The
# reference is read from that release's commit, below the checks' folder.
LANE_LEF_REFERENCE := $(CHECKS_DIR)/lane_lef/release_1_0.lef
LANE_LEF_COMPARISON := runs/lane_lef.txt
$(LANE_LEF_REFERENCE):
	@mkdir -p $(@D)
	git show $(LANE_PIN_REFERENCE):views/umnak_lane/umnak_lane.lef > $@

check-lane-lef: test-lane-lef $(LANE_LEF)
	@python3 scripts/lef_compare.py --macro umnak_lane $(LANE_LEF_REFERENCE) $(LANE_LEF) \
		--report $(CHECKS_DIR)/lane_lef/comparison.txt
	@{ echo "# Written by make check-lane-lef (scripts/lef_compare.py) from the lane's layout"; \
		cat $(CHECKS_DIR)/lane_lef/comparison.txt; } > $(LANE_LEF_COMPARISON)

test-lane-lef: $(LANE_LEF_REFERENCE)
	@sed '0,/RECT /s/RECT \([0-9.]*\)/RECT 0.001/' $(LANE_LEF_REFERENCE) > $(CHECKS_DIR)/lane_lef/moved_pin.lef
	@$(call expect_failure,lef_compare,a moved pin,^FAIL lef_compare umnak_lane: 1 pins differ,\
		python3 scripts/lef_compare.py --macro umnak_lane $(LANE_LEF_REFERENCE) $(CHECKS_DIR)/lane_lef/moved_pin.lef)

# Pins and outline of the top's abstract against release 1.1's, whose beam
# mute ECO top every later top keeps
TOP_LEF_RELEASE := facfdad
TOP_LEF_REFERENCE := $(CHECKS_DIR)/top_lef/release_1_1.lef
TOP_LEF_COMPARISON := runs/top_lef.txt
$(TOP_LEF_REFERENCE):
	@mkdir -p $(@D)
	git show $(TOP_LEF_RELEASE):views/umnak_mod_mute/umnak_mod.lef > $@

check-top-lef: test-top-lef $(TOP_DIR)/umnak_mod.lef
	@python3 scripts/lef_compare.py --macro umnak_mod $(TOP_LEF_REFERENCE) $(TOP_DIR)/umnak_mod.lef \
		--report $(CHECKS_DIR)/top_lef/comparison.txt
	@{ echo "# Written by make check-top-lef (scripts/lef_compare.py) from the top's layout"; \
		cat $(CHECKS_DIR)/top_lef/comparison.txt; } > $(TOP_LEF_COMPARISON)

test-top-lef: $(TOP_LEF_REFERENCE)
	@sed '0,/RECT /s/RECT \([0-9.]*\)/RECT 0.001/' $(TOP_LEF_REFERENCE) > $(CHECKS_DIR)/top_lef/moved_pin.lef
	@$(call expect_failure,lef_compare,a moved pin,^FAIL lef_compare umnak_mod: 1 pins differ,\
		python3 scripts/lef_compare.py --macro umnak_mod $(TOP_LEF_REFERENCE) $(CHECKS_DIR)/top_lef/moved_pin.lef)
