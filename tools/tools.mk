# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_SCRIPT = tools/synth.tcl
# Timer settings of the router's own, read where the Liberty views are written.
VIEW_TIMING_HOOK = tools/view_timing.tcl
EQUIV_SCRIPT = tools/equiv.sh

# VERSIONS
TOOL_VERSIONS = gatesyn:0.19.0 laypnr:0.25.0 poppy:2026-12-14 eqcheck:0.14.0

.PHONY: tools-check
tools-check:
	@for pair in $(TOOL_VERSIONS); do \
	  tool=$${pair%%:*}; version=$${pair#*:}; \
	  case $$tool in laypnr) flag=-version ;; *) flag=--version ;; esac; \
	  found=$$($$tool $$flag 2>&1 | head -1); \
	  case "$$found" in *"$$version"*) ;; *) echo "$$tool: want $$version, found '$$found'"; exit 1 ;; esac; \
	done
