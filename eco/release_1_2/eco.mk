# RELEASE 1.2
# A metal-only change on release 1.1's final database. The frozen RTL and
# bench stay as they are; the change is made to a copy under $(R12_DIR)/src.
R12_DIR := build/release_1_2
R12_SRC := $(R12_DIR)/src
R12_PATCHES := $(wildcard eco/release_1_2/*.patch)
R12_SOURCES := $(RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*.v tb/cells/*.v) design.json

# PATCHED COPY
# The copy's design file names the copy's RTL and bench, so that sign-off
# reads them in place of the frozen ones.
$(R12_SRC)/design.json: $(R12_PATCHES) $(R12_SOURCES)
	@rm -rf $(R12_SRC)
	@mkdir -p $(R12_SRC)
	@cp -r rtl tb design.json $(R12_SRC)/
	@for patch in $(sort $(R12_PATCHES)); do \
	  patch -s -p1 -d $(R12_SRC) < $$patch || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@sed -i -e 's|"rtl/|"$(R12_SRC)/rtl/|' -e 's|"tb/|"$(R12_SRC)/tb/|' $@
	@echo "patched copy in $(R12_SRC)"

.PHONY: metal-eco-source
metal-eco-source: $(R12_SRC)/design.json
