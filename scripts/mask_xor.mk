# A metal-only change is compared with the GDS it was made on, both named
# on the command line (make mask-xor BASE_GDS=... ECO_GDS=...).
BASE_GDS ?= build/final/towanda_lmc.gds
ECO_GDS ?=
MASK_XOR_TABLE ?= build/mask_xor/mask_xor.txt
MASK_XOR_DIR := build/mask_xor
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
MASK_XOR = timeout 1800 $(KLAYOUT_PYTHON) scripts/mask_xor.py --threads 4

.PHONY: mask-xor mask-xor-fails

# MASK XOR
mask-xor:
	@test -n "$(ECO_GDS)" || { echo "FAIL not run: no ECO_GDS given"; exit 1; }
	@mkdir -p $(dir $(MASK_XOR_TABLE))
	@$(MASK_XOR) --table $(MASK_XOR_TABLE) $(BASE_GDS) $(ECO_GDS) \
	  || { test $$? -ne 124 || echo "FAIL not run: mask XOR stopped after 30 min"; exit 1; }

# FAULTS
# One copy of the base GDS has an Active box added and must fail on 11/0
# alone. The other has an M5 box added and must pass with M5 as its only
# changed mask. A missing file must stop the comparison.
mask-xor-fails:
	@rm -rf $(MASK_XOR_DIR)/faults
	@mkdir -p $(MASK_XOR_DIR)/faults
	@test -s $(BASE_GDS) || { echo "FAIL not run: no GDS at $(BASE_GDS)"; exit 1; }
	@$(KLAYOUT_PYTHON) tests/cases/plant_shape.py $(BASE_GDS) $(MASK_XOR_DIR)/faults/active.gds 11/0 100,30,100.5,30.5
	@if $(MASK_XOR) $(BASE_GDS) $(MASK_XOR_DIR)/faults/active.gds > $(MASK_XOR_DIR)/faults/active.txt; then \
	  echo "mask XOR passed a copy with an Active box added"; exit 1; \
	fi
	@grep "^FAIL base layer 11/0 " $(MASK_XOR_DIR)/faults/active.txt
	@grep -q -x "changed base masks: 11/0 (Active drawing)" $(MASK_XOR_DIR)/faults/active.txt \
	  || { echo "mask XOR blamed other base layers than 11/0"; exit 1; }
	@$(KLAYOUT_PYTHON) tests/cases/plant_shape.py $(BASE_GDS) $(MASK_XOR_DIR)/faults/metal.gds 50/0 100,30,102,30.1
	@$(MASK_XOR) $(BASE_GDS) $(MASK_XOR_DIR)/faults/metal.gds > $(MASK_XOR_DIR)/faults/metal.txt \
	  || { grep "^FAIL" $(MASK_XOR_DIR)/faults/metal.txt; echo "mask XOR failed a copy with only an M5 box added"; exit 1; }
	@grep -x "changed metal/via masks: 50/0 (M5 drawing)" $(MASK_XOR_DIR)/faults/metal.txt \
	  || { echo "mask XOR did not list M5 alone"; exit 1; }
	@if $(MASK_XOR) $(BASE_GDS) $(MASK_XOR_DIR)/faults/missing.gds > $(MASK_XOR_DIR)/faults/missing.txt; then \
	  echo "mask XOR passed with a missing file"; exit 1; \
	fi
	@grep "^FAIL not run: no ECO GDS" $(MASK_XOR_DIR)/faults/missing.txt
