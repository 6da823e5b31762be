SCAN_SHIFT_SDC ?= constraints/scan_shift.sdc
SCAN_CAPTURE_SDC ?= constraints/scan_capture.sdc
SCAN_DIR := build/scan

# CHAINS
# The chains are stitched inside the placement stage, after global placement.
$(SCAN_DIR)/chains.txt: $(PLACE_DIR)/towanda_lmc.odb
	@test -s $@

# SCAN MODE TIMING
$(PLACE_DIR)/timing_scan_shift.rpt: flow/timing.tcl $(PLACE_DIR)/towanda_lmc.odb $(SCAN_SHIFT_SDC)
	$(call run_stage,timing,$(PLACE_DIR)/timing_scan_shift.log,$(SCAN_SHIFT_SDC),scan_shift)

$(PLACE_DIR)/timing_scan_capture.rpt: flow/timing.tcl $(PLACE_DIR)/towanda_lmc.odb $(SCAN_CAPTURE_SDC)
	$(call run_stage,timing,$(PLACE_DIR)/timing_scan_capture.log,$(SCAN_CAPTURE_SDC),scan_capture)

.PHONY: scan-chains scan-timing
scan-chains: $(SCAN_DIR)/chains.txt
	@awk '!/^#/ { printf "chain %2d  %4d flops  %d lockup latches%s\n", $$1, $$4, $$5, $$6 ? "  inverted" : "" }' $<

scan-timing: $(PLACE_DIR)/timing_scan_shift.rpt $(PLACE_DIR)/timing_scan_capture.rpt
	@head -3 $(PLACE_DIR)/timing_scan_shift.rpt
	@head -3 $(PLACE_DIR)/timing_scan_capture.rpt
