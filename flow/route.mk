CTS_DIR := build/cts
ROUTE_DIR := build/route
FINAL_DIR := build/final
VIEWS_DIR := build/views
ECO_DIR := build/eco
VIEW_CORNERS := slow fast typical
VIEW_MODES := func mbist scan_shift scan_capture
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# STAGES
$(CTS_DIR)/towanda_lmc.odb: flow/cts.tcl $(PLACE_DIR)/towanda_lmc.odb $(FUNC_SDC)
	$(call run_stage,cts,$(CTS_DIR)/cts.log,$(FUNC_SDC),func)

$(ROUTE_DIR)/towanda_lmc.odb: flow/route.tcl $(CTS_DIR)/towanda_lmc.odb
	$(call run_stage,route,$(ROUTE_DIR)/route.log,$(FUNC_SDC),func)

$(ECO_DIR)/towanda_lmc.odb: flow/eco.tcl $(ROUTE_DIR)/towanda_lmc.odb
	$(call run_stage,eco,$(ECO_DIR)/eco.log,$(FUNC_SDC),func)

$(FINAL_DIR)/towanda_lmc.odb: flow/finish.tcl $(ECO_DIR)/towanda_lmc.odb
	$(call run_stage,finish,$(FINAL_DIR)/finish.log,$(FUNC_SDC),func)

$(FINAL_DIR)/towanda_lmc.def $(FINAL_DIR)/towanda_lmc.v $(FINAL_DIR)/towanda_lmc.spef: $(FINAL_DIR)/towanda_lmc.odb
	@test -s $@

$(FINAL_DIR)/towanda_lmc.gds: flow/gds.py $(FINAL_DIR)/towanda_lmc.def
	@echo "stage gds"
	@DEF=$(abspath $(FINAL_DIR)/towanda_lmc.def) GDS=$(abspath $@) \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }

# VIEWS
# Each Liberty view is written in a session that has only its own corner
# loaded, and each mode's constraints in a session of their own.
define run_view
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	@echo "stage views, $(1)"
	@$(FLOW_ENV) SDC=$(abspath $(2)) MODE=$(3) CORNER=$(4) VIEW_TIMING_HOOK=$(abspath $(VIEW_TIMING_HOOK)) $(PNR_RUN) flow/views.tcl < /dev/null > $(VIEWS_DIR)/views_$(1).log 2>&1 \
	  && test -s $@ || { tail -40 $(VIEWS_DIR)/views_$(1).log; rm -f $@; exit 1; }
endef

$(VIEWS_DIR)/towanda_lmc_%.lib: flow/views.tcl $(VIEW_TIMING_HOOK) $(FINAL_DIR)/towanda_lmc.odb $(FINAL_DIR)/towanda_lmc.spef
	$(call run_view,$*,$(FUNC_SDC),func,$*)

$(VIEWS_DIR)/towanda_lmc_%.sdc: flow/views.tcl $(FINAL_DIR)/towanda_lmc.odb constraints/%.sdc
	$(call run_view,$*,constraints/$*.sdc,$*,)

$(VIEWS_DIR)/towanda_lmc.lef: $(VIEWS_DIR)/towanda_lmc_slow.lib
	@test -s $@

# SPARE INVENTORY
$(VIEWS_DIR)/towanda_lmc_spares.txt: flow/spare_inventory.tcl $(FINAL_DIR)/towanda_lmc.odb
	$(call run_stage,spare_inventory,$(VIEWS_DIR)/spare_inventory.log,$(FUNC_SDC),func)

# CHAIN ORDER
$(VIEWS_DIR)/towanda_lmc_chains.txt: flow/chain_order.tcl $(FINAL_DIR)/towanda_lmc.odb
	$(call run_stage,chain_order,$(VIEWS_DIR)/chain_order.log,$(FUNC_SDC),func)

# The walk must refuse a copy of the final layout in which one register
# flop's scan input is moved onto the net of scan_in[3].
chains-view-fails: $(FINAL_DIR)/towanda_lmc.def flow/chain_order.tcl tests/cases/moved_scan_input.sed
	@mkdir -p build/check
	@rm -f build/check/moved_scan_input_chains.txt
	@sed -f tests/cases/moved_scan_input.sed $(FINAL_DIR)/towanda_lmc.def > build/check/moved_scan_input.def
	@if cmp -s build/check/moved_scan_input.def $(FINAL_DIR)/towanda_lmc.def; then \
	  echo "fault moved_scan_input changed nothing"; exit 1; \
	fi
	@DEF=$(abspath build/check/moved_scan_input.def) CHAIN_VIEW=$(abspath build/check/moved_scan_input_chains.txt) \
	  $(FLOW_ENV) $(PNR_RUN) flow/chain_order.tcl < /dev/null > build/check/moved_scan_input.log 2>&1 || true
	@if test -s build/check/moved_scan_input_chains.txt; then \
	  echo "chain view passed a layout with a scan input moved onto scan_in[3]"; exit 1; \
	fi
	@grep -q "^FAIL chain 3: branches" build/check/moved_scan_input.log
	@grep "^FAIL" build/check/moved_scan_input.log

# PICTURES
runs/floorplan.png: $(FINAL_DIR)/towanda_lmc.def flow/picture.tcl
	UNITS=1 DEF=$(abspath $(FINAL_DIR)/towanda_lmc.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl < /dev/null > $(FINAL_DIR)/floorplan_picture.log 2>&1

runs/spares.png: $(FINAL_DIR)/towanda_lmc.def flow/picture.tcl
	SPARES=1 DEF=$(abspath $(FINAL_DIR)/towanda_lmc.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl < /dev/null > $(FINAL_DIR)/spares_picture.log 2>&1

runs/layout.png: $(FINAL_DIR)/towanda_lmc.def flow/picture.tcl
	ROUTED=1 DEF=$(abspath $(FINAL_DIR)/towanda_lmc.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl < /dev/null > $(FINAL_DIR)/picture.log 2>&1

.PHONY: cts route eco final gds tree-views chains-view-fails layout-picture
cts: $(CTS_DIR)/towanda_lmc.odb
route: $(ROUTE_DIR)/towanda_lmc.odb
eco: $(ECO_DIR)/towanda_lmc.odb
final: $(FINAL_DIR)/towanda_lmc.def $(FINAL_DIR)/towanda_lmc.v $(FINAL_DIR)/towanda_lmc.spef
gds: $(FINAL_DIR)/towanda_lmc.gds
# The kit has one set of extraction rules, so one SPEF serves every corner.
# The views are those of the tree that FINAL_DIR and VIEWS_DIR name.
tree-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/towanda_lmc_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/towanda_lmc_$(mode).sdc) $(VIEWS_DIR)/towanda_lmc.lef \
  $(VIEWS_DIR)/towanda_lmc_chains.txt $(VIEWS_DIR)/towanda_lmc_spares.txt $(FINAL_DIR)/towanda_lmc.gds $(FINAL_DIR)/towanda_lmc.v $(FINAL_DIR)/towanda_lmc.spef
layout-picture: runs/layout.png runs/floorplan.png runs/spares.png

# HAND-OFF CHECKSUMS
# A SHA-256 of every hand-off view, so that a release record can say which
# files belong to it. The GDS also gets one with its write dates zeroed, which
# two builds of the same layout share.
HANDOFF_VIEWS := final/towanda_lmc.gds views/towanda_lmc.lef \
  $(foreach corner,$(VIEW_CORNERS),views/towanda_lmc_$(corner).lib) final/towanda_lmc.v final/towanda_lmc.spef \
  $(foreach mode,$(VIEW_MODES),views/towanda_lmc_$(mode).sdc) views/towanda_lmc_chains.txt views/towanda_lmc_spares.txt

.PHONY: tree-views-checksums
tree-views-checksums: tree-views
	@cd $(BUILD_ROOT) && sha256sum $(HANDOFF_VIEWS)
	@python3 scripts/gds_undated_sha256.py $(FINAL_DIR)/towanda_lmc.gds

# SKEW ON SCAN LINKS
# Shift-mode skew and hold slack of every chain link, grouped by where its
# two flops hang on the clock trunk, from the final database at each corner.
$(FINAL_DIR)/scan_skew_%.rpt: flow/scan_skew.tcl $(FINAL_DIR)/towanda_lmc.odb $(FINAL_DIR)/towanda_lmc.spef constraints/scan_shift.sdc
	@rm -f $@
	@echo "scan link skew, $*"
	@$(FLOW_ENV) SDC=$(abspath constraints/scan_shift.sdc) CORNER=$* $(PNR_RUN) flow/scan_skew.tcl < /dev/null > $(FINAL_DIR)/scan_skew_$*.log 2>&1 \
	  && test -s $@ || { tail -40 $(FINAL_DIR)/scan_skew_$*.log; rm -f $@; exit 1; }

.PHONY: scan-skew
scan-skew: $(FINAL_DIR)/scan_skew_slow.rpt $(FINAL_DIR)/scan_skew_fast.rpt
	@cat $^

# The incremental route after the repairs must stop the stage when 3,000
# cells are piled into one spot just before it.
ROUTE_FAULT_DIR := build/route_fault

.PHONY: route-overflow-fails
route-overflow-fails: flow/route.tcl tests/cases/route_pileup.tcl
	@test -s $(CTS_DIR)/towanda_lmc.odb || { echo "FAIL not run: no clock-tree database in $(CTS_DIR)"; exit 1; }
	@rm -rf $(ROUTE_FAULT_DIR) && mkdir -p $(ROUTE_FAULT_DIR)/cts
	@ln -s $(abspath $(CTS_DIR)/towanda_lmc.odb) $(ROUTE_FAULT_DIR)/cts/towanda_lmc.odb
	@sed -e 's|^source .*setup.tcl\]$$|source $(abspath flow/setup.tcl)|' \
	  -e '/^set repaired_report/i source $(abspath tests/cases/route_pileup.tcl)' flow/route.tcl > $(ROUTE_FAULT_DIR)/route.tcl
	@grep -q route_pileup $(ROUTE_FAULT_DIR)/route.tcl || { echo "fault route_pileup changed nothing"; exit 1; }
	@$(FLOW_ENV) BUILD_DIR=$(abspath $(ROUTE_FAULT_DIR)) SDC=$(abspath $(FUNC_SDC)) MODE=func \
	  $(PNR_RUN) $(ROUTE_FAULT_DIR)/route.tcl < /dev/null > $(ROUTE_FAULT_DIR)/route.log 2>&1 || true
	@grep -q "^piled 3000 cells" $(ROUTE_FAULT_DIR)/route.log || { echo "the cells were not piled"; tail -5 $(ROUTE_FAULT_DIR)/route.log; exit 1; }
	@if test -e $(ROUTE_FAULT_DIR)/route/towanda_lmc.odb; then echo "route stage passed with 3,000 cells piled into one spot"; exit 1; fi
	@grep -m 1 -i "error" $(ROUTE_FAULT_DIR)/route.log
