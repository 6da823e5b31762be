NETLIST ?= build/synth/towanda_lmc.v
FUNC_SDC ?= constraints/func.sdc
MBIST_SDC ?= constraints/mbist.sdc
PNR_RUN ?= $(PNR)

FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place
FLOW_COMMON := flow/setup.tcl flow/config.tcl
BUILD_ROOT ?= build
FLOW_ENV = NETLIST=$(abspath $(NETLIST)) BUILD_DIR=$(abspath $(BUILD_ROOT))

# Each stage writes its own log and shows its end when it fails. A stage
# counts as failed unless it wrote its database or report anew, because the
# router's shell can end with status 0 after an error.
define run_stage
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "stage $(1)"
	@$(FLOW_ENV) SDC=$(abspath $(3)) MODE=$(4) $(PNR_RUN) flow/$(1).tcl < /dev/null > $(2) 2>&1 \
	  && test -s $@ || { tail -40 $(2); rm -f $@; exit 1; }
endef

# STAGES
$(FLOORPLAN_DIR)/towanda_lmc.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)
	$(call run_stage,floorplan,$(FLOORPLAN_DIR)/floorplan.log,$(FUNC_SDC),func)

$(FLOORPLAN_DIR)/towanda_lmc_scan.odb: flow/scan_swap.tcl $(FLOORPLAN_DIR)/towanda_lmc.odb
	$(call run_stage,scan_swap,$(FLOORPLAN_DIR)/scan_swap.log,$(FUNC_SDC),func)

$(FLOORPLAN_DIR)/towanda_lmc_pins.odb: flow/pins.tcl $(FLOORPLAN_DIR)/towanda_lmc_scan.odb tests/fixtures/release_1_2_lef_pins.txt
	$(call run_stage,pins,$(FLOORPLAN_DIR)/pins.log,$(FUNC_SDC),func)

$(FLOORPLAN_DIR)/towanda_lmc_pdn.odb: flow/pdn.tcl $(FLOORPLAN_DIR)/towanda_lmc_pins.odb
	$(call run_stage,pdn,$(FLOORPLAN_DIR)/pdn.log,$(FUNC_SDC),func)

$(PLACE_DIR)/towanda_lmc.odb: flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(FLOORPLAN_DIR)/towanda_lmc_pdn.odb $(FUNC_SDC)
	$(call run_stage,place,$(PLACE_DIR)/place.log,$(FUNC_SDC),func)

$(PLACE_DIR)/towanda_lmc.def: $(PLACE_DIR)/towanda_lmc.odb
	@test -s $@

$(PLACE_DIR)/timing_func.rpt: flow/timing.tcl $(PLACE_DIR)/towanda_lmc.odb
	$(call run_stage,timing,$(PLACE_DIR)/timing_func.log,$(FUNC_SDC),func)

$(PLACE_DIR)/timing_mbist.rpt: flow/timing.tcl $(PLACE_DIR)/towanda_lmc.odb $(MBIST_SDC)
	$(call run_stage,timing,$(PLACE_DIR)/timing_mbist.log,$(MBIST_SDC),mbist)

.PHONY: floorplan scan pins pdn place place-timing place-check place-check-fails place-picture
floorplan: $(FLOORPLAN_DIR)/towanda_lmc.odb
scan: $(FLOORPLAN_DIR)/towanda_lmc_scan.odb
pins: $(FLOORPLAN_DIR)/towanda_lmc_pins.odb
pdn: $(FLOORPLAN_DIR)/towanda_lmc_pdn.odb
place: $(PLACE_DIR)/towanda_lmc.def
place-timing: $(PLACE_DIR)/timing_func.rpt $(PLACE_DIR)/timing_mbist.rpt
	@head -3 $(PLACE_DIR)/timing_func.rpt
	@head -3 $(PLACE_DIR)/timing_mbist.rpt

# FLOORPLAN CHECK
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

place-check: $(PLACE_DIR)/towanda_lmc.def scripts/check_floorplan.tcl
	DEF=$(abspath $(PLACE_DIR)/towanda_lmc.def) $(CHECK_FLOORPLAN) < /dev/null

# The check must reject a copy of the placed design with one level plane macro
# turned R90, one with a quantizer pin moved off the west edge, one whose
# die is taller than the frozen outline, and one without spare cluster 2, which
# must fail on the count and on the reach.
FLOORPLAN_FAULTS := turned_macro moved_pin grown_die removed_spare_cluster

place-check-fails: $(PLACE_DIR)/towanda_lmc.def scripts/check_floorplan.tcl \
  $(foreach fault,$(FLOORPLAN_FAULTS),tests/cases/$(fault).sed)
	@mkdir -p build/check
	@for fault in $(FLOORPLAN_FAULTS); do \
	  sed -f tests/cases/$$fault.sed $(PLACE_DIR)/towanda_lmc.def > build/check/$$fault.def; \
	  if cmp -s build/check/$$fault.def $(PLACE_DIR)/towanda_lmc.def; then \
	    echo "fault $$fault changed nothing"; exit 1; \
	  fi; \
	  if DEF=$(abspath build/check)/$$fault.def $(CHECK_FLOORPLAN) < /dev/null > build/check/$$fault.log 2>&1; then \
	    echo "floorplan check passed the $$fault fault"; exit 1; \
	  fi; \
	  grep "^FAIL" build/check/$$fault.log; \
	done
	@grep -q "^FAIL .* registers lie farther than" build/check/removed_spare_cluster.log \
	  || { echo "floorplan check found no register beyond reach without spare cluster 2"; exit 1; }
	@echo "floorplan check rejects every fault"

# SPARE GRID
# Reach of a metal-only fix and the spare grid that it gives, as the plan's
# floorplan section quotes them.
.PHONY: spare-plan spare-loss
spare-plan:
	@python3 scripts/spare_reach.py

# How many registers each spare cluster alone keeps within reach.
spare-loss: $(PLACE_DIR)/towanda_lmc.def scripts/spare_loss.tcl
	@mkdir -p build/check
	@DEF=$(abspath $(PLACE_DIR)/towanda_lmc.def) openroad -no_init -no_splash -exit scripts/spare_loss.tcl \
	  < /dev/null > build/check/spare_loss.log 2>&1; status=$$?; \
	  grep -E "^(cluster|FAIL|[0-9]+ of)" build/check/spare_loss.log; exit $$status

# PICTURE
runs/place.png: $(PLACE_DIR)/towanda_lmc.def flow/picture.tcl
	DEF=$(abspath $(PLACE_DIR)/towanda_lmc.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl < /dev/null > build/place/picture.log 2>&1

place-picture: runs/place.png

include flow/scan.mk
include flow/route.mk
