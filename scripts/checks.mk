CHECK_DIR ?= build/checks
CHECK_DEF ?= $(PLACE_DIR)/towanda_lmc.def
CHECK_NETLIST ?= $(NETLIST)
BIST_NETLIST ?= $(CHECK_NETLIST)
CHECK_RTL ?= rtl
SLVT_DESIGN ?= $(firstword $(wildcard $(CHECK_DEF)) $(CHECK_NETLIST))

CHECKS := check-reset check-random-start check-bist-netlist bist-table check-slvt check-util check-chains \
  check-scan-shift scan-skew check-views view-latency decode-check check-gating lef-pins mutant-proofs
CHECK_FAULTS := check-reset-fails check-random-start-fails check-bist-fails bist-table-fails check-slvt-fails \
  check-util-fails check-scan-shift-fails chains-view-fails check-views-fails decode-check-fails \
  check-gating-fails lef-pins-fails mutant-proofs-fails

.PHONY: check-all check-faults check-bist-rtl check-scan-shift-bench check-random-start $(CHECKS) $(CHECK_FAULTS)

# RESET
# The RTL runs first, so that a fault there is not blamed on synthesis.
check-reset:
	@scripts/check_sim.sh tests/reset_check_tb.sv $(CHECK_RTL) $(CHECK_DIR)/reset/rtl.log; rtl=$$?; \
	  scripts/check_sim.sh tests/reset_check_tb.sv $(CHECK_NETLIST) $(CHECK_DIR)/reset/netlist.log; netlist=$$?; \
	  test $$rtl -eq 0 -a $$netlist -eq 0

# BIST
check-bist-rtl:
	@scripts/check_sim.sh tests/bist_netlist_tb.sv rtl $(CHECK_DIR)/bist/rtl.log

check-bist-netlist:
	@scripts/check_sim.sh tests/bist_netlist_tb.sv $(BIST_NETLIST) $(CHECK_DIR)/bist/netlist.log

# The netlist runs BIST clean and then once for each macro with a stuck read
# bit planted in it, from the list of macro, scope, bit and value.
BIST_STUCK_BITS ?= tests/cases/bist_stuck_bits.txt

.PHONY: bist-table bist-table-fails
bist-table:
	@scripts/bist_table.sh $(BIST_NETLIST) $(BIST_STUCK_BITS) $(CHECK_DIR)/bist_table.txt

# CELL FLAVOURS
check-slvt:
	@python3 scripts/check_slvt.py $(SLVT_DESIGN)

# CLOCK GATING
# Every macro and every register of the listed banks must hang from a clock
# gate. The faults are planted on GATING_NETLIST, so they mean something only
# once that netlist passes.
GATING_NETLIST ?= $(BIST_NETLIST)
GATING_BANKS ?= scripts/gated_banks.txt
GATING_FAULT_DIR ?= $(CHECK_DIR)/gating_fails
GATING_FAULT_MACRO ?= u_line_buffer.u_sram.u_macro
GATING_FAULT_REGISTER ?= u_regs.w_data[0]
GATING_FAULT_SOURCE ?= u_axi_reset.u_stage1
GATING_RUN = python3 scripts/check_gating.py

.PHONY: check-gating check-gating-fails check-gating-small

check-gating:
	@mkdir -p $(CHECK_DIR)
	@$(GATING_RUN) $(GATING_NETLIST) --banks $(GATING_BANKS) > $(CHECK_DIR)/gating.txt; status=$$?; \
	  cat $(CHECK_DIR)/gating.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS gating' $(CHECK_DIR)/gating.txt; then \
	    grep -q '^FAIL' $(CHECK_DIR)/gating.txt || echo "FAIL not run: check_gating.py ended with status $$status"; \
	    exit 1; \
	  fi

# The register fault takes the clock net of GATING_FAULT_SOURCE, a reset
# synchronizer that no plan gates. An escaped net keeps the space that ends it.
GATING_MOVE_MACRO = s/(\\\Q$$ENV{MACRO}\E\s*\([^;]*?\.clk\()[^)]*\)/$${1}clk)/s \
  or die "no clk pin on $$ENV{MACRO}\n"
GATING_MOVE_REGISTER = my ($$net) = /\\\Q$$ENV{SOURCE}\E(?:\$$\S*)?\s*\([^;]*?\.CLK\(\s*(\S+?)\s*\)/s \
  or die "no CLK pin on $$ENV{SOURCE}\n"; \
  $$net .= " " if $$net =~ /^\\/; \
  s/(\\\Q$$ENV{REGISTER}\E(?:\$$\S*)?\s*\([^;]*?\.CLK\()[^)]*\)/$${1}$$net)/s \
  or die "no CLK pin on $$ENV{REGISTER}\n"

check-gating-fails:
	@rm -rf $(GATING_FAULT_DIR)
	@mkdir -p $(GATING_FAULT_DIR)
	@$(GATING_RUN) $(GATING_NETLIST) --banks $(GATING_BANKS) > $(GATING_FAULT_DIR)/unchanged.log \
	  || { grep '^FAIL' $(GATING_FAULT_DIR)/unchanged.log | tail -n 1; \
	       echo "FAIL not run: $(GATING_NETLIST) itself fails the gating check"; exit 1; }
	@grep '^PASS gating' $(GATING_FAULT_DIR)/unchanged.log
	@MACRO='$(GATING_FAULT_MACRO)' perl -0777 -pe '$(GATING_MOVE_MACRO)' \
	  $(GATING_NETLIST) > $(GATING_FAULT_DIR)/macro_on_root.v
	@if cmp -s $(GATING_FAULT_DIR)/macro_on_root.v $(GATING_NETLIST); then \
	  echo "fault macro_on_root changed nothing"; exit 1; \
	fi
	@if $(GATING_RUN) $(GATING_FAULT_DIR)/macro_on_root.v --banks $(GATING_BANKS) > $(GATING_FAULT_DIR)/macro_on_root.log; then \
	  echo "gating check passed a netlist with $(GATING_FAULT_MACRO) on clk"; exit 1; \
	fi
	@grep -Fx 'FAIL macro $(GATING_FAULT_MACRO) clock is ungated from port clk' $(GATING_FAULT_DIR)/macro_on_root.log
	@SOURCE='$(GATING_FAULT_SOURCE)' REGISTER='$(GATING_FAULT_REGISTER)' perl -0777 -pe '$(GATING_MOVE_REGISTER)' \
	  $(GATING_NETLIST) > $(GATING_FAULT_DIR)/register_ungated.v
	@if cmp -s $(GATING_FAULT_DIR)/register_ungated.v $(GATING_NETLIST); then \
	  echo "fault register_ungated changed nothing"; exit 1; \
	fi
	@if $(GATING_RUN) $(GATING_FAULT_DIR)/register_ungated.v --banks $(GATING_BANKS) > $(GATING_FAULT_DIR)/register_ungated.log; then \
	  echo "gating check passed a netlist with $(GATING_FAULT_REGISTER) on an ungated clock"; exit 1; \
	fi
	@grep '^FAIL bank ' $(GATING_FAULT_DIR)/register_ungated.log | grep -F ' registers ungated (first $(GATING_FAULT_REGISTER) from port '
	@cp $(GATING_BANKS) $(GATING_FAULT_DIR)/banks_unmatched.txt
	@echo 'register  u_nowhere.planted*  matches no register' >> $(GATING_FAULT_DIR)/banks_unmatched.txt
	@if $(GATING_RUN) $(GATING_NETLIST) --banks $(GATING_FAULT_DIR)/banks_unmatched.txt > $(GATING_FAULT_DIR)/banks_unmatched.log; then \
	  echo "gating check passed a bank list with a pattern that matches nothing"; exit 1; \
	fi
	@grep '^FAIL register pattern u_nowhere\.planted\* matches no register' $(GATING_FAULT_DIR)/banks_unmatched.log

# The same faults on a small hand-written netlist, which passes today, and
# two more: a macro clocked from a flop output and a netlist cut short.
GATING_SMALL_DIR = $(CHECK_DIR)/gating_small

check-gating-small:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-gating-fails \
	  GATING_NETLIST=tests/cases/gating_small.v GATING_BANKS=tests/cases/gating_small_banks.txt \
	  GATING_FAULT_DIR=$(GATING_SMALL_DIR) GATING_FAULT_MACRO=u_mem.u_macro \
	  GATING_FAULT_REGISTER='u_mem.hold[0]' GATING_FAULT_SOURCE=u_regs.status
	@sed 's/\.clk(\\u_mem\.clk_buf )/.clk(q[2])/' tests/cases/gating_small.v > $(GATING_SMALL_DIR)/macro_on_flop.v
	@if $(GATING_RUN) $(GATING_SMALL_DIR)/macro_on_flop.v --banks tests/cases/gating_small_banks.txt > $(GATING_SMALL_DIR)/macro_on_flop.log; then \
	  echo "gating check passed a macro clocked from a flop output"; exit 1; \
	fi
	@grep '^FAIL macro u_mem\.u_macro clock not traced to a clock port: net q\[2\] is driven by SDFH.* u_ctrl\.state' $(GATING_SMALL_DIR)/macro_on_flop.log
	@sed '$$d' tests/cases/gating_small.v > $(GATING_SMALL_DIR)/cut_short.v
	@if $(GATING_RUN) $(GATING_SMALL_DIR)/cut_short.v --banks tests/cases/gating_small_banks.txt > $(GATING_SMALL_DIR)/cut_short.log; then \
	  echo "gating check passed a netlist without endmodule"; exit 1; \
	fi
	@grep "^FAIL parse $(GATING_SMALL_DIR)/cut_short.v:[0-9]*: expected 'endmodule'" $(GATING_SMALL_DIR)/cut_short.log

# PINS
# The LEF's pin sections must equal release 1.2's, which the reference holds
# as written by the same script from release 1.2's LEF.
LEF_PINS_REFERENCE ?= tests/fixtures/release_1_2_lef_pins.txt
LEF_PINS_DIR = $(CHECK_DIR)/lef_pins

.PHONY: lef-pins lef-pins-fails
lef-pins: $(VIEWS_DIR)/towanda_lmc.lef
	@python3 scripts/lef_pins.py $(VIEWS_DIR)/towanda_lmc.lef --reference $(LEF_PINS_REFERENCE)

lef-pins-fails: $(VIEWS_DIR)/towanda_lmc.lef
	@mkdir -p $(LEF_PINS_DIR)
	@sed '0,/^    PORT$$/!{0,/RECT/s/RECT  *\([0-9.]*\) /RECT  1\1 /}' $(VIEWS_DIR)/towanda_lmc.lef > $(LEF_PINS_DIR)/moved.lef
	@if cmp -s $(LEF_PINS_DIR)/moved.lef $(VIEWS_DIR)/towanda_lmc.lef; then echo "fault moved_pin changed nothing"; exit 1; fi
	@if python3 scripts/lef_pins.py $(LEF_PINS_DIR)/moved.lef --reference $(LEF_PINS_REFERENCE) > $(LEF_PINS_DIR)/moved.log; then \
	  echo "pin check passed a LEF with a moved pin"; exit 1; fi
	@grep -m 1 '^FAIL pin ' $(LEF_PINS_DIR)/moved.log
	@awk '/^  PIN scan_in\[3\]$$/ {skip = 1} !skip {print} /^  END scan_in\[3\]$$/ {skip = 0}' $(VIEWS_DIR)/towanda_lmc.lef > $(LEF_PINS_DIR)/missing.lef
	@if python3 scripts/lef_pins.py $(LEF_PINS_DIR)/missing.lef --reference $(LEF_PINS_REFERENCE) > $(LEF_PINS_DIR)/missing.log; then \
	  echo "pin check passed a LEF without scan_in[3]"; exit 1; fi
	@grep '^FAIL pin scan_in\[3\] is missing' $(LEF_PINS_DIR)/missing.log

# MUTANT PROOFS
# Three mutants that survive the bench change no output. The sign-off command's
# prover cannot model the RTL's memories and leaves every survivor untried,
# so these proofs stand in for it.
.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	@python3 scripts/mutant_proofs.py --rtl $(CHECK_RTL) --out $(CHECK_DIR)/mutant_proofs

mutant-proofs-fails:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/mutant_proofs.py --rtl $(CHECK_RTL) --out $(CHECK_DIR)/mutant_proofs_wide --widest 7 \
	  > $(CHECK_DIR)/mutant_proofs_wide.txt 2>&1; then echo "column bound proved for a log width of 7"; exit 1; fi
	@grep '^FAIL column bound' $(CHECK_DIR)/mutant_proofs_wide.txt
	@if python3 scripts/mutant_proofs.py --rtl $(CHECK_RTL) --out $(CHECK_DIR)/mutant_proofs_enable --collar-reset "15'h0001" \
	  > $(CHECK_DIR)/mutant_proofs_enable.txt 2>&1; then echo "collar reset proved with the enable bit set"; exit 1; fi
	@grep '^FAIL collar reset' $(CHECK_DIR)/mutant_proofs_enable.txt
	@if python3 scripts/mutant_proofs.py --rtl $(CHECK_RTL) --out $(CHECK_DIR)/mutant_proofs_row --row-bit 3 \
	  > $(CHECK_DIR)/mutant_proofs_row.txt 2>&1; then echo "left room proved without row bit 3"; exit 1; fi
	@grep '^FAIL left room' $(CHECK_DIR)/mutant_proofs_row.txt

# LAYOUT
check-util:
	@scripts/check_layout.sh utilization $(CHECK_DEF)

check-chains:
	@scripts/check_layout.sh chains $(CHECK_DEF)

check-scan-shift:
	@scripts/check_scan_shift.sh $(CHECK_DEF)

# The stand-in top has 16 chains of known length, so the testbench itself can
# be seen to pass before the real chains exist.
check-scan-shift-bench:
	@scripts/check_sim.sh tests/scan_shift_tb.sv tests/cases/scan_stub.v $(CHECK_DIR)/scan_shift/stub.log +max_length=256

# RANDOM START
# The testbench runs on the RTL from random flop and memory contents, once
# per seed, and every run must end in BENCH PASS with no assertion failed.
# About half of the seeds start with an ingest count above 16.
RANDOM_START_RTL ?= rtl
RANDOM_START_TB ?= tb/towanda_lmc_tb.sv
RANDOM_START_DIR ?= $(CHECK_DIR)/random_start
RANDOM_START_TESTS := workload core_reset
RANDOM_START_SEEDS := 1 2 3 4 5 6 7 8

check-random-start:
	@rm -rf $(RANDOM_START_DIR)
	@mkdir -p $(RANDOM_START_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module towanda_lmc_tb -Mdir $(RANDOM_START_DIR)/obj -j 2 \
	  tb/lmc_fault_pkg.sv $(patsubst rtl/%,$(RANDOM_START_RTL)/%,$(RTL)) \
	  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	  tb/cells/lmc_cell_models.v $(RANDOM_START_TB) > $(RANDOM_START_DIR)/build.log 2>&1; \
	  test -x $(RANDOM_START_DIR)/obj/Vtowanda_lmc_tb || { echo "FAIL not run: bench build failed, see $(RANDOM_START_DIR)/build.log"; exit 1; }
	@failed=0; \
	for test in $(RANDOM_START_TESTS); do \
	  for seed in $(RANDOM_START_SEEDS); do \
	    log=$(RANDOM_START_DIR)/$$test.$$seed.log; \
	    $(RANDOM_START_DIR)/obj/Vtowanda_lmc_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +test=$$test +period_ns=1 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	      echo "PASS $$test seed $$seed"; \
	    else \
	      echo "FAIL $$test seed $$seed"; grep -m 2 'BENCH FAIL\|%Error\|Assertion failed' $$log | sed 's/^/    /'; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# ALL CHECKS
# Every check runs even when an earlier one fails, and each is timed.
check-all:
	@failed=""; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	  echo "== $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "every check passed"

# FAULTS
# Each check must reject its own bad input. A fault target passes only when
# the check fails on that input for the expected reason.
check-reset-fails:
	@rm -rf $(CHECK_DIR)/reset_fault
	@mkdir -p $(CHECK_DIR)/reset_fault
	@cp -r rtl $(CHECK_DIR)/reset_fault/rtl
	@sed -i -f tests/cases/reset_rvalid_kept.sed $(CHECK_DIR)/reset_fault/rtl/lmc_regs.v
	@if scripts/check_sim.sh tests/reset_check_tb.sv $(CHECK_DIR)/reset_fault/rtl $(CHECK_DIR)/reset_fault/sim.log > /dev/null; then \
	  echo "reset check passed an RTL with no reset on s_axi_rvalid"; exit 1; \
	fi
	@grep "^FAIL s_axi_rvalid" $(CHECK_DIR)/reset_fault/sim.log

check-bist-fails:
	@if scripts/check_sim.sh tests/bist_netlist_tb.sv $(BIST_NETLIST) $(CHECK_DIR)/bist/fault.log \
	    +stuck_scope=u_bank1 +stuck_bit=37 +stuck_value=1 > /dev/null; then \
	  echo "BIST check passed a netlist with a stuck bit in u_bank1"; exit 1; \
	fi
	@grep "^macro 8 .*FAIL" $(CHECK_DIR)/bist/fault.log
	@if scripts/check_sim.sh tests/bist_netlist_tb.sv $(BIST_NETLIST) $(CHECK_DIR)/bist/slow.log +cycle_limit=2000 > /dev/null; then \
	  echo "BIST check passed a run held to 2,000 cycles"; exit 1; \
	fi
	@grep "^FAIL BIST took" $(CHECK_DIR)/bist/slow.log

# A list that plants the faults of the two output buffer banks under each
# other's numbers stands for crossed fail flags.
bist-table-fails:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bist-table \
	    BIST_STUCK_BITS=tests/cases/bist_stuck_crossed.txt CHECK_DIR=$(CHECK_DIR)/bist_table_fault \
	    > $(CHECK_DIR)/bist_table_crossed.log 2>&1; then \
	  echo "BIST table passed with the bank faults under each other's numbers"; exit 1; \
	fi
	@grep "^macro [78] .*FAIL$$" $(CHECK_DIR)/bist_table_crossed.log

check-slvt-fails:
	@mkdir -p $(CHECK_DIR)
	@sed -f tests/cases/slvt_swap.sed $(NETLIST) > $(CHECK_DIR)/slvt_swap.v
	@if python3 scripts/check_slvt.py $(CHECK_DIR)/slvt_swap.v > $(CHECK_DIR)/slvt_swap.log; then \
	  echo "SLVT check passed a netlist with every RVT cell made SLVT"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_DIR)/slvt_swap.log

check-util-fails:
	@mkdir -p $(CHECK_DIR)
	@test -s $(CHECK_DEF) || { echo "FAIL not run: no DEF at $(CHECK_DEF)"; exit 1; }
	@sed -f tests/cases/util_far_row.sed $(CHECK_DEF) > $(CHECK_DIR)/util_far_row.def
	@if scripts/check_layout.sh utilization $(CHECK_DIR)/util_far_row.def > $(CHECK_DIR)/util_far_row.log; then \
	  echo "utilization check passed a DEF with a row moved 400 um north"; exit 1; \
	fi
	@grep "^FAIL" $(CHECK_DIR)/util_far_row.log

# The RTL drives every scan output low, as an unstitched netlist does.
check-scan-shift-fails:
	@if scripts/check_sim.sh tests/scan_shift_tb.sv rtl $(CHECK_DIR)/scan_shift/rtl.log > /dev/null; then \
	  echo "scan shift check passed the RTL, whose chains are open"; exit 1; \
	fi
	@grep -m 1 "^FAIL chain" $(CHECK_DIR)/scan_shift/rtl.log

# The ingest assertions of this copy act from the first clock edge, before
# reset has cleared the FIFO and credit counts.
check-random-start-fails:
	@rm -rf $(CHECK_DIR)/random_start_fault
	@mkdir -p $(CHECK_DIR)/random_start_fault
	@cp -r rtl $(CHECK_DIR)/random_start_fault/rtl
	@sed -i -f tests/cases/assert_before_reset.sed $(CHECK_DIR)/random_start_fault/rtl/lmc_ingest.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-random-start \
	    RANDOM_START_RTL=$(CHECK_DIR)/random_start_fault/rtl RANDOM_START_DIR=$(CHECK_DIR)/random_start_fault/runs \
	    > $(CHECK_DIR)/random_start_fault/check.log 2>&1; then \
	  echo "random start check passed an RTL whose ingest assertions ignore reset"; exit 1; \
	fi
	@grep -m 1 "Assertion failed in towanda_lmc_tb.dut.u_ingest" $(CHECK_DIR)/random_start_fault/check.log

check-faults:
	@failed=""; \
	for check in $(CHECK_FAULTS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fault targets failed:$$failed"; exit 1; fi; \
	echo "every check rejects its fault"

# HAND-OFF VIEWS
# Each Liberty view is timed on a top of its own, with the abstract, and held
# to OpenSTA on the final netlist, its corner's libraries and the SPEF. Each
# SDC view is held to its source constraints on the final database.
VIEW_CHECK_DIR ?= $(CHECK_DIR)/views
VIEW_CHECK_ENV = FINAL_DIR=$(abspath $(FINAL_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) OUT_DIR=$(abspath $(VIEW_CHECK_DIR))
STA_RUN = sta -no_init -no_splash -exit

.PHONY: check-views check-views-fails view-latency

# The router and OpenSTA can end with status 0 after an error, so a step
# passes only on its own PASS line.
check-views: tree-views
	@mkdir -p $(VIEW_CHECK_DIR)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  rm -f $(VIEW_CHECK_DIR)/flat_$$corner.txt; \
	  STEP=flat CORNER=$$corner $(VIEW_CHECK_ENV) $(STA_RUN) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/flat_$$corner.log 2>&1; \
	  STEP=model CORNER=$$corner $(VIEW_CHECK_ENV) $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/model_$$corner.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(VIEW_CHECK_DIR)/model_$$corner.log; \
	  if grep -q '^FAIL' $(VIEW_CHECK_DIR)/model_$$corner.log || ! grep -q '^PASS .* port figures' $(VIEW_CHECK_DIR)/model_$$corner.log; then \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	for mode in $(VIEW_MODES); do \
	  STEP=sdc CORNER=slow SDC=$(abspath constraints/$$mode.sdc) FIGURES=$(abspath $(VIEW_CHECK_DIR))/sdc_source_$$mode.txt \
	    $(VIEW_CHECK_ENV) $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/sdc_source_$$mode.log 2>&1; \
	  STEP=sdc CORNER=slow SDC=$(abspath $(VIEWS_DIR))/towanda_lmc_$$mode.sdc FIGURES=$(abspath $(VIEW_CHECK_DIR))/sdc_view_$$mode.txt \
	    REFERENCE=$(abspath $(VIEW_CHECK_DIR))/sdc_source_$$mode.txt \
	    $(VIEW_CHECK_ENV) $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/sdc_view_$$mode.log 2>&1; \
	  grep -h -E '^(PASS|FAIL)' $(VIEW_CHECK_DIR)/sdc_source_$$mode.log $(VIEW_CHECK_DIR)/sdc_view_$$mode.log; \
	  if grep -q '^FAIL' $(VIEW_CHECK_DIR)/sdc_source_$$mode.log $(VIEW_CHECK_DIR)/sdc_view_$$mode.log \
	      || ! grep -q '^PASS ' $(VIEW_CHECK_DIR)/sdc_view_$$mode.log; then \
	    failed="$$failed $$mode"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL views:$$failed"; exit 1; fi; \
	echo "PASS every view"

# The check must reject the slow Liberty view offered as the fast one, a
# model timed without the port exceptions of the functional SDC, an
# abstract with one pin moved, a functional SDC view with a slower clock and
# one whose port delays have lost their reference pin.
# The first needs the fast figures of the flat netlist from check-views.
check-views-fails:
	@mkdir -p $(VIEW_CHECK_DIR)/faults
	@test -s $(VIEW_CHECK_DIR)/flat_fast.txt || { echo "FAIL not run: no flat figures, run check-views first"; exit 1; }
	@if STEP=model CORNER=fast LIB=$(abspath $(VIEWS_DIR))/towanda_lmc_slow.lib $(VIEW_CHECK_ENV) \
	    $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/faults/slow_as_fast.log 2>&1 \
	    && ! grep -q '^FAIL' $(VIEW_CHECK_DIR)/faults/slow_as_fast.log; then \
	  echo "view check passed the slow Liberty view as the fast one"; exit 1; \
	fi
	@grep -m 1 -E '^FAIL [^ ]+ (setup|hold) slack' $(VIEW_CHECK_DIR)/faults/slow_as_fast.log
	@: > $(VIEW_CHECK_DIR)/faults/no_exceptions.sdc
	@STEP=model CORNER=fast EXCEPTIONS=$(abspath $(VIEW_CHECK_DIR))/faults/no_exceptions.sdc $(VIEW_CHECK_ENV) \
	  $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/faults/no_exceptions.log 2>&1; \
	  grep -m 1 -E '^FAIL (ac_valid|ac_link_up|q_credit|q_link_up|s_axi_[a-z]+) setup slack' $(VIEW_CHECK_DIR)/faults/no_exceptions.log \
	  || { echo "view check passed a model timed without the port exceptions"; exit 1; }
	@sed -f tests/cases/lef_moved_pin.sed $(VIEWS_DIR)/towanda_lmc.lef > $(VIEW_CHECK_DIR)/faults/moved_pin.lef
	@if cmp -s $(VIEW_CHECK_DIR)/faults/moved_pin.lef $(VIEWS_DIR)/towanda_lmc.lef; then \
	  echo "fault lef_moved_pin changed nothing"; exit 1; \
	fi
	@STEP=model CORNER=fast LEF=$(abspath $(VIEW_CHECK_DIR))/faults/moved_pin.lef $(VIEW_CHECK_ENV) \
	  $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/faults/moved_pin.log 2>&1; \
	  grep -m 1 '^FAIL pin ac_data\[0\]' $(VIEW_CHECK_DIR)/faults/moved_pin.log \
	  || { echo "view check passed an abstract with ac_data[0] moved"; exit 1; }
	@sed -f tests/cases/sdc_slow_clock.sed $(VIEWS_DIR)/towanda_lmc_func.sdc > $(VIEW_CHECK_DIR)/faults/slow_clock.sdc
	@STEP=sdc CORNER=slow SDC=$(abspath $(VIEW_CHECK_DIR))/faults/slow_clock.sdc FIGURES=$(abspath $(VIEW_CHECK_DIR))/faults/slow_clock.txt \
	  REFERENCE=$(abspath $(VIEW_CHECK_DIR))/sdc_source_func.txt $(VIEW_CHECK_ENV) \
	  $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/faults/slow_clock.log 2>&1; \
	  grep -m 1 '^FAIL clock clk' $(VIEW_CHECK_DIR)/faults/slow_clock.log \
	  || { echo "view check passed a functional SDC view with clk at 1.1 ns"; exit 1; }
	@sed -f tests/cases/sdc_no_reference.sed $(VIEWS_DIR)/towanda_lmc_func.sdc > $(VIEW_CHECK_DIR)/faults/no_reference.sdc
	@if cmp -s $(VIEW_CHECK_DIR)/faults/no_reference.sdc $(VIEWS_DIR)/towanda_lmc_func.sdc; then \
	  echo "fault sdc_no_reference changed nothing"; exit 1; \
	fi
	@STEP=sdc CORNER=slow SDC=$(abspath $(VIEW_CHECK_DIR))/faults/no_reference.sdc FIGURES=$(abspath $(VIEW_CHECK_DIR))/faults/no_reference.txt \
	  REFERENCE=$(abspath $(VIEW_CHECK_DIR))/sdc_source_func.txt $(VIEW_CHECK_ENV) \
	  $(PNR) scripts/check_views.tcl < /dev/null > $(VIEW_CHECK_DIR)/faults/no_reference.log 2>&1; \
	  grep -m 1 '^FAIL inputs clk setup' $(VIEW_CHECK_DIR)/faults/no_reference.log \
	  || { echo "view check passed a functional SDC view without reference pins"; exit 1; }

# INSERTION DELAY
view-latency: $(FINAL_DIR)/towanda_lmc.odb
	@mkdir -p $(VIEW_CHECK_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  rm -f $(VIEW_CHECK_DIR)/latency_$$corner.rpt; \
	  CORNER=$$corner FINAL_DIR=$(abspath $(FINAL_DIR)) OUT_DIR=$(abspath $(VIEW_CHECK_DIR)) \
	    $(PNR) scripts/clock_latency.tcl < /dev/null > $(VIEW_CHECK_DIR)/latency_$$corner.log 2>&1; \
	  test -s $(VIEW_CHECK_DIR)/latency_$$corner.rpt && sed -n 1,4p $(VIEW_CHECK_DIR)/latency_$$corner.rpt \
	    || { echo "FAIL not run: no latency report at $$corner"; exit 1; }; \
	done
