# Beam mute ECO on the released top
#
# The released RTL, bench and model stay as they are. The ECO's copy of them is
# made under the build folder, with the patches of this folder applied in
# order, and everything of the ECO reads that copy.

MUTE_DIR := $(BUILD)/eco/mute
MUTE_SRC := $(MUTE_DIR)/src
MUTE_PATCHES := $(wildcard eco/mute/rtl.patch eco/mute/model.patch eco/mute/tb.patch)
MUTE_SOURCES := $(shell find rtl tb model -type f -not -name '*.pyc' | sort)

.PHONY: mute-src

$(eval $(call stamp,mute-src,$(MUTE_PATCHES) $(MUTE_SOURCES)))

$(MUTE_SRC)/.patched: $(BUILD)/stamps/mute-src.sha
	rm -rf $(MUTE_SRC)
	mkdir -p $(MUTE_SRC)
	cp -r rtl tb model $(MUTE_SRC)/
	for patch in $(MUTE_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(MUTE_SRC) < $$patch || exit 1; \
	done
	touch $@

mute-src: $(MUTE_SRC)/.patched

# Function of the ECO: the patched copy's design description and bench, and
# the patched model's self-checks. CI's test runs both beside the released
# design's checks.
.PHONY: design-mute model-mute

design-mute: mute-src
	$(call partial_run,umnak_mod_mute,design-mute,3) --only lock,design,bench

model-mute: mute-src
	python3 $(MUTE_SRC)/model/test_model.py

test: design-mute model-mute

# Synthesis of the patched RTL, with the top's own settings
MUTE_RTL := $(call design_files,designs/umnak_mod_mute.json)
MUTE_SYNTH := $(MUTE_DIR)/synth

.PHONY: synth-mute

$(eval $(call stamp,synth-mute,$(SYNTH_SCRIPTS) constraints/umnak_mod.func.sdc \
	constraints/umnak_mod.common.sdc $(BUILD)/stamps/mute-src.sha designs/umnak_mod_mute.json))
$(BUILD)/stamps/synth-mute.sha: $(MUTE_SRC)/.patched

$(MUTE_SYNTH)/synth.v: $(BUILD)/stamps/synth-mute.sha
	@mkdir -p $(@D)
	$(call synthesize,umnak_mod,$(@D),constraints/umnak_mod.func.sdc,$(MUTE_RTL))
	python3 scripts/cell_counts.py $@ $(PLATFORM_DIR)/lib/NLDM > $(@D)/counts.txt
	cat $(@D)/counts.txt

synth-mute: $(MUTE_SYNTH)/synth.v

# Layout of the ECO, from the released top's routed database. The start and
# the lane's views enter the stamp by content only, so that nothing of the
# release is built again here.
MUTE_START ?= $(TOP_DIR)/final.odb
MUTE_LAYOUT := $(MUTE_DIR)/final.def $(MUTE_DIR)/umnak_mod.v $(MUTE_DIR)/umnak_mod.sdc \
	$(foreach corner,ss tt ff,$(MUTE_DIR)/umnak_mod_$(corner).spef)
mute_env = LEVEL=top BUILD_DIR=$(dir $(MUTE_START)) DESIGN=umnak_mod LANE_LEF=$(TOP_LANE_LEF) \
	LANE_LIB=$(LANE_VIEW) SDC=constraints/umnak_mod.func.sdc MUTE_START=$(MUTE_START) ECO_DIR=$(MUTE_DIR)

.PHONY: eco-mute

$(eval $(call stamp,mute-layout,$(MUTE_START) flow/top_mute_eco.tcl flow/top_mute_axil.tcl $(TOP_SETTINGS) $(TOP_LANE_VIEWS)))

$(MUTE_DIR)/final.odb: $(BUILD)/stamps/mute-layout.sha
	@mkdir -p $(@D)
	$(mute_env) $(call place_and_route,-threads $(TOP_THREADS) flow/top_mute_eco.tcl) \
		> $(MUTE_DIR)/eco.log 2>&1 || { tail -20 $(MUTE_DIR)/eco.log; exit 1; }
	sed -n '/^== /,/^\[/p' $(MUTE_DIR)/eco.log | grep -v '^\['
$(MUTE_LAYOUT): $(MUTE_DIR)/final.odb

# GDS, by the top's own merge. The merge read no lane abstract from the
# relative path (KLayout made a dummy macro), and the lanes of the lower row
# came out flipped without their shift. The top's merge finds the abstract
# only because it lay beside the top's DEF, so the ECO gave its full path;
# since release 1.2 the top's own list does.
MUTE_GDS_LEFS = $(TOP_GDS_LEFS)
$(eval $(call stamp,mute-gds,$(MUTE_DIR)/final.def $(LANE_DIR)/final.gds flow/top_gds.py eco/mute/mute.mk))
$(BUILD)/stamps/mute-gds.sha: $(MUTE_DIR)/final.odb

$(MUTE_DIR)/final.gds: $(BUILD)/stamps/mute-gds.sha
	klayout -zz -r flow/top_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(MUTE_DIR)/final.def \
		-rd top_cell=umnak_mod -rd lef_files="$(MUTE_GDS_LEFS)" -rd gds_files="$(TOP_CELL_GDS)" \
		-rd lane_gds=$(LANE_DIR)/final.gds -rd lane_cell=umnak_lane -rd out_file=$@ \
		> $(MUTE_DIR)/gds.log 2>&1 || { tail -20 $(MUTE_DIR)/gds.log; exit 1; }
	tail -1 $(MUTE_DIR)/gds.log

eco-mute: $(MUTE_LAYOUT) $(MUTE_DIR)/final.gds
