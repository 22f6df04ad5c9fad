# Gyeongsan-DMAP

`dmap` is the HDR-to-SDR down-mapper channel of a UHD/HD broadcast interface
chip. It takes one UHD stream of BT.2020 R'G'B' (PQ or HLG, 12 bits, one
pixel per cycle on AXI4-Stream), maps its gamut through a 17x17x17 table with
trilinear interpolation, decimates 2:1 in both directions, converts to BT.709
Y'CbCr 4:2:2, adds back cored, edge-adaptive luma detail and sends the HD SDR
simulcast as 10-bit samples on a 20-bit AXI4-Stream. Registers, filter
coefficients and the table are loaded over APB3, and two read-only registers,
OUT_CHECKSUM and OUT_FRAMES, let system test check each channel's output
without capturing it. It is one flat ASAP7 block at 1.35 GHz in the slow
corner with 5% OCV, 416.88 x 209.52 um, with 18 SRAM macros.

Release 1.2 carries the output checksum in its RTL and was laid out anew from
synthesis, in the frozen outline and with release 1.0's pins, macros and
power grid.

![Release 1.2: the routed block; eight table banks in the west, ten line stores in the east, the egress and the checksum unit in the channel west of the detail macro](runs/018-release-1.2.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.2 | e22dd25 | `signoff/dmap.toml` | run 018, laid out anew with the checksum in the RTL | SIGNOFF PASS, 28 checks |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` at that commit | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks, `frozen` passing |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks |
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks |

**Status: release 1.2 is signed off.** `make signoff SIGNOFF_FLAGS=--record`,
from a clean checkout of e22dd25 beside the locked limits, synthesized the
RTL, laid it out, ran the whole sign-off command (SIGNOFF PASS) and the
project's own measurements, which passed (run 018). Nothing is pending in
`signoff/`. Later commits change only the bench's `table` run (two more
mutants caught; `make ci` passed with it, sign-off's function checks
included) and records and documents. The figures below come from run 018
unless a row names another run; run 017 gives the trial layouts behind the
flow's changes.

Each earlier release rebuilds from a worktree of its commit, beside the
locked limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.0 and 1.0.1 | `git worktree add ../dmap-1.0 d35b50f && cd ../dmap-1.0 && make gds` | `build/dmap/final.def`, SHA-256 71b90d09...711794d6 (runs 013 and 015); `make signoff` signs it off |
| 1.1 | `git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout` | release 1.0's layout, then the ECO: `build/eco/final.def`, SHA-256 764c2280...71dc08 (rebuilt this way for run 018); `make checksum-signoff` signs it off |

## Targets and results

| target | specification or plan | release 1.2 (run 018) | release 1.1 (run 016) | release 1.0 (run 013) | source |
|---|---|---|---|---|---|
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +41.0 ps at SS, +159.0 ps at TT, +196.4 ps at FF (func); +524.8 ps at SS (shift) | +22.9, +176.1, +214.8; +578.0 ps | +30.4, +186.8, +223.6; +578.0 ps | sign-off |
| hold | no negative slack at any corner | +10.9 ps (FF), +19.5 ps (TT), +34.1 ps (SS), the same in func and shift | +11.8, +19.4, +34.0 ps | +11.9, +19.4, +34.0 ps | sign-off |
| clock skew | at most 40 ps (release 1.2 target) | 32.7 ps; mean insertion 390 ps at SS | 60.7 ps | 36.2 ps | sign-off |
| register spread | at most 20 ps at SS (release 1.2 target) | 14.0 ps at SS, 19.7 ps at FF; every macro 60.2 to 74.3 ps ahead at FF | | 16.6 and 19.9 ps | flow's tree report |
| port skew | 5% of the period (sign-off); at most 20.7 ps (release 1.2 target) | 5.1 ps (func, SS) | 20.1 ps | 20.7 ps | sign-off |
| clock to `m_axis_tdata[0]` | at most 593 ps at SS, late (release 1.2 target) | 544.4 ps (early 472.2 ps) | 602.7 ps | 589.9 ps | Liberty view (`make views`) |
| size | TAPS 4 to 10, nearest 84,000 cells | TAPS = 10: 50,353 synthesized cells (sign-off's `synth_cells`), 58,967 placed standard cells (17.1% over synthesis, review R7: about 20%) | 59,122 placed | 49,872 and 58,154 | sign-off; `make growth` |
| hold buffers | about 3,000 (plan) | 2,569 | 2,841 | 2,701 | `make growth` |
| outline and utilization | about 2:1, 62% at the floorplan; die at most 87,345 um2 | die 416.88 x 209.52 um (87,345 um2); 62.1% at the floorplan, 64.6% routed | 64.5% routed | 62.0% and 64.3% | floorplan log; sign-off |
| pins, macros, grid | frozen at release 1.0's | the same pins (layer, shape, place), macros and special nets as release 1.0 | unchanged (ECO) | | DEF comparison, run 017 |
| macros | 16 at TAPS = 8 | 18 at TAPS = 10 (8 table banks, 10 line stores) | the same | the same | sign-off |
| routing | M1 to M7 for signals, no violation | 0 router markers; M8 and M9 power only | the same | the same | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (74,358 stock markers in 15 rules) | 0 (75,146) | 0 (74,072) | sign-off |
| LVS | pass | pass (the kit has no LVS deck; metal traced to the cells' pins) | pass | pass | sign-off |
| IR drop | at most 3% per rail | 1.75% (12.2 mV), fed along the block's M9 power pins | 1.36% | 1.36% | sign-off |
| power at TT, workload | measured | 135.6 mW, of which 107.2 mW macros (estimate: the macros have typical-only views) | 134.8 mW | 134.6 mW | sign-off |
| idle power | at most 15% of 120p | 10.1% (2.84 of 28.09 mW standard-cell power) | 9.3% | 9.3% | own script |
| 60p power | at most 60% of 120p | 55.6% (15.61 of 28.09 mW) | 55.1% | 55.1% | own script |
| SLVT share | at most 35% of cells | 26.4% (15,566 of 58,967) | 15.4% | 15.5% | own script |
| gated flops | at least 95% | 97.3% (9,177 of 9,435) | 97.3% | 97.2% | own script |
| scan | 16 chains within 5%; spread at most 1% (release 1.2 target) | 16 chains of 588 to 589 flops (0.2%); every chain shifts a pattern in gate-level simulation | 580 to 604 (4.1%) | 580 to 581 (0.2%) | own scripts |
| video outputs | each output register drives its port alone | 23 of 23 | 23 taps into the checksum | 23 of 23 | floorplan check |
| throughput | at least 1,188 Mpixel/s | 1,351.4 Mpixel/s over whole lines, bit-exact | the same | the same | bench `workload` |
| latency | TAPS/2 + 2 lines plus 64 cycles | TAPS/2 + 2 lines plus 59 cycles, the same at 120p and 60p (5 cycles to spare) | the same | the same | bench `workload`, `p60` |
| bench | every run passes | 12 of 12 runs, in Verilator, in the four-state simulator and on the synthesized and routed netlists | 10 of 10 | 10 of 10 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% (1,180 lines, 318 branches) | 100% and 100% | 100% and 100% | sign-off |
| mutants | 85% of 30 and 70% of 20 (sign-off) | 29 of 30 and 19 of 20; draws with seeds 2 and 3 in run 018 | 29 and 19 | 29 and 19 | sign-off |
| equivalence | netlists equal to the RTL | synthesized and layout netlists proved equal to the RTL (`make equiv`, `make equiv-layout`, in CI); sign-off proved the layout netlist against the synthesized one, and its rtl check left 1,357 of 30,023 points to random cycles | proved | proved | sign-off; own targets |
| hand-off views | Liberty agrees with the block | 40 figures within 0.49 ps of the block's own timing; LEF on the frozen outline | 0.50 ps | 0.49 ps | own scripts (`make views-check`) |

## Closed

- Specification, interface description, design review and integration notes
  (`doc/`). The output checksum's registers are specified in the interface
  description (Output checksum); the plan (Output checksum, Input and
  pipeline) gives release 1.2's unit, which was reviewed before its RTL
  (review rows D1 to D4), and the plan's floorplan section gives the frozen
  pins, macros and grid and the egress and checksum regions.
- RTL, reference model and testbench: twelve bench runs, all passing in
  Verilator, in the four-state simulator and on the routed netlist, with
  coverage and mutants above their bars. Release 1.2 adds a timeout on a
  frame's last slot and one cycle after it, and a core reset alone in
  horizontal blanking with an access in the first `pclk` cycle after it; the
  checksum unit's bench wraps OUT_FRAMES past 0xFFFF.
- The checksum in the RTL: the unit reads the egress's rounding stage and
  keeps its own copy of the output register, so the output registers drive
  their ports alone (a floorplan check holds every video output to that), and
  its CRC loop is one parity tree and an XOR.
- Release 1.2's layout from synthesis to GDS at full size in the frozen
  outline, with release 1.0's pins, macros and grid, signed off by the whole
  sign-off command (run 018): timing at every corner and mode, DRC, LVS,
  routing, the grid and IR drop, gate-level simulation, equivalence and
  crossings.
- Every target of the release (plan, Release 1.2 targets): clock skew, the
  register spread, port skew, the output clock to output, the chains'
  spread and positive slack.
- Releases 1.0 and 1.1 rebuild from their commits (release 1.1's ECO layout
  was rebuilt from a worktree of 5631bb8 with the same `final.def`).
- The project's own checks: scan shift and balance, gated flops, SLVT share,
  power ratios with their parts, the views against the block, floorplan and
  routing targets, equivalence with the RTL, each seen to fail on a damaged
  input.

## Open items and known weaknesses

Nothing of the specification is open, and every release 1.2 target is met.
These weaknesses are known and listed here so that a reader can weigh them:

- **Tree length.** With the same settings the tree's late latency at SS
  was between 417 and 465 ps in the trial layouts (run 017). The output
  clock to output of 544.4 ps rests on this layout's 417.5 ps; with the
  longest tree seen it would be about 592 ps, just inside the target.
- **Slack at the fast corners.** Hold at FF is +10.9 ps, 1.0 ps below
  release 1.0's, now at an APB input rather than inside the block, and setup
  at TT and FF is lower than in release 1.0, although SS gained 10.6 ps
  (run 018).
- **Mutant survivors.** The default draw leaves the two survivors that
  releases 1.0 and 1.1 had, neither able to change an output (run 013). The
  second draw's three survivors and two of the third draw's four cannot be
  told apart at the ports under the interface description; run 018 gives the
  reasoning for each. The third draw's other two are caught since, one of
  them by a single pixel of the `table` run, which a change of its table or
  settings would lose without any check failing.
- **Unused logic.** The third draw's reasoning showed that the detail
  recovery's `second_line` register, and the values that follow it down its
  pipeline except at a line's first column, reach no output. It is left in
  the RTL, which is frozen; removing it is a change for a later release.
- **Regions.** The egress and checksum regions guide global placement only;
  the final database has no regions, and a later placement step could move
  those cells without any check failing (the floorplan check holds the
  output registers to their ports, not to their place).
- **Macro power.** The macros have typical-only abstract views, so their
  power is an estimate. Sign-off puts them at 107.2 mW of the 135.6 mW of
  workload power: their Liberty views plus the specification's 3 mW per table
  bank and 1.5 mW per line macro (39 mW), which the limits add for the drop.
- **Glitch power** is left out: the activity comes from simulations without
  cell delays.
- **Sampled checks.** The layout deck ran on 177 of the die's 882
  windows, as the sign-off command draws them, and its rtl check leaves some
  compare points to random cycles.
- **A damaged layout netlist** ends undecided in the equivalence check rather
  than with a counterexample. The check still fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 31.8 ps at TT against the kit's
  60 ps.
- **Bench time.** The twelve bench runs take about 27 s of CPU time of the
  30 s budget in `design.json`, on a loaded machine.
- **Not visible at the ports.** That the input is ignored for four cycles
  after `rst_n` rises cannot be seen at the ports, since RUN is 0 after a core
  reset. The ingress's own unit bench does not check NO_SOF after a timeout;
  the top-level `timeout_last_slot` run does.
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
| `flow/` | the layout scripts, stage by stage, with their settings in `flow/config.mk` and the frozen pins in `flow/pins.tcl` |
| `checks/` | the project's own measurements: scan, gated flops, SLVT share, power, the hand-off views |
| `signoff/` | the sign-off configuration (`dmap.toml`) and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `sim/` | simulation models of the macros and the clock gate cell |

## Building and testing

The tools are listed with their versions, and the step each one runs, in
`tools/README.rst`. The project also needs the machine's `signoff` command,
which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the model's self-test, the twelve
  bench runs, the unit benches, the four-state check after reset, the
  sign-off command's function checks (lock, design, bench, coverage,
  mutants), the flow at full size from synthesis to GDS, the early sign-off
  checks on the placed layout, the floorplan and routing checks and
  equivalence of the netlists with the RTL. `.ci/run` installs what it needs
  and calls it; in a clean clone of commit 7d6ee19 it passed 20 of 20 targets in 34 minutes, beside a sign-off run.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/dmap.toml` and then the project's own
  measurements, holds the views against the block and adds the power reports
  to the views. `SIGNOFF_FLAGS=--record` or `--release` is passed on to the
  command. The sign-off command takes about 85 minutes, and
  the three power simulations about 40 minutes each; they can be started
  beside the command once the GDS exists (run 018 did so).
- `make views` writes the hand-off views under `build/dmap/views`.
- `make cases` regenerates the tables, the scenarios, the expected outputs
  and the register reads of the bench runs from the model.
- `signoff run signoff/dmap.toml -D run=NAME --only ...` judges a trial
  layout built with `make RUN=build/NAME gds`.

`build/` holds every result and is never committed.
