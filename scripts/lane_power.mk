# Lane power by unit and kind, and the lane's register and SRAM activity on the workload

LANE_POWER_RUN ?= $(BUILD)/signoff/umnak_lane
LANE_POWER_CASES := tests/cases/lane_power_table

.PHONY: lane-power-table test-lane-power-table lane-activity

lane-power-table:
	python3 scripts/lane_power_table.py --limits signoff/umnak_lane.limits.toml $(LANE_POWER_RUN)

# The bad run's rows fall short of its total, so the table must refuse it.
test-lane-power-table:
	@if python3 scripts/lane_power_table.py $(LANE_POWER_CASES)/short_rows > /dev/null; then \
	  echo "lane_power_table: accepted $(LANE_POWER_CASES)/short_rows"; exit 1; \
	else \
	  echo "lane_power_table: refused $(LANE_POWER_CASES)/short_rows as it should"; \
	fi

# Activity of lane 0 on the workload, with the monitor bound into every lane.
# The simulator takes no stream beat before the run in this bench's workload
# test, so the bench is built by Verilator, as the sign-off's own runs are.
# Idle SRAM outputs read as zero, so a register behind a macro counts only the
# words that a read brings.
LANE_ACTIVITY := $(BUILD)/activity
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
LANE_ACTIVITY_SOURCES := $(MACROS:%=rtl/macros/%.sv) $(LANE_RTL) \
	$(filter-out $(LANE_RTL),$(call bench_files,designs/umnak_lane.json)) tests/activity/lane_activity.sv
LANE_ACTIVITY_THREADS := 4

lane-activity:
	mkdir -p $(LANE_ACTIVITY)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign 0 \
	  --build-jobs $(LANE_ACTIVITY_THREADS) --Mdir $(LANE_ACTIVITY)/obj --top-module umnak_tb -o bench \
	  $(LANE_ACTIVITY_SOURCES) > $(LANE_ACTIVITY)/build.log 2>&1
	$(LANE_ACTIVITY)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.9042 > $(LANE_ACTIVITY)/run.log 2>&1
	grep -q '^BENCH PASS' $(LANE_ACTIVITY)/run.log
	python3 scripts/lane_activity_table.py --lane u_lane0 $(if $(wildcard $(LANE_POWER_RUN)/power/instances.tsv),\
	  --power $(LANE_POWER_RUN)/power/instances.tsv) $(LANE_ACTIVITY)/run.log > $(LANE_ACTIVITY)/lane_activity.txt
	cat $(LANE_ACTIVITY)/lane_activity.txt

# Block power with its lanes, each lane at its own run's power
BLOCK_POWER_RUN ?= $(BUILD)/signoff/umnak_mod
BLOCK_POWER_BASELINE ?=
BLOCK_POWER_BASELINE_LANE ?= $(dir $(patsubst %/,%,$(BLOCK_POWER_BASELINE)))umnak_lane
BLOCK_POWER_CASES := tests/cases/block_power_table
BLOCK_POWER_TABLE := python3 scripts/block_power_table.py --limits signoff/umnak_mod.limits.toml

.PHONY: block-power-table test-block-power-table

block-power-table:
	$(BLOCK_POWER_TABLE) --lane-run $(LANE_POWER_RUN) $(if $(BLOCK_POWER_BASELINE),\
	  --baseline $(BLOCK_POWER_BASELINE) --baseline-lane-run $(BLOCK_POWER_BASELINE_LANE)) $(BLOCK_POWER_RUN)

# The good run must pass; the bad one's rows fall 0.2 mW short of its report.
test-block-power-table:
	$(BLOCK_POWER_TABLE) --lane-run $(BLOCK_POWER_CASES)/lane $(BLOCK_POWER_CASES)/good > /dev/null
	@status=0; output=$$($(BLOCK_POWER_TABLE) --lane-run $(BLOCK_POWER_CASES)/lane $(BLOCK_POWER_CASES)/short_rows) \
	  || status=$$?; echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q '^FAIL'; then \
	  echo "block_power_table: refused $(BLOCK_POWER_CASES)/short_rows as it should"; \
	else \
	  echo "block_power_table: accepted $(BLOCK_POWER_CASES)/short_rows"; exit 1; \
	fi
