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

