ROOT  := ../../..
BUILD ?= $(ROOT)/build/unit_ingest

SOURCES := $(ROOT)/tb/lmc_fault_pkg.sv \
           $(ROOT)/tb/cells/lmc_cell_models.v \
           $(ROOT)/tb/models/fakeram_256x128.v \
           $(ROOT)/rtl/lmc_clock_gate.v \
           $(ROOT)/rtl/lmc_sram_256x128.v \
           $(ROOT)/rtl/lmc_ingest.v \
           $(ROOT)/rtl/lmc_level_plane.v \
           tb_lmc_ingest.sv

VERILATE := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_lmc_ingest

STAGED := $(BUILD)/staged/Vtb_lmc_ingest
DIRECT := $(BUILD)/direct/Vtb_lmc_ingest

.PHONY: all lint verilator icarus fail-checks clean

all: lint verilator fail-checks

lint:
	verilator --lint-only -Wall lint.vlt $(ROOT)/tb/cells/lmc_cell_models.v $(ROOT)/rtl/lmc_clock_gate.v \
	  $(ROOT)/rtl/lmc_ingest.v --top-module lmc_ingest
	verilator --lint-only -Wall lint.vlt $(ROOT)/tb/lmc_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x128.v \
	  $(ROOT)/rtl/lmc_sram_256x128.v $(ROOT)/rtl/lmc_level_plane.v --top-module lmc_level_plane -GINPUT_STAGE=1
	verilator --lint-only -Wall lint.vlt $(ROOT)/tb/lmc_fault_pkg.sv $(ROOT)/tb/models/fakeram_256x128.v \
	  $(ROOT)/rtl/lmc_sram_256x128.v $(ROOT)/rtl/lmc_level_plane.v --top-module lmc_level_plane -GINPUT_STAGE=0

$(STAGED): $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATE) -GINPUT_STAGE=1 -Mdir $(BUILD)/staged $(SOURCES)

$(DIRECT): $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATE) -GINPUT_STAGE=0 -Mdir $(BUILD)/direct $(SOURCES)

verilator: $(STAGED) $(DIRECT)
	$(STAGED)
	$(DIRECT)

# Each run must fail: a corrupted expected word, and a read of a third that is not ready.
fail-checks: $(STAGED)
	! $(STAGED) +inject_word
	! $(STAGED) +inject_read

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_lmc_ingest -o $(BUILD)/tb_lmc_ingest.vvp $(SOURCES)
	vvp $(BUILD)/tb_lmc_ingest.vvp

clean:
	rm -rf $(BUILD)
