include = ["signoff/towanda_lmc.limits.toml", "signoff/towanda_lmc_bumps.toml", "signoff/towanda_lmc_common.toml"]
name = "towanda_lmc_1_2"
design = "build/release_1_2/src/design.json"

[files]
synth = "build/release_1_2/synth/towanda_lmc.v"
def = "build/release_1_2/final/towanda_lmc.def"
gds = "build/release_1_2/final/towanda_lmc.gds"

# FROZEN
# Release 1.2 is a metal-only change on release 1.1's final database.
[frozen]
start = "build/final/towanda_lmc.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
