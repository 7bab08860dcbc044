# Commands of the team's tools. The Makefile and flow/flow.mk reach them only
# through these names.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

EQUIV_THREADS := 4
SYNTH_THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]
yaml_map = {$(subst :,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}

# Synthesis of one level: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# Reference for an equivalence check, with the SRAMs as boxes. The lane's RTL
# instantiates the kit's clock gate cell, so the sequential cells' library
# comes first.
# $(call reference,TOP,OUT_FILE,SOURCES,REMOVED_PORTS)
REFERENCE_CELL_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
reference = $(SYNTH) ref --top $(1) $(foreach lib,$(REFERENCE_CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --findings $(2).found --threads $(EQUIV_THREADS) \
	-o $(2) $(3) > $(2).log 2>&1

# Equivalence of FOLDER/in/net.v with FOLDER/in/ref.v, guided by the stages of
# synthesis in FOLDER/in/stages. The checker refuses paths through a link and
# inputs in its own folder, so FOLDER must be a real path.
# Inputs are given as NAME:VALUE words, the reset as one of them.
# $(call check_equivalence,FOLDER,TOP,CLOCKS,HELD_INPUTS,RESET,LIBERTY_FILES)
check_equivalence = printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: $(call yaml_list,$(6))" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: $(call yaml_list,$(3))" \
	"constants: $(call yaml_map,$(4))" \
	"reset: $(call yaml_map,$(5))" \
	"reset_cycles: 8" \
	"hints: ['in/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: 1800" > $(1)/job.yaml && \
	cd $(1) && { $(EQUIV) --config job.yaml > equiv.log 2>&1 && status=0 || status=$$?; \
	tail -3 equiv.log; exit $$status; }

# Place and route script with the flow's environment: $(call place_and_route,SCRIPT)
place_and_route = $(PNR) -exit $(1)

# Simulation: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# Four-state run of RTL from X on a set number of threads:
# $(call simulate_rtl,FILE_LIST,TOP,SEED,THREADS)
simulate_rtl = $(SIM) sim --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3)

# Four-state run of a gate-level netlist from X, with the cell models' timing
# left out: $(call simulate_netlist,FILE_LIST,TOP,SEED,THREADS)
simulate_netlist = $(SIM) sim -nospecify --threads $(4) --build-threads $(4) -f $(1) --top $(2) --seed $(3)

# Every tool above must be installed.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
