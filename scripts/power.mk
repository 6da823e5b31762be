POWER_DIR ?= build/power
POWER_LIMITS ?= signoff/towanda_lmc.limits.toml
ENABLE_MODES ?= func mbist
POWER_FAULTS = $(POWER_DIR)/faults

.PHONY: power-split macro-enables enable-banks power-checks-fails gated-bits-fails

# The run folder is never made here, so its files are tested by the script
# rather than named as prerequisites.

# POWER SPLIT
power-split:
	@test -n "$(POWER_RUN)" || { echo "FAIL not run: give POWER_RUN, a sign-off run folder"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_split.py $(POWER_RUN) --def $(FINAL_DIR)/towanda_lmc.def --limits $(POWER_LIMITS) \
	  > $(POWER_DIR)/power_split.txt; status=$$?; cat $(POWER_DIR)/power_split.txt; exit $$status

# MACRO ENABLES
# The router can end with status 0 after an error, so a run passes only on
# its own PASS line.
macro-enables:
	@mkdir -p $(POWER_DIR)
	@failed=""; \
	for mode in $(ENABLE_MODES); do \
	  FINAL_DIR=$(abspath $(FINAL_DIR)) SDC=$(abspath constraints/$$mode.sdc) OUT_DIR=$(abspath $(POWER_DIR)) \
	    openroad -no_init -exit -threads 4 scripts/macro_enables.tcl < /dev/null > $(POWER_DIR)/macro_enables_$$mode.log 2>&1; \
	  if grep -q '^PASS ' $(POWER_DIR)/macro_enables_$$mode.log && ! grep -q '^FAIL' $(POWER_DIR)/macro_enables_$$mode.log; then \
	    echo "mode $$mode"; grep '^ENABLE ' $(POWER_DIR)/macro_enables_$$mode.log; \
	  else \
	    grep '^FAIL' $(POWER_DIR)/macro_enables_$$mode.log || tail -5 $(POWER_DIR)/macro_enables_$$mode.log; \
	    failed="$$failed $$mode"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL macro enables:$$failed"; exit 1; fi

# REGISTER BANKS
enable-banks:
	@mkdir -p $(POWER_DIR)/banks
	@python3 scripts/enable_banks.py --out $(POWER_DIR)/banks --jobs 4 > $(POWER_DIR)/enable_banks.txt; \
	  status=$$?; cat $(POWER_DIR)/enable_banks.txt; exit $$status

# PLANTED FAULTS
# Each fault folder links the good inputs and replaces one of them. A script
# must fail on it with the message named beside the fault.
define power_run_copy
	@rm -rf $(POWER_FAULTS)/$(1) && mkdir -p $(POWER_FAULTS)/$(1)/power $(POWER_FAULTS)/$(1)/activity
	@for file in report.json power/instances.tsv power/macro0.lib power/macro1.lib power/clocks.log activity/activity.tcl; do \
	  ln -s $(abspath $(POWER_RUN))/$$file $(POWER_FAULTS)/$(1)/$$file; \
	done
endef

define expect_fail
	@if $(2) > $(POWER_FAULTS)/$(1).log 2>&1; then echo "FAIL fault $(1) passed"; exit 1; fi
	@grep -m 1 -E '$(3)' $(POWER_FAULTS)/$(1).log > /dev/null || { echo "FAIL fault $(1) failed for another reason:"; tail -3 $(POWER_FAULTS)/$(1).log; exit 1; }
	@echo "fault $(1): $$(grep -m 1 -E '$(3)' $(POWER_FAULTS)/$(1).log)"
endef

SPLIT = python3 scripts/power_split.py --def $(FINAL_DIR)/towanda_lmc.def --limits $(POWER_LIMITS)

power-checks-fails:
	@test -n "$(POWER_RUN)" || { echo "FAIL not run: give POWER_RUN, a sign-off run folder"; exit 1; }
	@mkdir -p $(POWER_FAULTS)
	$(call power_run_copy,no_table)
	@rm $(POWER_FAULTS)/no_table/power/instances.tsv
	$(call expect_fail,no_table,$(SPLIT) $(POWER_FAULTS)/no_table,^FAIL missing or empty file .*/instances.tsv$$)
	$(call power_run_copy,cut_table)
	@rm $(POWER_FAULTS)/cut_table/power/instances.tsv
	@head -c 20000000 $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/cut_table/power/instances.tsv
	$(call expect_fail,cut_table,$(SPLIT) $(POWER_FAULTS)/cut_table,^FAIL .*/instances.tsv:[0-9]+: unparsed line)
	$(call power_run_copy,no_clock_figure)
	@rm $(POWER_FAULTS)/no_clock_figure/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["power"]["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_RUN)/report.json $(POWER_FAULTS)/no_clock_figure/report.json
	$(call expect_fail,no_clock_figure,$(SPLIT) $(POWER_FAULTS)/no_clock_figure,^FAIL .* has no figure checks.power.figures.clock_power_mw$$)
	$(call power_run_copy,no_bank1_activity)
	@rm $(POWER_FAULTS)/no_bank1_activity/activity/activity.tcl
	@grep -v '^set "::so::activity(u_out_buffer.u_bank1.u_macro.ce_in)"' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_FAULTS)/no_bank1_activity/activity/activity.tcl
	$(call expect_fail,no_bank1_activity,$(SPLIT) $(POWER_FAULTS)/no_bank1_activity,^FAIL no activity for u_out_buffer.u_bank1.u_macro.ce_in$$)
	$(call power_run_copy,bad_activity_line)
	@rm $(POWER_FAULTS)/bad_activity_line/activity/activity.tcl
	@sed '1000s/} *$$//' $(POWER_RUN)/activity/activity.tcl > $(POWER_FAULTS)/bad_activity_line/activity/activity.tcl
	$(call expect_fail,bad_activity_line,$(SPLIT) $(POWER_FAULTS)/bad_activity_line,^FAIL .*/activity.tcl:1000: unparsed line)
	@printf 'source %s\nset_false_path -to [get_pins u_line_buffer.u_sram.u_macro/ce_in]\n' $(abspath constraints/func.sdc) \
	  > $(POWER_FAULTS)/untimed_enable.sdc
	$(call expect_fail,untimed_enable,FINAL_DIR=$(abspath $(FINAL_DIR)) SDC=$(abspath $(POWER_FAULTS)/untimed_enable.sdc) \
	  OUT_DIR=$(abspath $(POWER_FAULTS)) openroad -no_init -exit -threads 4 scripts/macro_enables.tcl < /dev/null,^FAIL no timed path to ce_in of u_line_buffer.u_sram.u_macro in mode untimed_enable$$)
	@python3 -c 'import json; design = json.load(open("design.json")); design["files"].append("rtl/lmc_missing.v"); json.dump(design, open("$(POWER_FAULTS)/missing_rtl.json", "w"))'
	$(call expect_fail,missing_rtl,python3 scripts/enable_banks.py --out $(POWER_FAULTS)/missing_rtl --design $(POWER_FAULTS)/missing_rtl.json,^FAIL missing file rtl/lmc_missing.v$$)
	@python3 -c 'import json; design = json.load(open("design.json")); design["files"].remove("rtl/lmc_packer.v"); json.dump(design, open("$(POWER_FAULTS)/no_packer.json", "w"))'
	$(call expect_fail,no_packer,python3 scripts/enable_banks.py --out $(POWER_FAULTS)/no_packer --design $(POWER_FAULTS)/no_packer.json,^FAIL yosys ended with status [1-9])
	@echo "power checks: every planted fault failed for its own reason"

# GATED BITS
# A record without any gate, and one with a line cut short, must both fail.
gated-bits-fails: $(NETLIST)
	@mkdir -p $(POWER_FAULTS)
	@grep -v "behind the clock gate" $(SYNTH_DIR)/registers.tsv > $(POWER_FAULTS)/no_gate.tsv
	$(call expect_fail,no_gate,python3 scripts/gated_bits.py $(POWER_FAULTS)/no_gate.tsv,^FAIL .* has no register behind a clock gate$$)
	@sed '10s/\t.*//' $(SYNTH_DIR)/registers.tsv > $(POWER_FAULTS)/cut_record.tsv
	$(call expect_fail,cut_record,python3 scripts/gated_bits.py $(POWER_FAULTS)/cut_record.tsv,^FAIL .*:10: unparsed line)
	@echo "gated bits: every planted fault failed for its own reason"
