# Towanda-LMC

Towanda-LMC is the AV1 coefficient level-map encoder of an 8K encoder SoC.
It takes quantized transform levels from the quantizer over a credit-based
128-bit link, forms every context that AV1 coefficient coding needs, and
sends the symbols with their contexts to the arithmetic coder, sixteen
16-bit entries a beat. It is one flat ASAP7 block with nine SRAM macros at
a 1.0 GHz core clock, with full scan, March C- BIST and an IEEE 1149.1 TAP.

![Floorplan of the released database](runs/floorplan.png)

The picture is the final database of `release_1_1`, 501.2 x 103.7 um, with
each unit's cells in one colour: ingest green, level plane yellow (with its
six macros), reverse pass cyan, forward pass magenta, packer red, output
buffer and line buffer dark green (with their three macros), registers,
TAP, BIST and resets purple, and the clock trunk blue along the north
edge. `runs/layout.png` shows the routing, and `runs/spares.png` the 51
spare clusters (green) over the registers (yellow).

The specification is in `doc/plan.rst` (function, units, pipelines,
clocking, test, floorplan), `doc/interface.rst` (ports, formats, registers,
TAP) and `doc/design_review.rst` (faults found in the plan and the runs that
cover them). `doc/integration.rst` is the note for chip integration and
`doc/test_protocol.rst` the test protocol.

## Status

The RTL is frozen (see the plan's "RTL freeze"), with the post-freeze
fixes of `synth_02` (reads past array ends, x sources). **Release 1.1 is
commit `981dfd9` (tag `v1.1`).** It adds 51 clusters of spare cells (765
cells) for metal-only fixes to release 1.0.1, with no RTL change. Its run
`release_1_1` built the whole block from a clean checkout of that commit
and ran the sign-off command in all four modes and then our own checks:
**SIGNOFF PASS, 28 checks passed, and every own check passed. The block is
signed off.** `signoff/pending` is empty. The releases so far, by commit
(a tag may not travel with every copy of the repository):

| release | commit | tag | run | verdict |
|---|---|---|---|---|
| 1.1 | `981dfd9` | `v1.1` | `release_1_1` (`runs/release_1_1.rst`) | SIGNOFF PASS, every own check passes |
| 1.0.1 | `6cf23e1` | `v1.0.1` | `release_1_0_1` (`runs/release_1_0_1.rst`) | SIGNOFF PASS, every own check passes |
| 1.0 | `47ca17f` | `v1.0` | `release_1_0` (`runs/release_1_0.rst`) | SIGNOFF FAIL on clock-pin slew at TT, closed since by the ECO stage |

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS/TT/FF, 5% OCV | >= 0 ps | +107.8 ps (func and mbist, SS) | release_1_1, 981dfd9 |
| hold, every mode | >= 0 ps | +13.4 ps (FF); scan modes +35.8 ps SS, +13.4 ps FF | release_1_1, 981dfd9 |
| clock-pin slew at TT | <= 60 ps | 53.92 ps, no pin over | release_1_1, 981dfd9 |
| port registers against the mean clock arrival | 50 ps (`clk`), 100 ps (`s_axi_aclk`) | 5.4 ps, 9.3 ps (SS) | release_1_1, 981dfd9 |
| slew, capacitance, a buffer at every port | Liberty and SDC | 25 of 25 items, no unbuffered port | release_1_1, 981dfd9 |
| port budgets: quantizer, coder, AXI4-Lite, TAP | 450 ps, 400 ps, 1.0 ns, 8.0 ns | met with +121.1 ps or more of setup and +14.8 ps or more of hold at the ports (flow extraction, the finish stage's interface table) | release_1_1, 981dfd9 |
| static IR drop at the workload's power | <= 2.4% | VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV) | release_1_1, 981dfd9 |
| power, workload, TT | estimate | 115.6 mW | release_1_1, 981dfd9 |
| die area | <= 51,962 um2 | 51,962 um2 (501.174 x 103.680 um) | release_1_1, 981dfd9 |
| utilization against the freeze | 50% | 51.5% (standard cells 26.9% of the core) | release_1_1 (own check) |
| SLVT share | <= 35% | 2.9% of the final netlist | release_1_1 (own check) |
| scan chain lengths | within 1% | 1,041 to 1,042 flops, 3 lockup latches | release_1_1 (own check) |
| scan shift through every chain | every chain | all 16 shift | release_1_1 (own check) |
| BIST on the final netlist | all nine macros | all pass; each planted fault sets only its own flag | release_1_1 (own check) |
| no control output unknown after reset | four-state | passes, RTL and synthesized netlist | release_1_1 (own check) |
| hand-off views against the final database | 5 ps | Liberty within 0.86 ps (SS), 0.47 (FF), 0.49 (TT); SDC views equal their sources | release_1_1 (own check) |
| sustained dense-level rate | >= 3.2 positions a cycle | 3.723 | release_1_1 (bench), 981dfd9 |
| read-to-buffer latency | <= 8 cycles | 8 | release_1_1 (bench), 981dfd9 |
| cells | <= 100,000 | 76,513 (synthesis) | release_1_1, 981dfd9 |
| spare cells for metal-only fixes | about 1% of the cells, every register within 31.6 um of a cluster | 765 in 51 clusters, farthest register 31.2 um | release_1_1 (floorplan check on the final DEF) |
| coverage | 90% lines and branches | 98.17% / 96.00% | release_1_1, 981dfd9 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | release_1_1, 981dfd9 |

`release_1_1` is `make signoff` from a clean checkout of commit `981dfd9`
with an empty build folder, 160 minutes on this machine; its record is
`runs/release_1_1.rst`, with a before-and-after table against release 1.0.1
and the checksums of the hand-off views. `bench` figures are the sign-off
command's bench check in that run. The figures on SRAM paths, the power and
the drop rest on the SRAMs' typical-only views and stated powers, so they
are estimates.

### Closed since the first full sign-off

- Hold in the scan modes: from the clock tree on, every stage repairs
  across all four modes at both corners (`runs/cts_03.rst`); scan-mode hold
  went from -55 ps to +13.7 ps.
- Port buffers: every switching port has a buffer, and the port budgets
  hold with them (`runs/place_06.rst`).
- The idle repair buffer: structure passes (7 of 7).
- Global-route overflow: the flow stops on any overflow; closing the strips
  under the macros, turning output bank 1 to face its readers and holding
  open pin faces to half density removed the cause (`runs/route_04.rst`).
- RTL reads past array ends and x sources: synthesis is free of them and
  equivalence runs with x in the RTL as a real value (`runs/synth_02.rst`).
- Assertions wait for a completed reset, and the random-start check passes.
- Lockup latches: taps within one half show no more shift skew than one
  tap's tree, so latches stay at the halves (`runs/scan_skew_01.rst`).
- Two of the six surviving mutants are caught by the new `thirds` run
  (`runs/mutants_02.rst`).
- Clock-pin slew at TT: the ECO stage upsizes the leaf buffers concerned,
  63.2 ps to 52.96 ps (`runs/eco_01.rst`, `runs/signoff_02.rst`).
- Hand-off views: the Liberty views time gates as sign-off does
  (`runs/views_02.rst`), and the SDC views take their port references with
  the wires loaded, where they were 13 ps optimistic on `clk` inputs
  (`runs/views_03.rst`).
- The entries are now also read back by a decoder-side check of our own,
  which rebuilds every level and context of the nine cases
  (`runs/decode_01.rst`).
- Release 1.0.1 (`runs/release_1_0_1.rst`): a clean-checkout run that
  passes, with the decoder-side check in it; the flow no longer writes
  insertion-delay and skew reports that mix two corners.
- Spare cells (release 1.1): 51 clusters on a grid that the plan derives
  from the reach of a metal-only fix, placed after global placement and
  counted and measured by the floorplan check; `make views` lists them
  (`build/views/towanda_lmc_spares.txt`), and the integration note says
  how to use them.

### Open

- Three mutants survive (output-buffer address bit 0, the packer's
  `rows_stored` reset value, the forward pass's `dc_context` case); the
  reasons why no port-level run reaches them are in `runs/mutants_02.rst`.
  No run makes the forward pass finish a third after the reverse pass.
- The small-block rate is 0.525 positions a cycle on 4x4 blocks, and the
  latency sits at its bound of 8.
- One SPEF serves every corner. No pattern generation was run.
- The decoder-side check takes its scans and base-context offsets from the
  plan, not from the AV1 tables, and expects no `transform_type` symbol,
  which the plan leaves to the coder (`runs/decode_01.rst`).
- No metal-only fix has been tried on the spares, so their reach rests on
  Liberty slopes and the kit's wire RC. The grid covers the middle of the
  strip twice over in part (21 of 51 clusters could each be lost,
  `make spare-loss`), and a spare flop used in a fix is not scanned.
- The router's timer counts inputs of one gate that carry one signal as
  switching together, and sign-off does not. A top timed that way finds
  some port paths up to 10.35 ps slower at SS than the Liberty views give
  (`runs/views_02.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file (top `towanda_lmc`) |
| `model/` | the reference model and the generator of the bench cases |
| `tb/` | the top-level testbench, SRAM models and kit-cell models |
| `tests/` | our own check benches and their inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode, sharing one file by clock and interface |
| `flow/` | floorplan, scan, power grid, placement with the spare cells, clock tree, routing, ECO, GDS and view scripts |
| `scripts/` | our own checks of the targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names our synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, a record of each run that decided something, and the pictures |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed
off. Synthesis, layout, simulation and equivalence run through the tools
listed with their versions in `tools/README.rst`, and `make tools-check`
compares the installed versions. OpenROAD, OpenSTA, KLayout, Verilator and
Icarus Verilog are used as installed on the machine.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make bench` | every run of the top-level testbench in Verilator |
| `make synth` | synthesis at the slow corner into `build/synth` |
| `make place` | floorplan, scan swap, pins, power grid, placement and chain stitching |
| `make final gds` | clock tree, routing, ECO, final database and GDS |
| `make views` | the hand-off views: GDS, LEF abstract, Liberty at SS, FF and TT, final netlist, SPEF, SDC for each mode, the chain order and the spare inventory |
| `make views-checksums` | a SHA-256 of every hand-off view |
| `make spare-plan` | the reach of a metal-only fix and the spare grid it gives, as the plan quotes them |
| `make spare-loss` | for each spare cluster, how many registers would be beyond reach without it |
| `make signoff` | the whole build, the sign-off run and our own checks on the final database |
| `make check-all` | our own checks alone |
| `make check-faults` | each own check against its planted fault |
| `make decode-check` | the decoder-side reading of every case's entries |

`make ci` runs the sign-off command's lock, design, bench and coverage
checks and the mutants, the decoder-side check with its planted faults,
synthesis, the flow through placement, the
equivalence of the synthesized netlist with the RTL and of the placed
netlist with the synthesized one, the early sign-off on the placed DEF, and
the floorplan check (with the spare counts and reach) and its planted
faults. A clean-clone run of
`.ci/run` on commit `4274836` passed in 26 minutes. `build/` should be a link
to a folder outside the checkout, and everything in it is rebuilt by make.
