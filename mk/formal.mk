# FORMAL PROOFS
# The broken task cuts one carry of the adder and must fail, so a pass of the proof cannot come from a vacuous
# property.
FORMAL_DIR := $(CURDIR)/$(BUILD)/formal

.PHONY: formal formal-prefix-adder
formal: formal-prefix-adder

formal-prefix-adder:
	mkdir -p $(FORMAL_DIR)
	cd formal/prefix_adder && sby -f -d $(FORMAL_DIR)/prefix_adder_prove prefix_adder.sby prove
	cd formal/prefix_adder && sby -f -d $(FORMAL_DIR)/prefix_adder_broken prefix_adder.sby broken
