# RELEASE 1.2
# A metal-only change on release 1.1's final database. The frozen RTL, bench
# and flow stay as they are. The change is made to a copy of the sources
# under $(R12_DIR)/src, and the ECO builds a second tree under $(R12_DIR)
# with the same folders as the base build (eco, final, views, checks).
R12_DIR := build/release_1_2
R12_SRC := $(R12_DIR)/src
R12_WORK := $(R12_DIR)/work
R12_FINAL := $(R12_DIR)/final
R12_SCRIPTS := eco/release_1_2
R12_PATCHES := $(wildcard $(R12_SCRIPTS)/*.patch)
R12_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.v tb/cells/*.v) design.json
R12_NETLIST := $(R12_DIR)/synth/towanda_lmc.v
R12_CONFIG := signoff/towanda_lmc_1_2.toml
BASE_FINAL := build/final
R12_ENV = ECO_WORK=$(abspath $(R12_WORK)) ECO_DIR=$(abspath $(R12_DIR)/eco) BASE_DB=$(abspath $(BASE_FINAL)/towanda_lmc.odb)

# PATCHED COPY
# The copy keeps the design file as the synthesis reads it, from the copy's
# folder. Sign-off reads a second one whose paths name the copy.
$(R12_DIR)/design.json: $(R12_PATCHES) $(R12_SOURCES)
	@rm -rf $(R12_SRC)
	@mkdir -p $(R12_SRC)
	@cp -r rtl tb design.json $(R12_SRC)/
	@for patch in $(sort $(R12_PATCHES)); do \
	  patch -s -p1 -d $(R12_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@ln -s $(abspath constraints) $(R12_SRC)/constraints
	@sed -e 's|"rtl/|"$(R12_SRC)/rtl/|' -e 's|"tb/|"$(R12_SRC)/tb/|' $(R12_SRC)/design.json > $@
	@echo "patched copy in $(R12_SRC)"

# SYNTHESIS OF THE PATCHED RTL
# Equivalence holds the ECO's netlist to this one. It is not laid out.
$(R12_NETLIST): $(R12_DIR)/design.json $(SYNTH_SCRIPT) $(SDC)
	@mkdir -p $(dir $@)
	@echo "synthesis of the patched RTL into $(dir $@)"
	@cd $(R12_SRC) && $(SYNTH) $(abspath $(SYNTH_SCRIPT)) $(abspath $(dir $@)) < /dev/null > $(abspath $(dir $@))/synth.log 2>&1 \
	  || { tail -40 $(dir $@)/synth.log; exit 1; }
	@cat $(dir $@)/cells_by_unit.txt

# ECO STAGES
# The edit works on release 1.1's final database and writes a DEF in which
# the changed nets have no wires. A scratch session routes those nets with
# every other wire held, the new wires are spliced into the edited DEF, and
# the result is read back as the ECO's database. The base flow's finish
# stage then writes the final database, DEF, netlist and SPEF of the tree.
define run_r12
	@mkdir -p $(R12_WORK)
	@rm -f $@
	@echo "release 1.2, $(1)"
	@$(R12_ENV) $(PNR_RUN) $(R12_SCRIPTS)/$(1).tcl < /dev/null > $(R12_WORK)/$(1).log 2>&1 \
	  && test -s $@ || { tail -40 $(R12_WORK)/$(1).log; rm -f $@; exit 1; }
endef

$(R12_WORK)/edited.def: $(R12_SCRIPTS)/edit.tcl $(BASE_FINAL)/towanda_lmc.odb
	$(call run_r12,edit)

$(R12_WORK)/routed.def: $(R12_SCRIPTS)/route_held.tcl $(R12_WORK)/edited.def
	$(call run_r12,route_held)

$(R12_WORK)/spliced.def: $(R12_SCRIPTS)/splice_def.py $(R12_WORK)/routed.def
	@rm -f $@
	@python3 $(R12_SCRIPTS)/splice_def.py $(R12_WORK)/edited.def $(R12_WORK)/routed.def $(R12_WORK)/changed_nets.txt $@ \
	  || { rm -f $@; exit 1; }

$(R12_DIR)/eco/towanda_lmc.odb: $(R12_SCRIPTS)/load_def.tcl $(R12_WORK)/spliced.def
	$(call run_r12,load_def)

# The second tree's own targets name it as FINAL_DIR, and there the base
# rules stand in for these.
ifneq ($(FINAL_DIR),$(R12_FINAL))
$(R12_FINAL)/towanda_lmc.odb: flow/finish.tcl $(R12_DIR)/eco/towanda_lmc.odb
	@mkdir -p $(R12_FINAL)
	@rm -f $@
	@echo "release 1.2, finish"
	@NETLIST=$(abspath $(NETLIST)) BUILD_DIR=$(abspath $(R12_DIR)) SDC=$(abspath $(FUNC_SDC)) MODE=func \
	  $(PNR_RUN) flow/finish.tcl < /dev/null > $(R12_FINAL)/finish.log 2>&1 \
	  && test -s $@ || { tail -40 $(R12_FINAL)/finish.log; rm -f $@; exit 1; }

$(R12_FINAL)/towanda_lmc.def $(R12_FINAL)/towanda_lmc.v $(R12_FINAL)/towanda_lmc.spef: $(R12_FINAL)/towanda_lmc.odb
	@test -s $@

$(R12_FINAL)/towanda_lmc.gds: flow/gds.py $(R12_FINAL)/towanda_lmc.def
	@echo "release 1.2, gds"
	@DEF=$(abspath $(R12_FINAL)/towanda_lmc.def) GDS=$(abspath $@) \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(R12_FINAL)/gds.log 2>&1 || { tail -20 $(R12_FINAL)/gds.log; rm -f $@; exit 1; }
endif

# THE SECOND TREE
# The views, the own checks and the pictures take the release 1.2 tree
# through the base targets, which then find its final database in place of
# release 1.1's. The flow's own netlist stays release 1.1's, so no base
# stage is remade for them; the checks that simulate the synthesized
# netlist take the patched one.
R12_MAKE = $(MAKE) --no-print-directory BUILD_ROOT=$(R12_DIR) FINAL_DIR=$(R12_FINAL) VIEWS_DIR=$(R12_DIR)/views \
  CHECK_DIR=$(R12_DIR)/checks CHECK_NETLIST=$(R12_NETLIST) CHECK_RTL=$(R12_SRC)/rtl RANDOM_START_RTL=$(R12_SRC)/rtl \
  RANDOM_START_TB=$(R12_SRC)/tb/towanda_lmc_tb.sv CHECK_DEF=$(R12_FINAL)/towanda_lmc.def BIST_NETLIST=$(R12_FINAL)/towanda_lmc.v

.PHONY: metal-eco-source metal-eco-synth metal-eco views views-checksums views-base views-checksums-base metal-eco-checks
metal-eco-source: $(R12_DIR)/design.json
metal-eco-synth: $(R12_NETLIST)
metal-eco: $(R12_FINAL)/towanda_lmc.def $(R12_FINAL)/towanda_lmc.v $(R12_FINAL)/towanda_lmc.spef $(R12_FINAL)/towanda_lmc.gds
	@cat $(R12_FINAL)/timing.rpt

# HAND-OFF VIEWS
# The views that ship are release 1.2's. Release 1.1's are kept buildable,
# so that a record can show that its database still rebuilds bit for bit.
views: metal-eco
	@$(R12_MAKE) tree-views

views-checksums: metal-eco
	@$(R12_MAKE) tree-views-checksums

views-base: tree-views

views-checksums-base: tree-views-checksums

metal-eco-checks: metal-eco $(R12_NETLIST)
	@$(R12_MAKE) check-all

# SIGN-OFF OF RELEASE 1.2
# make signoff judges the database that ships: release 1.1's database is
# built, the ECO applied, the command run on the ECO's configuration, every
# own check run on the ECO's tree, and the masks of the two releases
# compared. make signoff-base judges release 1.1's database on the base
# configuration.
R12_SIGNOFF_RUN = $(SIGNOFF) run $(R12_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: signoff validate-1-2
signoff: bumps-check $(R12_NETLIST) $(R12_DIR)/design.json metal-eco $(BASE_FINAL)/towanda_lmc.def $(BASE_FINAL)/towanda_lmc.gds
	@mkdir -p $(R12_DIR)/signoff
	@rm -f $(R12_DIR)/signoff/command_failed $(R12_DIR)/signoff/checks_failed
	$(R12_SIGNOFF_RUN) --record || touch $(R12_DIR)/signoff/command_failed
	$(MAKE) metal-eco-checks || touch $(R12_DIR)/signoff/checks_failed
	$(MAKE) mask-xor
	@test ! -e $(R12_DIR)/signoff/command_failed -a ! -e $(R12_DIR)/signoff/checks_failed

validate-1-2:
	$(SIGNOFF) validate $(R12_CONFIG)

# PICTURE
# The change around cluster 8: the 25 changed nets and the nine spares.
R12_SPARES := spare_c08_inv_0 spare_c08_inv_1 spare_c08_nand2_0 spare_c08_nand2_1 spare_c08_nor2_0 \
  spare_c08_nor2_1 spare_c08_aoi22_0 spare_c08_oai22_0 spare_c08_xor2_0

runs/eco_1_2.png: $(R12_FINAL)/towanda_lmc.def $(R12_WORK)/changed_nets.txt flow/picture.tcl
	ECO_NETS=$(abspath $(R12_WORK)/changed_nets.txt) ECO_SPARES="$(R12_SPARES)" AREA="52 84 82 101" \
	  DEF=$(abspath $(R12_FINAL)/towanda_lmc.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl < /dev/null > $(R12_FINAL)/eco_picture.log 2>&1
