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
