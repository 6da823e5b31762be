DECODE_DIR ?= build/decode
DECODE_FAULT_CASE := tests/cases/mixed

.PHONY: decode-check decode-check-fails

# DECODER CROSS-CHECK
decode-check:
	@python3 model/decode_check.py

# Each fault is planted in a copy of one case, and the check must name the
# field that the fault moves.
define decode_fault
	@rm -rf $(DECODE_DIR)/$(1)
	@mkdir -p $(DECODE_DIR)
	@cp -r $(DECODE_FAULT_CASE) $(DECODE_DIR)/$(1)
	@sed -f tests/cases/decode_$(1).sed $(DECODE_FAULT_CASE)/expect.hex > $(DECODE_DIR)/$(1)/expect.hex
	@if cmp -s $(DECODE_FAULT_CASE)/expect.hex $(DECODE_DIR)/$(1)/expect.hex; then \
	  echo "FAIL tests/cases/decode_$(1).sed changed nothing in $(DECODE_FAULT_CASE)/expect.hex"; exit 1; \
	fi
	@if python3 model/decode_check.py $(DECODE_DIR)/$(1) > $(DECODE_DIR)/$(1).log; then \
	  echo "decoder check passed $(2)"; exit 1; \
	fi
	@grep "^FAIL $(1): first mismatch at .*$(3): expected" $(DECODE_DIR)/$(1).log
endef

decode-check-fails:
	$(call decode_fault,context_off,a base entry with its context one too high,base context)
	$(call decode_fault,level_off,a Golomb remainder one too high,level at scan index [0-9]*)
