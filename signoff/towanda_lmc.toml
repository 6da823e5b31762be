include = ["signoff/towanda_lmc.limits.toml", "signoff/towanda_lmc_bumps.toml", "signoff/towanda_lmc_common.toml"]
design = "design.json"

[files]
synth = "build/synth/towanda_lmc.v"
def = "build/final/towanda_lmc.def"
gds = "build/final/towanda_lmc.gds"

# Release 1.3 lowers the workload's power by gating idle clocks.
[[goal]]
figure = "power_mw"
max = 92.0
