MEASURE_DIR ?= $(CHECK_DIR)/measure
MEASURE_MODES ?= $(VIEW_MODES)
MEASURE_CORNERS ?= $(VIEW_CORNERS)
JOINT_CORNERS ?= slow
MEASURE_ENV = FINAL_DIR=$(abspath $(FINAL_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR))
JOINT_DIR = $(abspath $(MEASURE_DIR))/joint_inputs

.PHONY: reference-arrivals reference-arrivals-fails joint-inputs joint-inputs-fails

# The database is never rebuilt from here, so the tree's files are tested in
# the recipes rather than named as prerequisites. The router can end with
# status 0 after an error, so a session passes only on its own PASS line.

# REFERENCE PIN ARRIVALS
reference-arrivals:
	@mkdir -p $(MEASURE_DIR)
	@failed=""; \
	for mode in $(MEASURE_MODES); do \
	  for corner in $(MEASURE_CORNERS); do \
	    name=$(MEASURE_DIR)/reference_arrivals_$${mode}_$$corner; \
	    rm -f $$name.txt; \
	    MODE=$$mode CORNER=$$corner $(MEASURE_ENV) OUT_DIR=$(abspath $(MEASURE_DIR)) \
	      $(PNR) scripts/reference_arrivals.tcl < /dev/null > $$name.log 2>&1; \
	    if grep -q '^PASS ' $$name.log && ! grep -q '^FAIL' $$name.log; then \
	      cat $$name.txt; \
	    else \
	      grep '^FAIL' $$name.log || tail -5 $$name.log; \
	      failed="$$failed $$mode/$$corner"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL reference arrivals:$$failed"; exit 1; fi

# One copy of the functional view has the reference pin of clk renamed, and
# another has lost every reference pin.
reference-arrivals-fails:
	@rm -rf $(MEASURE_DIR)/faults/reference
	@mkdir -p $(MEASURE_DIR)/faults/reference/renamed $(MEASURE_DIR)/faults/reference/none
	@test -s $(VIEWS_DIR)/towanda_lmc_func.sdc || { echo "FAIL not run: no view at $(VIEWS_DIR)/towanda_lmc_func.sdc"; exit 1; }
	@sed '/get_clocks {clk}/s/\(-reference_pin \[get_pins {[^}]*\)\/CLK}/\1_renamed\/CLK}/' \
	  $(VIEWS_DIR)/towanda_lmc_func.sdc > $(MEASURE_DIR)/faults/reference/renamed/towanda_lmc_func.sdc
	@sed -f tests/cases/sdc_no_reference.sed $(VIEWS_DIR)/towanda_lmc_func.sdc > $(MEASURE_DIR)/faults/reference/none/towanda_lmc_func.sdc
	@for fault in renamed none; do \
	  if cmp -s $(MEASURE_DIR)/faults/reference/$$fault/towanda_lmc_func.sdc $(VIEWS_DIR)/towanda_lmc_func.sdc; then \
	    echo "fault $$fault changed nothing"; exit 1; \
	  fi; \
	  MODE=func CORNER=slow FINAL_DIR=$(abspath $(FINAL_DIR)) VIEWS_DIR=$(abspath $(MEASURE_DIR))/faults/reference/$$fault \
	    OUT_DIR=$(abspath $(MEASURE_DIR))/faults/reference/$$fault \
	    $(PNR) scripts/reference_arrivals.tcl < /dev/null > $(MEASURE_DIR)/faults/reference/$$fault.log 2>&1; \
	  if grep -q '^PASS ' $(MEASURE_DIR)/faults/reference/$$fault.log; then \
	    echo "reference arrivals passed the view with fault $$fault"; exit 1; \
	  fi; \
	done
	@grep -m 1 '^FAIL reference pin .*_renamed/CLK of clk is not in the database' $(MEASURE_DIR)/faults/reference/renamed.log
	@grep -m 1 '^FAIL .* names no reference pin for clk$$' $(MEASURE_DIR)/faults/reference/none.log

# JOINT INPUTS
# The flat figures are made here by the view check's own flat step rather
# than taken from check-views, because its file does not say which tree it
# was made from.
joint-inputs:
	@test -s $(FINAL_DIR)/towanda_lmc.v -a -s $(FINAL_DIR)/towanda_lmc.spef || { echo "FAIL not run: no netlist or SPEF in $(FINAL_DIR)"; exit 1; }
	@mkdir -p $(JOINT_DIR)/flat $(JOINT_DIR)/view $(JOINT_DIR)/joint
	@failed=""; \
	for corner in $(JOINT_CORNERS); do \
	  flat=$(JOINT_DIR)/flat/flat_$$corner.txt; \
	  rm -f $$flat $(JOINT_DIR)/view/model_$$corner.txt $(JOINT_DIR)/joint/model_$$corner.txt \
	    $(JOINT_DIR)/joint/towanda_lmc_$${corner}_joint.lib $(MEASURE_DIR)/joint_inputs_$$corner.txt; \
	  STEP=flat CORNER=$$corner $(MEASURE_ENV) OUT_DIR=$(JOINT_DIR)/flat \
	    $(STA_RUN) scripts/check_views.tcl < /dev/null > $(JOINT_DIR)/flat/flat_$$corner.log 2>&1; \
	  test -s $$flat || { echo "FAIL not run: no flat figures at $$corner"; failed="$$failed $$corner"; continue; }; \
	  cp $$flat $(JOINT_DIR)/view/; cp $$flat $(JOINT_DIR)/joint/; \
	  STEP=write CORNER=$$corner $(MEASURE_ENV) OUT_DIR=$(JOINT_DIR)/joint \
	    $(PNR) scripts/joint_inputs.tcl < /dev/null > $(JOINT_DIR)/joint/write_$$corner.log 2>&1; \
	  test -s $(JOINT_DIR)/joint/towanda_lmc_$${corner}_joint.lib \
	    || { grep '^FAIL' $(JOINT_DIR)/joint/write_$$corner.log || tail -5 $(JOINT_DIR)/joint/write_$$corner.log; \
	         failed="$$failed $$corner"; continue; }; \
	  STEP=model CORNER=$$corner $(MEASURE_ENV) OUT_DIR=$(JOINT_DIR)/view \
	    $(PNR) scripts/check_views.tcl < /dev/null > $(JOINT_DIR)/view/model_$$corner.log 2>&1; \
	  STEP=model CORNER=$$corner LIB=$(JOINT_DIR)/joint/towanda_lmc_$${corner}_joint.lib $(MEASURE_ENV) OUT_DIR=$(JOINT_DIR)/joint \
	    $(PNR) scripts/check_views.tcl < /dev/null > $(JOINT_DIR)/joint/model_$$corner.log 2>&1; \
	  STEP=compare CORNER=$$corner FLAT=$$flat VIEW_TABLE=$(JOINT_DIR)/view/model_$$corner.txt \
	    JOINT_TABLE=$(JOINT_DIR)/joint/model_$$corner.txt OUT_DIR=$(abspath $(MEASURE_DIR)) \
	    $(PNR) scripts/joint_inputs.tcl < /dev/null > $(JOINT_DIR)/compare_$$corner.log 2>&1; \
	  if grep -q '^PASS ' $(JOINT_DIR)/compare_$$corner.log; then \
	    head -n 12 $(MEASURE_DIR)/joint_inputs_$$corner.txt; grep '^PASS ' $(JOINT_DIR)/compare_$$corner.log; \
	  else \
	    grep '^FAIL' $(JOINT_DIR)/compare_$$corner.log || tail -5 $(JOINT_DIR)/compare_$$corner.log; \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL joint inputs:$$failed"; exit 1; fi

# A tree with the database but no SPEF must stop the joint view.
joint-inputs-fails:
	@rm -rf $(MEASURE_DIR)/faults/no_spef
	@mkdir -p $(MEASURE_DIR)/faults/no_spef/tree
	@test -s $(FINAL_DIR)/towanda_lmc.odb || { echo "FAIL not run: no database in $(FINAL_DIR)"; exit 1; }
	@ln -s $(abspath $(FINAL_DIR))/towanda_lmc.odb $(abspath $(FINAL_DIR))/towanda_lmc.v $(MEASURE_DIR)/faults/no_spef/tree/
	@STEP=write CORNER=slow FINAL_DIR=$(abspath $(MEASURE_DIR))/faults/no_spef/tree OUT_DIR=$(abspath $(MEASURE_DIR))/faults/no_spef \
	  $(PNR) scripts/joint_inputs.tcl < /dev/null > $(MEASURE_DIR)/faults/no_spef/write.log 2>&1; \
	  if [ -e $(MEASURE_DIR)/faults/no_spef/towanda_lmc_slow_joint.lib ]; then \
	    echo "joint inputs wrote a view from a tree without a SPEF"; exit 1; \
	  fi
	@grep -m 1 '^FAIL not run: no .*towanda_lmc.spef' $(MEASURE_DIR)/faults/no_spef/write.log
