# Word 9 in the AXI4-Lite decode of the beam mute ECO
#
# The decode change alone is applied to a released top layout, and u_axil of
# the result is proved against top_axil with only its hunk of the RTL patch.
# The same proof on the unchanged layout must fail, or the proof shows nothing.

MUTE_AXIL := $(BUILD)/eco/mute/axil
MUTE_AXIL_DEF ?= $(TOP_DIR)/final.def
MUTE_AXIL_LANE_LEF ?= $(TOP_LANE_LEF)

.PHONY: mute-axil-proof

mute-axil-proof: $(MUTE_AXIL_DEF) scripts/axil_apply.tcl flow/top_mute_axil.tcl scripts/axil_extract.py scripts/axil_equiv.ys
	rm -rf $(MUTE_AXIL)
	mkdir -p $(MUTE_AXIL)/src/rtl/top $(MUTE_AXIL)/changed $(MUTE_AXIL)/unchanged
	cp rtl/top/top_axil.sv $(MUTE_AXIL)/src/rtl/top/
	python3 scripts/patch_hunks.py top_axil.sv < eco/mute/rtl.patch > $(MUTE_AXIL)/src/axil.patch
	patch -p1 --no-backup-if-mismatch -s -d $(MUTE_AXIL)/src < $(MUTE_AXIL)/src/axil.patch
	DEF=$(MUTE_AXIL_DEF) LANE_LEF=$(MUTE_AXIL_LANE_LEF) OUT=$(MUTE_AXIL)/changed/top.v \
		openroad -threads 1 -exit -no_init scripts/axil_apply.tcl > $(MUTE_AXIL)/changed/apply.log 2>&1
	UNCHANGED=1 DEF=$(MUTE_AXIL_DEF) LANE_LEF=$(MUTE_AXIL_LANE_LEF) OUT=$(MUTE_AXIL)/unchanged/top.v \
		openroad -threads 1 -exit -no_init scripts/axil_apply.tcl > $(MUTE_AXIL)/unchanged/apply.log 2>&1
	grep '^axil decode' $(MUTE_AXIL)/changed/apply.log
	for side in changed unchanged; do \
		cp $(MUTE_AXIL)/src/rtl/top/top_axil.sv $(MUTE_AXIL)/$$side/gold.sv && \
		(cd scripts && python3 axil_extract.py $(abspath $(MUTE_AXIL))/$$side/top.v ../rtl/top/top_axil.sv) \
			> $(MUTE_AXIL)/$$side/gate.v || exit 1; \
	done
	cd $(MUTE_AXIL)/changed && yosys -q -l equiv.log $(abspath scripts/axil_equiv.ys) > /dev/null
	grep -A1 'equiv cells in equiv:' $(MUTE_AXIL)/changed/equiv.log
	cd $(MUTE_AXIL)/unchanged && { ! yosys -q -l equiv.log $(abspath scripts/axil_equiv.ys) > /dev/null 2>&1; } && \
		grep -q "unproven \$$equiv cells in 'equiv_status -assert'" equiv.log
	grep -A1 'equiv cells in equiv:' $(MUTE_AXIL)/unchanged/equiv.log
