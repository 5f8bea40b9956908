# Each part of the build keeps its targets in mk/
export TMPDIR := /tmp
BUILD := build
KIT := $(BUILD)/kit
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all signoff FORCE
all: signoff

# A stage redoes itself only when the content of its inputs changes. Its .hash file holds the digest of every
# input and setting, and is rewritten only when that digest moves, so dates alone never start a stage.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# RUN-TIME COPIES OF THE KIT
$(KIT)/kit.hash: flow/common/kit.tcl FORCE
	$(call content_hash,$(FLOW_HOME))

$(KIT)/kit.stamp: $(KIT)/kit.hash
	tclsh flow/common/kit.tcl $(FLOW_HOME)/platforms/asap7 $(KIT)
	touch $@

include $(sort $(wildcard mk/*.mk))
