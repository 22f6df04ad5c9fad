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

Release 1.4 holds every macro off while `scan_en` is high, so that scan
shift no longer clocks and writes the table and line stores at random, puts
80 clusters of spare cells over the core for a metal-only ECO, and mends
the clock tree's register spread at its cause. It was laid out anew from
synthesis in the frozen outline, with release 1.0's pins, macros and power
grid. What the block does at its ports in function and capture, its latency
and the cycle in which each pixel leaves are those of release 1.3.

![Release 1.4: the routed block; eight table banks in the west, ten line stores in the east, the spare cell clusters highlighted in green](runs/023-release-1.4.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.4 | 360b888 | `signoff/dmap.toml` | run 023, laid out anew with the spare cells and the macros held off in shift | SIGNOFF PASS, 28 checks |
| 1.3 | e7ba488 | `signoff/dmap.toml` | run 020, laid out anew with the macros' clocks gated | SIGNOFF PASS, 28 checks at the time |
| 1.2 | e22dd25 | `signoff/dmap.toml` | run 018, laid out anew with the checksum in the RTL | SIGNOFF PASS, 28 checks at the time |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` at that commit | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks at the time |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks at the time |
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks at the time |

The testbench (`tb/dmap_tb.sv`, `tb/dmap_xcheck_tb.sv`) and the bench's
cases stand in the locked files beside the limits, and the sign-off
command's lock check holds the project's copies equal to them. The lock
holds the four-state testbench of commit b8fbbe4, which release 1.4 was
signed off with. Earlier releases still rebuild their layouts from their
commits, but their sign-off now fails its lock check, because their
testbenches differ from the locked one. Their verdicts above are those of
their own runs.

**Status: release 1.4 is signed off.** `make signoff SIGNOFF_FLAGS=--record`,
from a clean checkout of 360b888 beside the locked limits and testbench,
synthesized the RTL, laid it out, ran the whole sign-off command (SIGNOFF
PASS, 28 checks) and the project's own measurements, which passed (run
023). The routed database rebuilt with the `final.def` of the trial layout
that it came from (SHA-256 b5491c23...), which the next release's
metal-only ECO starts from. Three figures of the release's own targets are
missed by a fraction, and `tb/pending` lists them with their causes:
sign-off's clock skew is 40.2 ps against 40 ps, the standard cells' idle
share is 10.4% against the plan's 10% (the specification's 15% holds), and
bank 0 leads by 59.9 ps at FF against the plan's 60 ps. The figures below
come from run 023 unless a row names another run; run 022 gives the trial
layouts behind the flow's changes. The commits after 360b888 change
documents, checks and the macro models' stale-read period (review row G5),
not the RTL or the flow's stages.

Each release rebuilds from a worktree of its commit, beside the locked
limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.4 | `make gds` in a clean checkout of 360b888 or of any later commit so far (the flow's stages are unchanged since) | `build/dmap/final.def`, SHA-256 b5491c232d74f3de... (run 023, and the same again from f5875e5's flow) |
| 1.3 | `git worktree add ../dmap-1.3 e7ba488 && cd ../dmap-1.3 && make gds` | `build/dmap/final.def`, SHA-256 2c1a3e10... (runs 020 and 021) |
| 1.2 | `git worktree add ../dmap-1.2 e22dd25 && cd ../dmap-1.2 && make gds` | `build/dmap/final.def`, SHA-256 909bca93...daab0d2 (run 018) |
| 1.0 and 1.0.1 | `git worktree add ../dmap-1.0 d35b50f && cd ../dmap-1.0 && make gds` | `build/dmap/final.def`, SHA-256 71b90d09...711794d6 (runs 013 and 015) |
| 1.1 | `git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout` | release 1.0's layout, then the ECO: `build/eco/final.def`, SHA-256 764c2280...71dc08 (runs 016 and 018) |

## Targets and results

| target | specification or plan | release 1.4 (run 023) | release 1.3 (run 020) | source |
|---|---|---|---|---|
| whole block power, idle share of 120p | at most 15% (release 1.3 target) | 9.0% (5.29 of 59.01 mW, standard cells and the macros' views at TT) | 8.1% (4.84 of 59.79 mW) | own script |
| whole block power, 60p share of 120p | at most 60% (release 1.3 target) | 54.7% (32.30 of 59.01 mW) | 54.3% | own script |
| macros at 120p and at idle | at most 48 and 3 mW, within 10% of the plan's 30.4 and 2.32 mW | 30.51 and 2.32 mW (views, estimates); each kind's clock rate equals its access rate | 30.50 and 2.32 mW | own script |
| power at TT, sign-off workload | at most 115 mW (release 1.3 target) | 98.1 mW, of which 69.6 mW macros (30.6 mW of views plus the specification's 39 mW of estimates) | 98.9 mW | sign-off |
| idle power, standard cells | at most 15% of 120p; 10% planned | 10.4% (2.97 of 28.50 mW); **over the plan's 10%** | 8.6% | own script |
| 60p power, standard cells | at most 60% of 120p | 55.8% (15.89 of 28.50 mW) | 54.9% | own script |
| gated flops; macros behind a gate | at least 95%; 18 of 18 | 97.3% (9,176 of 9,434), 95.6% with the 160 spare flops; 18 of 18 | 97.3%; 18 of 18 | own script; floorplan check |
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +21.2 ps at SS, +187.5 ps at TT, +222.0 ps at FF (func); +539.1 ps at SS (shift) | +32.5, +201.8, +231.9; +567.5 ps | sign-off |
| hold | no negative slack at any corner | +9.6 ps (FF), +19.9 ps (TT), +33.4 ps (SS), the same in func and shift | +11.7, +19.1, +34.3 ps | sign-off |
| clock skew | at most 40 ps (release 1.2 and 1.3 target) | **40.2 ps (missed by 0.2 ps)**; mean insertion 354 ps at SS | 34.0 ps; 381 ps | sign-off |
| register spread | at most 20 ps at SS | 19.9 ps at SS, 16.4 ps at FF | 23.8 ps (missed), 16.1 ps | flow's tree report |
| macro lead | about 100 ps at SS, at least 60 ps at FF (plan) | 128.7 to 160.2 ps at SS; 59.9 to 75.5 ps at FF, **bank 0 0.1 ps short** | 104.5 to 149.2; 52.8 to 71.4 ps | flow's tree report |
| port skew | 5% of the period (sign-off); at most 20.7 ps | 12.3 ps (func, SS) | 6.5 ps | sign-off |
| clock to `m_axis_tdata[0]` | at most 593 ps at SS, late | 479.3 ps (early 416.3 ps) | 546.6 ps | Liberty view (`make views`) |
| table read cycle | macro access, wire and 3:1 select in 740 ps | 223.2 ps to spare at SS | 276.9 ps | flow's timing |
| spare cells | every placeable site within 30 um of a cluster; every spare tied, unloaded, fixed, off the chains and the tree (release 1.4 target) | 80 clusters of 15 cells, 1,200 cells (2.0%, 175.0 um2); farthest site 29.38 um; all tied and fixed | none | own script (`make spares`) |
| macros in scan shift | no clock edge, no chip enable (release 1.4 target) | 0 of 18 macros clocked or enabled in 1,497 shift cycles | 232 to 776 edges a macro | own script (`make scan-shift`) |
| rebuild | the routed database from a clean checkout, same `final.def` | the same SHA-256 (b5491c23...) as trial v3 | the same | run 023 |
| size | TAPS 4 to 10, nearest 84,000 cells | TAPS = 10: 49,049 synthesized cells, 60,008 placed standard cells with 1,200 spares (19.9% over synthesis without them, 22.4% with them; review R7: about 20%) | 48,956 and 58,706 (20.0%) | sign-off; `make growth` |
| hold buffers | about 3,000 (plan) | 3,489 | 2,834 | `make growth` |
| outline and utilization | about 2:1, 62% at the floorplan; die at most 87,345 um2 | die 416.88 x 209.52 um (87,345 um2); 62.0% at the floorplan, 65% routed | the same | floorplan log; sign-off |
| pins, macros, grid | frozen at release 1.0's | the same pins, macros and special nets, from `flow/pins.tcl` and the frozen core | the same | floorplan check |
| macros | 16 at TAPS = 8 | 18 at TAPS = 10 (8 table banks, 10 line stores), each behind its own clock gate, held off in shift | 18, not held off in shift | sign-off; floorplan check; scan shift |
| routing | M1 to M7 for signals, no violation | 0 router markers; M8 and M9 power only | the same | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (72,604 stock markers in 16 rules) | 0 (74,332) | sign-off |
| LVS | pass | pass (the kit has no LVS deck; metal traced to the cells' pins) | pass | sign-off |
| IR drop | at most 3% per rail | 1.21% (8.45 mV), fed along the block's M9 power pins | 1.25% | sign-off |
| SLVT share | at most 35% of cells | 28.7% (16,858 of 58,808), 28.1% with the spares | 33.9% | own script |
| scan | 16 chains within 5%; spread at most 1% | 16 chains of 588 to 589 flops (0.2%); every chain shifts a pattern in gate-level simulation | 588 to 589 (0.2%) | own scripts |
| video outputs | each output register drives its port alone | 23 of 23 | 23 of 23 | floorplan check |
| throughput | at least 1,188 Mpixel/s | 1,351.4 Mpixel/s over whole lines, bit-exact | the same | locked bench `workload` |
| latency | TAPS/2 + 2 lines plus 64 cycles | TAPS/2 + 2 lines plus 59 cycles, the same at 120p and 60p (5 cycles to spare) | the same | locked bench `workload`, `p60` |
| bench | every run passes | 12 of 12 runs in Verilator (sign-off), in the four-state simulator with the stale-read check, and four-state on the synthesized and routed netlists (24 of 24) | 12 of 12 | sign-off; `make sim-bench`; `make netlist-bench` |
| coverage | 90% of lines and branches | 100% and 100% (1,177 lines, 316 branches) | the same | sign-off |
| mutants | 85% of 30 and 70% of 20 (sign-off) | 29 of 30 and 19 of 20 | 29 and 19 | sign-off |
| equivalence | netlists equal to the RTL | synthesized and layout netlists proved equal to the RTL (`make equiv`, `make equiv-layout`, in CI); sign-off proved the layout netlist against the synthesized one, and its rtl check left 1,370 of 30,038 points to random cycles | proved | sign-off; own targets |
| hand-off views | Liberty agrees with the block | 40 figures within 0.47 ps of the block's own timing; LEF on the frozen outline | 0.53 ps | own scripts (`make views-check`) |

## Closed

- Specification, interface description, design review and integration notes
  (`doc/`). The plan's Spare cells section gives the cluster's contents and
  why, the threshold, the ties and the grid, derived from the reach; the
  Macro clock gates section says what the macros do in function, shift and
  capture. Both were read by a reader with no part in them before the
  release layout (review rows G1 to G7), and the release's three findings
  on release 1.3 are rows F1 to F3.
- RTL: each macro wrapper holds its chip enable and its gate's enable low
  while `scan_en` is high.
- Spare cells: 80 clusters placed and fixed at the floorplan by
  `flow/spares.tcl`, checked by `make spares` (in CI, with `make spares-bad`
  failing on a copy without a cluster and on one with a floating input),
  listed for the hand-off in `doc/spare_cells.csv` (`make spare-list`), and
  counted apart in the gating, SLVT, growth and leakage figures. The
  integration notes say how a metal-only ECO takes a spare and what it must
  leave alone.
- Macros in shift: the scan shift simulation counts each macro's clock
  edges and enabled cycles and requires none; `make scan-shift-bad-macro`
  (in CI) fails on a copy with one bank's hold undone.
- Register spread at its cause: the macro taps hang on copies of the tree
  and are chosen at both corners against each macro's own registers (run
  022), 19.9 ps against 20 ps.
- The lock and the early checks are back in CI, and the lock passes.
- Release 1.4's layout from synthesis to GDS at full size in the frozen
  outline, signed off by the whole sign-off command (run 023).
- The project's own checks: scan shift (now with the macros) and balance,
  gated flops, SLVT share, spares, power ratios with their parts and the
  macros by kind, the views against the block, floorplan and routing
  targets, equivalence with the RTL, each seen to fail on a damaged input.

## Open items and known weaknesses

Nothing of the specification is open. Three figures of the release's own
targets are missed, and these weaknesses are known and listed here so that
a reader can weigh them:

- **Sign-off clock skew.** 40.2 ps at SS against the 40 ps that releases 1.2
  and 1.3 set. In sign-off's extraction the vertical decimator's tag
  registers, on a gate that drives them with no buffer, clock 20 ps before
  the mean and the register file's hcoef[6] group 16 to 20 ps after it; the
  flow's estimate reads those groups -8 and +12 ps, so its register spread
  meets 20 ps. One attempt (a buffer under each such gate, trial w1 in run
  023) overshot and was not kept. `tb/pending`: `release_clock_skew`.
- **Standard-cell idle.** 10.4% of 120p against the plan's 10% (the
  specification allows 15%). The taps' copies of the tree and their BUFx16f
  tap buffers, which keep the macros' lead at FF, switch in every cycle.
  `tb/pending`: `standard_cell_idle`.
- **Macro lead.** Bank 0 leads by 59.9 ps at FF against the plan's 60 ps;
  banks 0 and 1 stand 264 um from the earliest tree buffer but the root.
  Hold repair covers their inputs. `tb/pending`: `macro_lead_fast`.
- **Slack and margins.** Setup at SS is 11.3 ps below release 1.3's, in the
  gamut mapper's interpolation; hold at FF is 2.1 ps below, on an APB input
  path. Hold buffers are 3,489 against the plan's 3,000, and layout growth
  is 19.9% without the spares, at the review's limit.
- **Spares.** A spare costs about 40 to 50 ps on the path that it joins at
  SS (estimate), so a fix on a path with less slack needs a spare beside
  its cells or a base-layer change. The farthest site is 29.38 um from a
  cluster, 0.62 um inside the reach. No ECO has taken a spare yet.
- **Scan test sequence.** After a scan test both resets must be applied
  before the table is loaded again. The scan shift simulation ends with
  both resets and a read of STATUS.IDLE (`make scan-shift-bad-reset` fails
  without the resets); it does not load the table again, and it runs no
  capture cycle.
- **Unknown TVALID only after reset.** No single reset left out of the
  valid and control paths made `m_axis_tvalid` unknown in mid-frame (26
  tried, run 021); the damaged copy of `make sim-valid-unknown` goes unknown
  just after the first reset instead.
- **Stale-read check in Verilator.** The macro models' check of a clock
  period without an edge needs a delay known only at run time, which
  Verilator takes as zero, so it runs in the four-state simulator alone.
  The release run's four-state runs learned the period from the edges; the
  models take it from `+period_ns` from commit fa1815f on (review row G5).
- **Mutant survivors.** The default draw leaves the two survivors that every
  release had, neither able to change an output (run 013). No mutant fell
  on the new term of a macro wrapper; the scan shift simulation covers it.
  The sign-off command's rtl check compares with `scan_en` at 0 only.
- **Regions.** The egress and checksum regions guide global placement only;
  the final database has no regions.
- **Macro power.** The macros have typical-only abstract views, so their
  power is an estimate, and sign-off adds the specification's 39 mW of
  per-macro estimates whatever the activity.
- **Glitch power** is left out: the activity comes from simulations without
  cell delays.
- **Sampled checks.** The layout deck ran on 177 of the die's 882 windows,
  as the sign-off command draws them, and its rtl check leaves some compare
  points to random cycles.
- **A damaged layout netlist** ends undecided in the equivalence check rather
  than with a counterexample. The check still fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 32.4 ps at TT against the kit's 60 ps.
- **Bench time.** The sign-off command noted 54 s for the twelve bench runs
  in the CI run of f5875e5, on a machine running a whole sign-off beside
  it, over the 40 s that it asks; on an otherwise idle machine earlier CI
  runs left no such note.
- **Not visible at the ports.** That the input is ignored for four cycles
  after `rst_n` rises cannot be seen at the ports, since RUN is 0 after a core
  reset. The ingress's own unit bench does not check NO_SOF after a timeout;
  the top-level `timeout_last_slot` run does.
- **Views check** compares four ports of the Liberty views with the block's
  own timing, not every arc.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface description (`interface.rst`), the design review, integration notes, the generated spare list (`spare_cells.csv`) |
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `model/` | the bit-exact reference model, the table generator and the model's self-test |
| `tb/`, `tests/` | the top-level testbench, its runs (`tests/cases/`), unit testbenches, scan and power harnesses |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | the layout scripts, stage by stage, with their settings in `flow/config.mk` and the frozen pins in `flow/pins.tcl` |
| `checks/` | the project's own measurements: scan (with the macros in shift), gated flops, SLVT share, spare cells, power, the hand-off views |
| `signoff/` | the sign-off configuration (`dmap.toml`) and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `sim/` | simulation models of the macros and the clock gate cell |
| `formal/` | the proof that detail recovery without `second_line` is unchanged |

## Building and testing

The tools are listed with their versions, and the step each one runs, in
`tools/README.rst`. The project also needs the machine's `signoff` command,
which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.

- `make ci` is the test command. It runs the model's self-test, the twelve
  bench runs, the unit benches, the four-state check after reset, the
  sign-off command's function checks (lock, design, bench, coverage,
  mutants), the flow at full size from synthesis to GDS, the early sign-off
  checks on the placed layout, the floorplan and routing checks, the spare
  report and its two damaged copies, the scan shift simulation with the
  macro count and the resets after the test, and its three damaged copies, the bench runs four-state on the
  synthesized and routed netlists, the two damaged copies that the
  four-state bench must fail, and equivalence of the netlists with the RTL.
  `.ci/run` installs what it needs and calls it; with an empty HOME, in a
  clean clone of commit f1b3f81, it passed 30 of 30 targets in 33 minutes
  on an otherwise idle machine, over the 30 minutes that CI aims at (the
  sign-off command's function checks take 11 of them, mutants most of
  that). The commits after f1b3f81 change documents alone.
- `make netlist-bench` runs the twelve bench runs four-state on the
  synthesized and the routed netlist of a layout (`make netlist-bench-bad`
  must fail on a damaged netlist). `make ci` and `make signoff` run it.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/dmap.toml` and then the project's own
  measurements and the four-state bench runs on both netlists, holds the
  views against the block and adds the power reports to the views.
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command took 85 minutes in run 023; the three power simulations
  can be started beside it once the GDS exists (runs 020 and 023 did so).
- `make spares` checks the spare cells of the newest layout, and
  `make spare-list` writes `doc/spare_cells.csv` from it;
  `make picture-spares` draws the routed layout with the spares
  highlighted.
- `make formal-detail` proves detail recovery without `second_line` equal to
  release 1.2's at its outputs (about 75 s; `make formal-detail-bad` must
  find a counterexample). It is not in CI.
- `make views` writes the hand-off views under `build/dmap/views`.
- `make cases` regenerates the tables, the scenarios, the expected outputs
  and the register reads of the bench runs from the model.
- `signoff run signoff/dmap.toml -D run=NAME --only ...` judges a trial
  layout built with `make RUN=build/NAME gds`.

`build/` holds every result and is never committed.
