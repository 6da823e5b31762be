export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

SYNTH_DIR ?= build/synth
NETLIST ?= $(SYNTH_DIR)/towanda_lmc.v
RTL := $(wildcard rtl/*.v)
SDC := $(wildcard constraints/*.sdc)

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/towanda_lmc.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN = $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

.DEFAULT_GOAL := synth
.PHONY: synth synth-lanes6 synth-lanes8 equiv equiv-place early bench ci ci-function ci-mutants signoff validate

# SYNTHESIS
# The netlist for layout keeps the RTL's lane count. Trials with another
# count go to folders of their own.
define synthesize
	@mkdir -p $(1)
	@echo "synthesis into $(1)"
	@$(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) < /dev/null > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@cat $(1)/cells_by_unit.txt $(1)/wns.txt
endef

$(NETLIST): $(SYNTH_SCRIPT) $(RTL) $(SDC) design.json
	$(call synthesize,$(SYNTH_DIR))

build/synth_lanes%/towanda_lmc.v: $(SYNTH_SCRIPT) $(RTL) $(SDC) design.json
	$(call synthesize,build/synth_lanes$*,$*)

synth: $(NETLIST)
synth-lanes6: build/synth_lanes6/towanda_lmc.v
synth-lanes8: build/synth_lanes8/towanda_lmc.v

# EQUIVALENCE
equiv: $(NETLIST) $(EQUIV_SCRIPT)
	$(EQUIV_SCRIPT) $(SYNTH_DIR) build/equiv/synth

equiv-place: $(NETLIST) $(PLACE_DIR)/towanda_lmc.def $(EQUIV_SCRIPT)
	$(EQUIV_SCRIPT) $(SYNTH_DIR) build/equiv/place $(PLACE_DIR)/towanda_lmc.def

# SIGN-OFF
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

early: $(PLACE_DIR)/towanda_lmc.def
	$(SIGNOFF_RUN) --early $(PLACE_DIR)/towanda_lmc.def --out build/signoff/early

bench:
	@test -x tb/run_bench.sh || { echo "tb/run_bench.sh is missing"; exit 1; }
	tb/run_bench.sh

# The full run judges the final layout, and our own checks follow on the
# same database even when the command fails.
signoff: $(NETLIST) $(FINAL_DIR)/towanda_lmc.def $(FINAL_DIR)/towanda_lmc.v $(FINAL_DIR)/towanda_lmc.gds
	@mkdir -p build/signoff
	@rm -f build/signoff/command_failed
	$(SIGNOFF_RUN) || touch build/signoff/command_failed
	$(MAKE) check-all CHECK_DEF=$(FINAL_DIR)/towanda_lmc.def BIST_NETLIST=$(FINAL_DIR)/towanda_lmc.v
	@test ! -e build/signoff/command_failed

# CONTINUOUS INTEGRATION
ci-function:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/ci_function

ci-mutants:
	$(SIGNOFF_RUN) --only mutants --out build/signoff/ci_mutants

ci: ci-function ci-mutants
	$(MAKE) synth place equiv-place early place-check place-check-fails
