# Towanda-LMC

Towanda-LMC is the AV1 coefficient level-map encoder of an 8K encoder SoC.
It takes quantized transform levels from the quantizer over a credit-based
128-bit link, forms every context that AV1 coefficient coding needs, and
sends the symbols with their contexts to the arithmetic coder, sixteen
16-bit entries a beat. It is one flat ASAP7 block with nine SRAM macros at
a 1.0 GHz core clock, with full scan, March C- BIST and an IEEE 1149.1 TAP.

![Floorplan of release 1.3's database](runs/floorplan.png)

The picture is the final database of run `release_1_3c` (release 1.3,
not signed off), 501.2 x 103.7 um, drawn by `flow/picture.tcl` (`make
layout-picture`), with each unit's cells in one colour: ingest green,
level plane yellow (with its six macros), reverse pass cyan, forward pass
magenta, packer red, output buffer and line buffer dark green (with their
three macros), registers, TAP, BIST and resets purple, and the clock trunk
blue along the north edge. `runs/layout.png` shows the routing, and
`runs/spares.png` the 51 spare clusters (green) over the registers
(yellow). Release 1.2's database is release 1.1's; its pictures are the files of
the same names at `df25798`.

The specification is in `doc/plan.rst` (function, units, pipelines,
clocking, test, floorplan), `doc/interface.rst` (ports, formats, registers,
TAP) and `doc/design_review.rst` (faults found in the plan and the runs that
cover them). `doc/integration.rst` is the note for chip integration and
`doc/test_protocol.rst` the test protocol.

## Status

**Head is release 1.3, built and checked, and not signed off.** Its
sign-off run ends SIGNOFF OPEN: every check passes but the mutant bar of
the 'all' draw, which is open on the pending list under a reason that
starts with 'tool:' (see below). Release 1.3 is the power-recovery revision of
the architecture plan's section "Release 1.3: power recovery": each SRAM
macro is clocked only in the cycles that access it and the register banks
that load in under 5% of the workload's cycles sit behind clock gates. It
also mends six faults of release 1.2's function and one of its
constraints, each with the run that shows it in `runs/defects_1_3.rst`:
the base contexts of `TX_64X32` and `TX_32X64`, stale header records with
short areas and a slow coder, a BIST request with traffic in flight, the
register port and the core link handshakes while their resets are
asserted, `ERRORS.HEADER` for a plane block size above 21, and `scan_en`,
now timed in scan capture. It reads version 3 (`ID` 0x544C_4D03, IDCODE
0x37A4_C001) and keeps the registers, ports, outline, pins, power grid and
spare grid of release 1.2.

`make signoff` from a clean checkout of `8702117` with an empty build
folder (run `release_1_3c`, `runs/release_1_3c.rst`) gave
SIGNOFF OPEN: 27 checks passed, among them the goals, and `mutants` is
open. The power at TT on the workload is 90.655 mW against a goal of at
most 92.0; the clock network takes 13.24 mW of it. The clock-tree stage
aims the tree's leaves at 50 ps of slew at the slow corner instead of the
libraries' 37.5 ps, which cut the tree from 1,519 to 1,104 buffers
(`runs/power_05.rst`); the run before it, `release_1_3b` at `898ab02`
(`runs/release_1_3b.rst`), missed the goal with 92.167 mW.
Setup, hold, clock-pin slew, the rate and the latency, coverage, DRC, LVS,
the drop and the rest passed. Every own check passed, and eqcheck finds the
final netlist equivalent to the synthesized one.
`make signoff` ended with status 0, because the command exits 0 on SIGNOFF
OPEN; only its verdict line says whether the block is signed off.

The mutant item: the command catches 24 of 30 mutants of the 'all' draw
(bar 85%) and 19 of 20 of the control draw. Its prover cannot model the
RTL's memories (`$mem_v2`), so it tries no survivor for equivalence. Our
own `make mutant-proofs` proves survivors 17, 24 and 26 change no output,
after which 24 of 27 (88.9%) are caught; survivors 6, 13 and 28 are
argued equivalent in `runs/mutants_05.rst`, not proved. With SIGNOFF OPEN
release 1.3 is not signed off and not tagged, and the test protocol's
row for it stays open.

**The last signed-off release is 1.2, commit `df25798` (tag `v1.2`).** It
reads version 2 and adds `STATUS.ERROR` as a metal-only change on release
1.1's final database. Its run `release_1_2` gave SIGNOFF PASS, with the
frozen check, every own check and a mask XOR that lists metal and via
masks only. Its ECO scripts and patches (`eco/release_1_2`) and its
sign-off configuration (`signoff/towanda_lmc_1_2.toml`) stay in the tree
for the record; no make target or CI step of head uses them, and they run
with `make signoff` at `df25798`, whose Makefile includes them. Each
release is rebuilt from its own commit (a tag may not travel with every
copy of the repository):

| release | commit | tag | rebuilt by | run | verdict |
|---|---|---|---|---|---|
| 1.3 | head (built as `8702117`) | | `make signoff` | `release_1_3c` (`runs/release_1_3c.rst`) | SIGNOFF OPEN (mutant bar open under a tool: row; every other check passes), not signed off |
| 1.2 | `df25798` | `v1.2` | `make signoff` at that commit: release 1.1's database, the ECO of `eco/release_1_2` on it, the sign-off run on `signoff/towanda_lmc_1_2.toml`, the own checks and the mask XOR | `release_1_2` (`runs/release_1_2.rst`) | SIGNOFF PASS, every own check passes, metal and via masks only |
| 1.1 | `981dfd9` | `v1.1` | `make signoff` at that commit (or `make signoff-base` at `df25798`, bit for bit the same database) | `release_1_1` (`runs/release_1_1.rst`) | SIGNOFF PASS, every own check passes |
| 1.0.1 | `6cf23e1` | `v1.0.1` | `make signoff` at that commit | `release_1_0_1` (`runs/release_1_0_1.rst`) | SIGNOFF PASS, every own check passes |
| 1.0 | `47ca17f` | `v1.0` | `make signoff` at that commit | `release_1_0` (`runs/release_1_0.rst`) | SIGNOFF FAIL on clock-pin slew at TT, closed since by the ECO stage |

An earlier clean run of release 1.3 (`release_1_3` at `fb42141`,
`runs/release_1_3.rst`), before the repairs, failed on clock-pin slew and
the mutant bar and met the power goal with 84.21 mW; this layout has no
clock pin over the slew limit.

### Release 1.3 (run `release_1_3c`, not signed off)

| figure | limit or goal | measured | run, commit |
|---|---|---|---|
| power, workload, TT | <= 92.0 mW | 90.655 mW; clock network 13.24, sequential 11.96, combinational 8.25, macros 57.21 | release_1_3c, `8702117` |
| setup, every mode and corner, with the gating checks | >= 0 ps | +51.0 ps (func and mbist, SS); scan modes +1819.1 ps (SS), `scan_en` timed in scan capture | release_1_3c, `8702117` |
| hold, every mode and corner | >= 0 ps | +11.5 ps (FF) | release_1_3c, `8702117` |
| clock-pin slew at TT | <= 60 ps | 26.28 ps, no pin over | release_1_3c, `8702117` |
| port registers against their mean clock arrival, SS | 50 ps (`clk`), 100 ps (`s_axi_aclk`), 1,000 ps (`tap_tck`) | 12.2 ps, 20.6 ps, 47.2 ps (sign-off's port skew) | release_1_3c, `8702117` |
| static IR drop at the workload's power | <= 2.4% | 0.65% (4.55 mV), the worse rail | release_1_3c, `8702117` |
| die, utilization | 51,962 um2, 50% | 51,962 um2 (501.174 x 103.680 um), 50.82% (sign-off's figure) | release_1_3c, `8702117` |
| sustained dense-level rate, latency | >= 3.2 positions a cycle, <= 8 cycles | 3.723, 8 | release_1_3c (bench), `8702117` |
| cells | <= 100,000 | 62,697 (synthesis), 76,460 placed | release_1_3c, `8702117` |
| coverage | 90% lines and branches | 98.84% / 96.98% | release_1_3c, `8702117` |
| mutants caught | 85% of the 'all' draw, control bar | 24 of 30 (open, tool: row; 24 of 27 without the three proved equivalent), 19 of 20 | release_1_3c, `8702117` |
| pins against release 1.2's LEF | equal | all 542 pin sections equal | release_1_3c (`make lef-pins`) |
| gated flops and macros | macros and planned banks behind gates | 9 of 9 macros, 8,320 of 8,320 bank registers, 8,739 of 16,802 flops and latches behind 971 gates | release_1_3c (`make check-gating`) |

The full record, with the figures against release 1.2 and the earlier
runs of release 1.3, is `runs/release_1_3c.rst`. The figures on SRAM paths, the power and the drop
rest on the SRAMs' typical-only views and stated powers, so they are
estimates.

### Release 1.2 (signed off)

Release 1.2's signed-off figures, each with the run and commit that made
it:

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS/TT/FF, 5% OCV | >= 0 ps | +107.8 ps (func and mbist, SS) | release_1_2, df25798 |
| hold, every mode | >= 0 ps | +13.4 ps (FF); scan modes +35.8 ps SS, +13.4 ps FF | release_1_2, df25798 |
| clock-pin slew at TT | <= 60 ps | 53.92 ps, no pin over | release_1_2, df25798 |
| port registers against the mean clock arrival | 50 ps (`clk`), 100 ps (`s_axi_aclk`) | 4.9 ps, 9.3 ps (SS) | release_1_2, df25798 |
| slew, capacitance, a buffer at every port | Liberty and SDC | 25 of 25 items, no unbuffered port | release_1_2, df25798 |
| port budgets: quantizer, coder, AXI4-Lite, TAP | 450 ps, 400 ps, 1.0 ns, 8.0 ns | met with +120.5 ps or more of setup and +14.8 ps or more of hold at the ports (flow extraction, the finish stage's interface table) | release_1_2, df25798 |
| static IR drop at the workload's power | <= 2.4% | VDD 0.76% (5.32 mV), VSS 0.89% (6.25 mV) | release_1_2, df25798 |
| power, workload, TT | estimate | 115.6 mW | release_1_2, df25798 |
| die area | <= 51,962 um2 | 51,962 um2 (501.174 x 103.680 um) | release_1_2, df25798 |
| metal-only change against release 1.1 | no cell added, removed, moved or resized; at most 25 nets rerouted; base layers, pins, outline, ports and clock tree unchanged | 0, 0, 0, 0 cells; 25 nets; every frozen item unchanged; masks M2 to M7 and V1 to V6 alone differ | release_1_2 (frozen check, mask XOR) |
| utilization against the freeze | 50% | 51.5% (standard cells 26.9% of the core) | release_1_2 (own check) |
| SLVT share | <= 35% | 2.9% of the final netlist | release_1_2 (own check) |
| scan chain lengths | within 1% | 1,041 to 1,042 flops, 3 lockup latches | release_1_2 (own check) |
| scan shift through every chain | every chain | all 16 shift | release_1_2 (own check) |
| BIST on the final netlist | all nine macros | all pass; each planted fault sets only its own flag | release_1_2 (own check) |
| no control output unknown after reset | four-state | passes, RTL and synthesized netlist | release_1_2 (own check) |
| hand-off views against the final database | 5 ps | Liberty within 0.86 ps (SS), 0.47 (FF), 0.50 (TT); SDC views equal their sources | release_1_2 (own check) |
| sustained dense-level rate | >= 3.2 positions a cycle | 3.723 | release_1_2 (bench), df25798 |
| read-to-buffer latency | <= 8 cycles | 8 | release_1_2 (bench), df25798 |
| cells | <= 100,000 | 76,610 (synthesis of the patched RTL) | release_1_2, df25798 |
| spare cells for metal-only fixes | about 1% of the cells, every register within 31.6 um of a cluster | 765 in 51 clusters, 9 used by release 1.2 (farthest pin of the change 25.3 um from its spare) | release_1_1 (floorplan check), release_1_2 |
| coverage | 90% lines and branches | 98.17% / 96.00% | release_1_2, df25798 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | release_1_2, df25798 |

`release_1_2` is `make signoff` from a clean checkout of commit `df25798`
with an empty build folder, 163 minutes on this machine; its record is
`runs/release_1_2.rst`, with a before-and-after table against release 1.1,
the changed masks and the checksums of the hand-off views of both releases.
Release 1.1's database rebuilds from that commit bit for bit. `bench`
figures are the sign-off command's bench check in that run, on the patched
RTL and bench. The figures on SRAM paths, the power and the drop rest on
the SRAMs' typical-only views and stated powers, so they are estimates.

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
  (`build/views/towanda_lmc_spares.txt`), and the integration
  note says how to use them.
- A first metal-only fix on the spares (release 1.2): the plan's reach held
  (the farthest pin of the change is 25.3 um from its spare), the changed
  nets were routed with every other wire held, and the frozen check proves
  that nothing else moved.
- Clock-pin slew of release 1.3: each clock gate drives at most 32
  registers within 30 um, and copies serve the rest; 26.28 ps at TT with
  no pin over 60 ps in `release_1_3c` (84.09 ps in `release_1_3`).
- Pins of release 1.3: the pin stage puts every port on release 1.2's
  shape, and `make lef-pins` passes in `release_1_3c`.
- Six faults of release 1.2's function and the untimed `scan_en` in scan
  capture, each with a run that fails before its repair
  (`runs/defects_1_3.rst`).

### Open

- Head is not signed off: in `release_1_3c` the mutant bar is open under
  a 'tool:' row (`runs/release_1_3c.rst`), the one item of the command
  that does not pass. The power goal passes with 1.35 mW to spare.
- Mutant survivors 6, 13 and 28 of the 'all' draw and 108 of the control
  draw change no output for the reasons in `runs/mutants_05.rst` (where
  the first three are numbered 20, 13 and 29), but are not proved; 17, 24
  and 26 are proved by `make mutant-proofs`, and the command still counts
  24 of 30. The bench misses one compaction fault that does change the
  stream (a base-range entry also in slot 6 of a short last word), and no
  run catches it yet.
- The register core's counters, the packer's write pointer and its row
  counters keep their hold multiplexers behind their gates, because scan
  mode opens every gate and the `tap` run reads those counters after scan
  mode without a reset. Banks without a multiplexer reload in every cycle
  of scan mode, so an AXI write caught between address and data when scan
  mode starts would go astray; both resets are required after scan mode.
- The clock-tree stage balances the clock gates and their copies (971 in
  `release_1_3c`) to one target, with 50 delay buffers in front of early
  ones. Of the clock network's 13.24 mW, the 1,096 clock buffers draw
  11.92 mW and the gates 1.30 mW. A tree of BUFx4 and BUFx6f alone drew
  0.64 mW less but put the port registers 60.4 ps apart at SS
  (`runs/power_05.rst`).
- The `bist_traffic` run does not drop the link exactly on a superblock's
  last beat, and the interface note bounds the BIST start by the work
  left (three areas and the 16 beats of the input FIFO), not in cycles.
- Releases 1.0.1 and 1.1 both read version 1 and have different chain
  views, so the version field alone cannot tell them apart
  (`doc/test_protocol.rst`, "Releases").
- No run makes the forward pass finish a third after the reverse pass
  (`runs/mutants_02.rst`).
- The small-block rate is 0.525 positions a cycle on 4x4 blocks, and the
  latency sits at its bound of 8.
- One SPEF serves every corner. No pattern generation was run.
- The decoder-side check takes its scans and base-context offsets from the
  plan, not from the AV1 tables, and expects no `transform_type` symbol,
  which the plan leaves to the coder (`runs/decode_01.rst`).
- The spare grid covers the middle of the strip twice over in part (21 of
  51 clusters could each be lost, `make spare-loss`), and a spare flop used
  in a fix is not scanned. Release 1.2 used nine of cluster 8's fifteen
  cells, so a later fix in the register slave has only its buffers, XNOR2
  and flop within reach.
- The router's timer counts inputs of one gate that carry one signal as
  switching together, and sign-off does not. A top timed that way finds
  some input paths up to 15.20 ps shorter of slack at SS than the Liberty
  views give (`s_axi_araddr[0]` setup, through three gates of the change
  with paired inputs; `make joint-inputs`).
- The release 1.2 database is read back from DEF after the held-wire
  route, so its LEF abstract lists the two supply pins first where release
  1.1's lists them last; pins and shapes are the same.
- The sign-off DRC runs the deck on 113 of the die's 561 windows; two of
  them cover part of the release 1.2 change, and cluster 8 lies in none.
  The router found no violation on the 25 rerouted nets with every other
  wire held as a fixed shape.
- The `rtl` check proves all but two of its compare points and rests
  those two on 20,000 random cycles: 51,698 points with
  `u_fwd_pass.above_positive[1]` and `left_negative[1]` on both release
  1.1's and 1.2's databases, 52,618 with `above_negative[1]` and
  `left_negative[1]` in `release_1_3c` (`left_positive[1]` in place of the
  second in `release_1_3b`). There it needs the reverse pass's
  flops that its reading of the RTL names apart from the netlist listed
  under `[[retimed]]` (`signoff/towanda_lmc_common.toml`); eqcheck proves
  the netlists equal to the RTL.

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
| `make mask-xor BASE_GDS=... ECO_GDS=...` | the layer-by-layer XOR of a metal-only change's GDS with its base, which fails on any change outside metal and via |
| `make power-split POWER_RUN=...` | the power split of a sign-off run's `power` check by group, unit, cell class and macro (`runs/power_01.rst`) |
| `make macro-enables`, `make enable-banks` | each macro's enable slack at SS and its path, and the register banks under one enable with their load rates on the workload |
| `make synth-gating` | a synthesis trial with clock gates inferred, and the register bits behind them |
| `make route-overflow-fails` | the route stage on the clock-tree database with 3,000 cells piled into one spot before the repaired global route, which must stop the stage |
| `make reference-arrivals`, `make joint-inputs` | the SDC views' reference-pin arrivals, and the port paths under a joint-input timer, for the tree that `FINAL_DIR` and `VIEWS_DIR` name |
| `make check-all` | our own checks alone, on `build/final` unless given another tree |
| `make check-faults` | each own check against its planted fault |
| `make decode-check` | the decoder-side reading of every case's entries |
| `make check-gating` | every macro and register traced to a clock gate or a port, by unit and by gate, against `scripts/gated_banks.txt` |
| `make lef-pins` | the LEF's pin sections against release 1.2's |
| `make mutant-proofs` | the proofs of the mutant survivors that change no output |
| `make equiv-final` | equivalence of the final netlist with the synthesized one |

`make ci` runs the sign-off command's lock, design, bench and coverage
checks, the mutants and the decoder-side check with its planted faults,
and beside them synthesis and the flow through placement. On the placed
database it then runs, side by side, the early sign-off, the equivalence
of the synthesized netlist with the RTL and of the placed netlist with the
synthesized one, and the floorplan check (with the spare counts and reach)
and its planted faults. It also runs the gating check on the synthesized netlist and the mutant
proofs, each with its planted faults. A clean-clone run of `.ci/run`
(empty HOME and environment) passed on commit `898ab02` in 382 s, beside a
sign-off run; later commits change only documents and records. `build/` should be a link to a folder
outside the checkout, and everything in it is rebuilt by make.
