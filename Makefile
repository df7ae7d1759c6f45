# Avellino-SSU build

ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS := $(shell sed -n 's/^set threads \([0-9]*\)/\1/p' flow/settings.tcl)

include tools/tools.mk

export FLOW_ROOT := $(ROOT)
export TECH_DIR := $(BUILD)/tech
export TECH_TCL := $(TECH_DIR)/asap7.tcl
export FLOW_SETTINGS := $(ROOT)/flow/settings.tcl

# Write a stamp whose content is the checksum of its inputs
# A stamp is touched only when the sum changes, so unchanged inputs rebuild
# nothing after a fresh checkout or a touch.
define stamp
	@mkdir -p $(dir $@)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: all tech clean engine-test FORCE
all: part-final

# Unit bench of the smearing engine, in both simulators
engine-test:
	python3 tests/engine/run.py

# Technology set-up
tech: $(TECH_TCL)

$(BUILD)/stamps/tech.sum: flow/tech/make_tech.py FORCE
	$(stamp)

$(TECH_TCL): $(BUILD)/stamps/tech.sum
	python3 flow/tech/make_tech.py --out $(TECH_DIR)
	@touch $@

$(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_rc.tcl: $(TECH_TCL)

include $(sort $(wildcard flow/*.mk))

# Remove build output, never the build link itself
clean::
	rm -rf $(BUILD)/ssu_part $(BUILD)/tech $(BUILD)/stamps

FORCE:
