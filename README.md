# Towanda-LMC

Towanda-LMC is the AV1 coefficient level-map encoder of an 8K encoder SoC.
It takes quantized transform levels from the quantizer over a credit-based
128-bit link, forms every context that AV1 coefficient coding needs, and
sends the symbols with their contexts to the arithmetic coder, sixteen
16-bit entries a beat. It is one flat ASAP7 block with nine SRAM macros at
a 1.0 GHz core clock, with full scan, March C- BIST and an IEEE 1149.1 TAP.

![Placement of the block](runs/layout.png)

The specification is in `doc/plan.rst` (function, units, pipelines,
clocking, test, floorplan), `doc/interface.rst` (ports, formats, registers,
TAP) and `doc/design_review.rst` (faults found in the plan and the runs that
cover them).

## Status

The RTL is frozen (see the plan's "RTL freeze"): six reverse lanes, 76,481
cells at synthesis, on a 501.2 x 103.7 um die. The whole flow runs from RTL
to GDS and hand-off views with `make`, and the first full sign-off run
(`signoff_01`) has been made on that database in all four modes.
Figures below name the run that made them: `bench` is the sign-off
command's bench check on the RTL, `signoff_01` the full sign-off run,
`place_05` the placement that CI rebuilds, and `synth_01` the trial
synthesis. Our own checks ran after `signoff_01` on its database.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS 0.63 V 100 C, 5% OCV | >= 0 ps | +171 ps func and mbist, shift and capture met | signoff_01 |
| hold, SS and FF | >= 0 ps | +13 ps func and mbist (FF); -55 ps on 2 scan_in paths in the scan modes | signoff_01 |
| port registers against the mean clock arrival | 30 ps | met (clocks check) | signoff_01 |
| slew, capacitance, fanout | Liberty and SDC | met; 38 ports have no buffer | signoff_01 |
| SLVT share | <= 35% | 2.7% of the final netlist | signoff_01 (own check) |
| utilization at RTL freeze | 50% | 50.6% | place_05 |
| static IR drop at the workload's power | <= 2.4% | passes | signoff_01 |
| scan chain lengths | within 1% | 1,041 to 1,042 flops (0.1%) | place_05 |
| sustained dense-level rate | >= 3.2 positions a cycle | 3.723 | bench |
| read-to-buffer latency | <= 8 cycles | 8 | bench |
| BIST on all nine macros, final netlist | within 20,000 cycles | all nine pass, done within 2,940 cycles | signoff_01 (own check) |
| cells | <= 100,000 | 76,481 (synthesis) | synth_01 |
| mutants caught | 85% / 70% | 27 of 30, 17 of 20 | CI mutant run |
| coverage | 90% lines and branches | 98.4% / 95.7% | signoff_01 |

The block is not signed off. The misses of `signoff_01` stand in
`signoff/pending` with their figures: hold from `scan_in` to the first flop
of two chains in the scan modes (the flow repairs hold under the functional
constraints only), and 38 ports that reach logic without a port buffer.
The first run also found a repair buffer left idle by the second stitching
pass, which the flow now removes. Setup, functional hold, the clock checks,
equivalence, crossings, gate-level simulation, power, drop, LVS, placement
and the grid pass. Timing on macro paths and the power and drop figures rest
on the SRAMs' typical-only views and stated powers, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file (top `towanda_lmc`) |
| `model/` | the reference model and the generator of the bench cases |
| `tb/` | the top-level testbench, SRAM models and kit-cell models |
| `tests/` | our own check benches and their inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode, sharing one file by clock and interface |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, GDS and view scripts |
| `scripts/` | our own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed
off. Synthesis, layout, simulation and equivalence run through the tools
listed with their versions in `tools/README.rst`, and `make tools-check`
compares the installed versions. OpenROAD, KLayout, Verilator and Icarus
Verilog are used as installed on the machine.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make place` | floorplan, scan swap, pins, power grid, placement and chain stitching |
| `make final gds views` | clock tree, routing, ECO, final database, GDS and hand-off views |
| `make signoff` | the whole sign-off run and our own checks on the final database |
| `make check-all` | our own checks alone |

`make ci` runs the sign-off command's lock, design, bench and coverage
checks and the mutants, synthesis, the flow through placement, the
equivalence of the synthesized netlist with the RTL and of the placed
netlist with the synthesized one, the early sign-off on the placed DEF, and
the floorplan check with its planted faults. A clean-clone run took 24
minutes with a full sign-off running beside it on the same machine. `build/` should be a link to a
folder outside the checkout, and everything in it is rebuilt by make.
