include = ["signoff/towanda_lmc.limits.toml", "signoff/towanda_lmc_bumps.toml", "signoff/towanda_lmc_common.toml"]
name = "towanda_lmc_1_2"
design = "build/release_1_2/design.json"

[files]
synth = "build/release_1_2/synth/towanda_lmc.v"
def = "build/release_1_2/final/towanda_lmc.def"
gds = "build/release_1_2/final/towanda_lmc.gds"

# FROZEN
# Release 1.2 is a metal-only change on release 1.1's final database,
# read as its DEF, since the sign-off tools cannot read the router's .odb.
[frozen]
start = "build/final/towanda_lmc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "r12_id_word_n", "r12_rdata0_clear", "r12_rdata1_other_n", "r12_rdata1_other",
  "r12_errors_low", "r12_status_word", "r12_error_read_n", "r12_rdata4_other_n", "r12_rdata4_value",
  "u_regs._0375_", "net3947", "u_regs._0389_", "u_regs._0413_", "u_regs._0037_", "u_regs._0038_",
  "u_regs._0411_", "u_regs._0185_", "u_regs._0530_", "spare_c08_lo", "spare_c08_hi",
  "u_tap._155_", "u_tap._129_", "u_tap._085_", "u_tap._086_", "u_tap._087_",
]
reason = """Only the nets whose pins the change moves are routed again, each with every other wire held. New nets of the change: r12_id_word_n and r12_rdata0_clear (ID bit 0 cleared), r12_rdata1_other_n and r12_rdata1_other (ID bit 1 set), r12_errors_low, r12_status_word, r12_error_read_n, r12_rdata4_other_n and r12_rdata4_value (STATUS bit 4, ERROR). Nets that gain or lose pins: u_regs._0375_ (the ID word's decode, into two spares), net3947 and u_regs._0389_ (the known-address term and its complement, into spares, _0389_ leaving the ID bit 0 gate), u_regs._0413_ (off the ID bit 1 gate, into a spare), u_regs._0037_, u_regs._0038_ and u_regs._0185_ (the ERRORS flops' outputs, into spares), u_regs._0411_ (the STATUS word's decode, into a spare), u_regs._0530_ (off the read data bit 4 gate, into a spare), spare_c08_lo and spare_c08_hi (the tie nets lose the pins of the nine spares used), u_tap._155_, u_tap._129_, u_tap._085_, u_tap._086_ and u_tap._087_ (the IDCODE bit 28 and 29 gates exchanged)."""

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

# the plan's count of changed nets
[[goal]]
figure = "nets_rerouted"
max = 25
