# Gyeongsan-DMAP

`dmap` is the HDR-to-SDR down-mapper channel of a UHD/HD broadcast interface
chip. It takes one UHD stream of BT.2020 R'G'B' (PQ or HLG, 12 bits, one
pixel per cycle on AXI4-Stream), maps its gamut through a 17x17x17 table with
trilinear interpolation, decimates 2:1 in both directions, converts to BT.709
Y'CbCr 4:2:2, adds back cored, edge-adaptive luma detail and sends the HD SDR
simulcast as 10-bit samples on a 20-bit AXI4-Stream. Registers, filter
coefficients and the table are loaded over APB3. It is one flat ASAP7 block
at 1.35 GHz in the slow corner with 5% OCV, 416.88 x 209.52 um, with 18 SRAM
macros.

Release 1.1 adds two read-only registers, OUT_CHECKSUM and OUT_FRAMES, with
which system test can check each channel's output without capturing it. It is
an ECO on release 1.0's routed database.

![Release 1.1: the routed block, with the ECO's cells in red; eight table banks in the west, ten line stores in the east](runs/016-release-1.1-checksum-eco.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks, `frozen` passing |

**Status: release 1.1 is signed off, and release 1.0 still is.** Release
1.0.1 changed only the flow's form (its tool-specific steps moved to
`tools/`) and rebuilt release 1.0's layout byte for byte; the whole sign-off
command passed on it from a clean checkout (run 015). Release 1.1's
`make checksum-signoff SIGNOFF_FLAGS=--record`, from a clean checkout of
5631bb8 beside the locked limits, rebuilt release 1.0, made the ECO and gave
SIGNOFF PASS (29 checks, `frozen` and the ECO's eight goals passing), and the project's own measurements passed on the ECO layout
(run 016). Nothing is pending in `signoff/`. Release 1.0's RTL, bench and
scripts stay in the tree as they were signed off, and release 1.1's changes
to them are the patches in `eco/`. Later commits change only records and
documents. The figures below come from runs 016 (release 1.1) and 013
(release 1.0) unless a row names another run.

## Targets and results

| target | specification | release 1.1 (run 016) | release 1.0 (run 013) | source |
|---|---|---|---|---|
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +22.9 ps at SS, +176.1 ps at TT, +214.8 ps at FF (func); +578.0 ps at SS (shift) | +30.4, +186.8, +223.6 ps; +578.0 ps | sign-off |
| hold | no negative slack at any corner | +11.8 ps (FF), +19.4 ps (TT), +34.0 ps (SS), the same in func and shift | +11.9, +19.4, +34.0 ps | sign-off |
| port skew | 5% of the period or 30 ps | 20.1 ps (func, SS) | 20.7 ps | sign-off |
| clock tree | registers balanced; macros 60 ps ahead at FF (plan) | clock skew 60.7 ps (the ECO's flops, see open items); mean insertion 451 ps at SS | clock skew 36.2 ps; registers spread 16.6 ps at SS and 19.9 ps at FF (flow, run 012); every macro 61.9 to 76.6 ps ahead at FF; mean insertion 447 ps | sign-off; flow's tree report |
| ECO | 1.0's cells unchanged (own targets) | 968 cells added, 0 moved, 0 removed, 0 resized, 1,270 nets routed again; `frozen` passes | | sign-off |
| size | TAPS 4 to 10, nearest 84,000 cells | changed RTL: 49,069 synthesized cells (sign-off's `synth_cells`, a new synthesis of the whole design); 59,122 placed standard cells (SLVT script) | TAPS = 10. Synthesis reports 49,890 cells with the 18 macros; sign-off's `synth_cells` is 49,872 (the netlist without macros) and its size check counts 49,743 logic cells of the 100,000 planned; `make growth` counts 58,172 placed cells with the macros (16.6% over synthesis, review R7: about 20%) and the SLVT script 58,154 standard cells | synthesis log; sign-off; own scripts, run 012 |
| hold buffers | about 3,000 (plan) | 2,701 of the release and 140 of the ECO | 2,701 | runs 012, 016 |
| outline and utilization | about 2:1, 62% at the floorplan; die at most 87,345 um2 | die 416.88 x 209.52 um (87,345 um2); 64.5% routed | the same die, core 412.56 x 205.20 um; 62.0% at the floorplan, 64.3% routed | sign-off |
| macros | 16 at TAPS = 8 | 18 at TAPS = 10 (8 table banks, 10 line stores) | the same | sign-off |
| routing | M1 to M7 for signals, no violation | 0 router markers; M8 and M9 power only | the same, no overflow | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (75,146 stock markers in 15 rules) | pass (74,072 stock markers) | sign-off |
| LVS | pass | pass (the kit has no LVS deck; metal traced to the cells' pins) | pass | sign-off |
| IR drop | at most 3% per rail | 1.36% (9.5 mV), fed along the block's M9 power pins | 1.36% (9.5 mV) | sign-off |
| power at TT, workload | measured | 134.8 mW, of which about 107 mW macros (estimate: the macros have typical-only views) | 134.6 mW | sign-off |
| idle power | at most 15% of 120p | 9.3% (2.55 of 27.29 mW standard-cell power) | 9.3% (2.53 of 27.08 mW) | own script |
| 60p power | at most 60% of 120p | 55.1% (15.04 of 27.29 mW) | 55.1% (14.93 of 27.08 mW) | own script |
| SLVT share | at most 35% of cells | 15.4% (9,123 of 59,122) | 15.5% (9,027 of 58,154) | own script |
| gated flops | at least 95% | 97.3% (9,143 of 9,400) | 97.2% (9,047 of 9,304) | own script |
| scan | 16 chains within 5% | 16 chains of 580 to 604 flops (4.1%); every chain shifts a pattern in gate-level simulation | 580 to 581 flops (0.2%); `scan_en` tree of four levels, 588 ps at SS | own scripts |
| throughput | at least 1,188 Mpixel/s | 1,351.4 Mpixel/s over whole lines, bit-exact | the same | bench `workload` |
| latency | TAPS/2 + 2 lines plus 64 cycles | TAPS/2 + 2 lines plus 59 cycles, the same at 120p and 60p (5 cycles to spare) | the same | bench `workload`, `p60` |
| bench | every run passes | 10 of 10 runs with the register reads, in Verilator, in the four-state simulator and on the routed netlist | 10 of 10 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% (1,164 lines, 311 branches) | 100% and 100% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | sign-off |
| equivalence | netlists equal to the RTL | ECO layout proved equal to the changed RTL's netlist | synthesized and layout netlists proved | sign-off; `make equiv`, `make equiv-layout` |
| hand-off views | Liberty agrees with the block | 40 figures within 0.50 ps of the block's own timing; LEF on the frozen outline | 40 figures within 0.49 ps | own scripts (`make views-check`) |

## Closed

- Specification, interface description, design review and integration notes
  (`doc/`), with the RTL frozen at TAPS = 10 and the die outline of 416.88 x
  209.52 um. Release 1.1's registers are specified in the interface
  description (Output checksum) and the plan (Output checksum), and the
  change was reviewed before its RTL (review rows C1 to C6).
- RTL, reference model, testbench and its ten runs, all passing; coverage and
  mutants above their bars, in both releases. Release 1.1's bench reads both
  registers after frames at 120p and 60p line timing, in the first APB access
  after a frame ends, after a core reset in mid-frame and around an APB
  reset alone, against the model and against its own CRC of the output.
- Release 1.0's layout from synthesis to GDS at full size, signed off by the
  whole sign-off command (runs 013 and 015): timing at every corner and mode,
  DRC, LVS, routing, the grid and IR drop, gate-level simulation,
  equivalence and crossings.
- Release 1.1 as an ECO on that database (run 016): no release cell moved,
  removed or resized, the new flops in the chains (within 5%) and behind
  clock gates, equivalence of the ECO layout with the changed RTL, the
  `frozen` check and the ECO's own targets.
- The clock tree and hold (runs 011 and 012): the macros on an early branch
  built with the tree, registers within 20 ps, 2,701 hold buffers.
- The flow's timing reads within 7 ps of sign-off's setup and 0.2 ps of its
  hold (run 011 found the 70 ps gap in the layout tool's aim). The flow's
  scripts keep to OpenROAD's commands; the layout tool's own steps are hooks
  in `tools/` (run 015).
- The project's own checks: scan shift and balance, gated flops, SLVT share,
  power ratios with their parts, the views against the block, floorplan and
  routing targets, equivalence with the RTL, each seen to fail on a damaged
  input. They pass on both releases' layouts.

## Open items and known weaknesses

Nothing of the specification is open. These weaknesses are known and listed
here so that a reader can weigh them:

- **Tree spread after the ECO.** Release 1.1's new flops get their clock 17
  to 30 ps after the latest of release 1.0's registers at SS, so sign-off's
  clock skew grew from 36.2 to 60.7 ps. The port skew, which the
  specification bounds, did not grow (20.1 ps in `func` against 20.7).
  Five ways of building the new gated branches were tried (run 016); the
  kept one leaves the release's registers where they were.
- **Output timing after the ECO.** The output registers now also feed the
  checksum unit, through one small buffer each, and the output ports leave
  about 13 ps later at SS than in release 1.0 (flow's reading, run 016). Every
  port budget and slack still passes; the pixels leave in the same cycles.
- **Mutant survivors.** Two mutants survive in both releases, and neither can
  change an output: bit 1 of the filtered chroma, which the egress's
  rounding to 10 bits never passes, and a lost reset of the matrix's valid,
  which would differ only in the second cycle of a reset, while detail
  recovery is held in reset (run 013's record gives the reasoning). Release
  1.1's draw put one mutant in the checksum unit, which the `stop` run
  caught. A second draw (`--seed 2`, run 016) put four there, all caught, but
  left three survivors in release 1.0's logic that the default draw had not
  picked: the APB reset's synchronizer into `clk` stuck low, the detail
  store's write enable ignoring flush lines, and bit 12 of the ingress's row
  count (only a frame of 4,096 rows reaches it). They have no better test
  yet.
- **Macro power.** The macros have typical-only abstract views, so their
  power is an estimate. Sign-off puts them at 107.2 mW of the workload power:
  68.2 mW from their Liberty views plus the specification's 3 mW per table
  bank and 1.5 mW per line macro (39 mW), which the limits add for the drop.
  The project's power script gives the Liberty part alone, about 68 mW at
  120p, and it hardly moves with the load.
- **Glitch power** is left out: the activity comes from simulations without
  cell delays.
- **Sampled checks.** The layout deck ran on 177 of the die's 882 windows, as
  the sign-off command draws them, and its rtl check leaves some compare
  points to 20,000 random cycles.
- **A damaged layout netlist** ends undecided in the equivalence check rather
  than with a counterexample. The check still fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 34.3 ps at TT against the kit's 60 ps.
- **Bench time.** The ten bench runs take about 30 s, the whole budget in
  `design.json`, in both releases; release 1.1's reads fitted within the
  run-to-run noise, so a new run must trim another.
- **Reset coverage.** `reset_core` resets the core while an HD line leaves; a
  core-only reset in horizontal blanking with the output idle is covered
  only together with the APB reset (`reset_both`). A timeout that falls on a
  frame's last slot (review row C5) and OUT_FRAMES wrapping past 0xFFFF are
  not run at the top level.
- **Views check** compares four ports of the Liberty views with the block's
  own timing, not every arc.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface description (`interface.rst`), the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `model/` | the bit-exact reference model, the table generator and the model's self-test |
| `tb/`, `tests/` | the top-level testbench, its runs (`tests/cases/`), unit testbenches, scan and power harnesses |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | the layout scripts, stage by stage, with their settings in `flow/config.mk` |
| `checks/` | the project's own measurements: scan, gated flops, SLVT share, power, the hand-off views |
| `signoff/` | the sign-off configurations of release 1.0 (`dmap.toml`) and release 1.1 (`dmap_checksum.toml`) and the specification's locked limits |
| `eco/` | release 1.1's changes to the RTL, model, bench and cases, as patches that make applies to a copy |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `sim/` | simulation models of the macros and the clock gate cell |

## Building and testing

The tools are listed with their versions, and the step each one runs, in
`tools/README.rst`. The project also needs the machine's `signoff` command,
which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the model's self-test, the
  bench runs, the four-state check after reset, the sign-off command's
  function checks (lock, design, bench, coverage, mutants), the flow at full
  size from synthesis to GDS, the early sign-off checks on the placed layout,
  the floorplan and routing checks and equivalence of the netlists with the
  RTL, and for release 1.1 the patched copy's model, cases, bench and unit
  benches, the sign-off command's quick function checks and the ECO layout
  with its routing check. `.ci/run` installs what it needs and calls it; in a
  clean clone of commit 23a612f it passed 23 of 23 targets in about 38
  minutes.
- `make signoff` rebuilds release 1.0 from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/dmap.toml` and then the project's own
  measurements, holds the views against the block and adds the power reports
  to the views. `SIGNOFF_FLAGS=--record` or `--release` is passed on to the
  command. The sign-off command takes about 70 minutes, and the three power
  simulations, which run one after the other, about 40 minutes each.
- `make checksum-signoff` does the same for release 1.1: it rebuilds release
  1.0, applies the patches in `eco/` to a copy (`checksum-source`),
  synthesizes it (`checksum-synth`), runs the ECO on release 1.0's final
  database (`checksum-layout`), writes the GDS and the views under
  `build/eco/views` (`checksum-views`), runs the whole sign-off command on
  `signoff/dmap_checksum.toml` and then the project's own measurements with
  the changed bench. `make build/eco/picture.png` draws the ECO layout with
  its cells marked.
- `make views` writes release 1.0's hand-off views under `build/dmap/views`.
- `make cases` regenerates the tables, the scenarios and the expected
  outputs of the bench runs from the model; release 1.1's cases are in its
  patch, and `make checksum-verify` checks them against the patched model.

`build/` holds every result and is never committed.
