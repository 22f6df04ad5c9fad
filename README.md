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

Release 1.5 adds STATUS[16] FRAME_DONE, a sticky event bit that rises in
the cycle in which OUT_FRAMES and OUT_CHECKSUM change and is cleared by a
write of 1, so that system software can poll STATUS alone for finished
frames. It is a metal-only ECO on release 1.4's routed database: 14 spare
cells of four clusters are wired into the logic, only metal and vias
change, and every cell, its place and threshold and the fill stay as they
are. The RTL, testbench and case changes go as patches in `eco/` on a copy
of the locked sources, and release 1.4's sources, flow and layout are
untouched, so `make gds` still rebuilds release 1.4's `final.def`.

![Release 1.5: the routed block with the 14 used spares and the ECO's new wires highlighted; eight table banks in the west, ten line stores in the east](runs/025-release-1.5.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.5 | 423cf46 | `signoff/dmap_frame_done.toml` | run 025, metal-only ECO on 1.4's routed database | SIGNOFF PASS, 29 checks |
| 1.4 | 360b888 | `signoff/dmap.toml` | run 023, laid out anew with the spare cells and the macros held off in shift | SIGNOFF PASS, 28 checks |
| 1.3 | e7ba488 | `signoff/dmap.toml` | run 020, laid out anew with the macros' clocks gated | SIGNOFF PASS, 28 checks at the time |
| 1.2 | e22dd25 | `signoff/dmap.toml` | run 018, laid out anew with the checksum in the RTL | SIGNOFF PASS, 28 checks at the time |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` at that commit | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks at the time |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks at the time |
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks at the time |

The lock holds release 1.4's RTL, testbench and cases beside the limits,
and the sign-off command's lock check holds the project's copies equal to
them. Release 1.5's patched copies are built under `build/frame_done/src`
by `make frame-done-sources`, and its configuration points at them. Earlier
releases still rebuild their layouts from their commits, but their
sign-off now fails its lock check where their RTL or testbenches differ
from the locked ones. Their verdicts above are those of their own runs.

**Status: release 1.5 is signed off.** `make signoff SIGNOFF_FLAGS=--record`,
from a clean checkout of 423cf46 beside the locked limits, RTL and
testbench, rebuilt release 1.4's layout with its `final.def` of run 023
(SHA-256 b5491c23...) and passed its whole sign-off command again (28
checks), then built release 1.5's ECO on it (`final.def` SHA-256
208a5081..., as in the trials) and passed the whole sign-off command on
`signoff/dmap_frame_done.toml` (SIGNOFF PASS, 29 checks, the lock
included) and the project's measurements of both (run 025). No cell was
added, removed, moved or resized, and the 32 nets whose pins changed are
the only ones rerouted. Three figures of release 1.4's own targets are
missed by a fraction and stay in `tb/pending` with their causes, since a
metal-only ECO cannot mend a tree or a threshold: sign-off's clock skew is
40.2 ps against 40 ps, the standard cells' idle share is 10.4% against the
plan's 10% (the specification's 15% holds), and bank 0 leads by 59.9 ps at
FF against the plan's 60 ps in the flow's tree report. The figures below
come from run 025 unless a row names another run; run 024 gives the ECO's
trials. The commits after 423cf46 change documents, records and
`tb/pending`, and pass the patched RTL's file list to the ECO's measurement
makes, which only spares them a second, identical synthesis.

Each release rebuilds from a worktree of its commit, beside the locked
limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.5 | `make frame-done-layout` in a clean checkout of 423cf46 or later (builds release 1.4's layout first) | `build/frame_done/final.def`, SHA-256 208a5081c41e5361... (three builds, runs 024 and 025) |
| 1.4 | `make gds` in a clean checkout of 360b888 or of any later commit so far (the flow's stages are unchanged since) | `build/dmap/final.def`, SHA-256 b5491c232d74f3de... (run 023, and again in run 025) |
| 1.3 | `git worktree add ../dmap-1.3 e7ba488 && cd ../dmap-1.3 && make gds` | `build/dmap/final.def`, SHA-256 2c1a3e10... (runs 020 and 021) |
| 1.2 | `git worktree add ../dmap-1.2 e22dd25 && cd ../dmap-1.2 && make gds` | `build/dmap/final.def`, SHA-256 909bca93...daab0d2 (run 018) |
| 1.0 and 1.0.1 | `git worktree add ../dmap-1.0 d35b50f && cd ../dmap-1.0 && make gds` | `build/dmap/final.def`, SHA-256 71b90d09...711794d6 (runs 013 and 015) |
| 1.1 | `git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout` | release 1.0's layout, then the ECO: `build/eco/final.def`, SHA-256 764c2280...71dc08 (runs 016 and 018) |

## Targets and results

Release 1.5's figures come from run 025 (commit 423cf46), and release 1.4's
from run 023, which run 025 repeated with the same figures. Targets are the
specification's, the plan's, or those of the release (marked).

| target | specification, plan or release | release 1.5 (run 025) | release 1.4 (run 023) | source |
|---|---|---|---|---|
| STATUS[16] FRAME_DONE | set with the OUT_FRAMES change, W1C with set winning, cleared by `rst_n` only (release 1.5) | 12 of 12 bench runs with the `frame_done` case (Verilator, sign-off); register file and checksum unit benches cycle by cycle; every fault patch caught | not present | sign-off; `make frame-done-unit`, `frame-done-bench-bad`, `frame-done-unit-bad` |
| metal-only change | no cell added, removed, moved or resized; at most 37 rerouted nets (release 1.5) | 0, 0, 0, 0; 32 nets rerouted, those whose pins changed; ports, pins, outline, placement, base layers and the tree but the new gate and flop unchanged | | sign-off `frozen`, `goals` |
| equivalence | ECO netlist equal to the patched RTL (release 1.5) | proved: sign-off's equiv (ECO netlist against the patched synthesis) and rtl; the project's two proofs (patched synthesis against the RTL, ECO netlist against that synthesis) | proved | sign-off; `make frame-done-equiv` |
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +21.2 ps at SS, +187.5 ps at TT, +222.1 ps at FF (func); +539.1 ps at SS (shift) | +21.2, +187.5, +222.0; +539.1 ps | sign-off |
| hold | no negative slack at any corner | +9.9 ps (FF), +19.9 ps (TT), +33.4 ps (SS), the same in func and shift | +9.6, +19.9, +33.4 ps | sign-off |
| the ECO's own paths | setup and hold met without new cells (release 1.5) | setup +80.5 ps at SS (gate enable), +85.9 ps (answer bit 16), +130.6 ps (store); hold +31.7 ps at FF (answer), +42.4 ps (enable) | | flow's extraction (`eco/frame_done.tcl`) |
| cost of a spare on a path | estimate 40 to 50 ps at SS (plan) | 44.1 ps for the select on the answer path at SS; 146 ps for the store's two inverters with 340 um of wire | estimate | flow's extraction |
| clock skew | within 1 ps of release 1.4's (release 1.5) | 40.24 ps (40.2 against releases 1.2 and 1.3's 40 ps, still listed); mean insertion 354 ps at SS | 40.24 ps | sign-off |
| register spread and macro leads, routed | within 1 ps of release 1.4's (release 1.5) | within 0.52 ps: spread 38.4 ps at SS and 25.5 ps at FF; leads 119.9 to 158.0 ps at SS and 58.8 to 74.2 ps at FF | the same | own script (`make frame-done-clock-tree`) |
| register spread and macro lead, tree stage | at most 20 ps at SS; about 100 ps at SS and at least 60 ps at FF (plan) | the tree is release 1.4's | 19.9 ps at SS; 128.7 to 160.2 ps at SS, 59.9 to 75.5 ps at FF, **bank 0 0.1 ps short** | flow's tree report |
| port skew | at most 20.7 ps | 12.3 ps (func, SS) | 12.3 ps | sign-off |
| whole block power, idle and 60p shares of 120p | at most 15% and 60% (release 1.3 target) | 9.0% and 54.7% (5.29 and 32.31 of 59.01 mW, standard cells and the macros' views at TT) | 9.0% and 54.7% (59.01 mW at 120p) | own script |
| idle and 60p power, standard cells | at most 15% and 60% of 120p; idle 10% planned | 10.4% and 55.8% (2.97 and 15.89 of 28.50 mW); **idle over the plan's 10%**, still listed | 10.4% and 55.8% (28.50 mW at 120p); **idle over the plan's 10%** | own script |
| power at TT, sign-off workload | at most 115 mW (release 1.3 target) | 98.1 mW, of which 69.6 mW macros (30.6 mW of views plus the specification's 39 mW of estimates) | 98.1 mW | sign-off |
| gated flops; macros behind a gate | at least 95% with the new flop; 18 of 18 | 97.3% (9,177 of 9,435, the new flop gated), 95.7% with the 159 unused spare flops; 18 of 18 | 97.3% (9,176 of 9,434); 18 of 18 | own script |
| SLVT share | at most 35% of cells | 28.7% (16,858 of 58,808; the 14 used spares are LVT) | 28.7% | own script |
| IR drop | at most 3% per rail | 1.21% (8.45 mV), fed along the block's M9 power pins | 1.21% | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (72,614 stock) | 0 (72,604) | sign-off |
| LVS | pass | pass (metal traced to the cells' pins) | pass | sign-off |
| scan | 16 chains within 5%, unchanged; macros quiet in shift | 16 chains of 588 to 589 flops (0.2%), unchanged; every chain shifts a pattern; 0 of 18 macros clocked or enabled | the same | own scripts |
| spare cells | the used ones listed apart, every other spare tied, unloaded and fixed (release 1.5) | 14 used, 1,186 unused all tied, unloaded, fixed and on release 1.4's places; farthest site 29.38 um from a cluster | 1,200 unused | own script (`make frame-done-spares`) |
| throughput and latency | as release 1.4's | 1,351.4 Mpixel/s; TAPS/2 + 2 lines plus 59 cycles (5 cycles to spare) | the same | bench `workload`, `p60` |
| bench on the netlists | every run passes | 24 of 24 four-state runs of the patched bench on the patched synthesis and the ECO netlist; sign-off's gatesim 24 of 24 | 24 of 24 | sign-off `gatesim`; `make frame-done-netlist-bench` |
| coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 100% and 100%; 29 of 30 and 19 of 20 (the same two survivors) | the same | sign-off |
| hand-off views | Liberty agrees with the block | 40 figures within 0.47 ps; LEF on the frozen outline | the same | own scripts (`make frame-done-views-check`) |
| rebuild | the same `final.def` from a clean checkout | 208a5081... three times (runs 024, 025) | b5491c23... | runs 023 to 025 |
| outline, pins, macros | frozen | unchanged: 416.88 x 209.52 um, release 1.0's pins and macros | the same | sign-off `frozen` |

## Closed

- Release 1.5, STATUS[16] FRAME_DONE, as a metal-only ECO (run 025): the
  plan's Frame-done event section (nets, spares, clusters, clock, expected
  margins, what a miss is mended with, the bound on rerouted nets), read by
  a reader with no part in it (review rows H1 to H8, fixed in the
  documents); the patches in `eco/` for the RTL, the testbench and model,
  and the cases with the new `frame_done` case; `eco/frame_done.tcl` on
  release 1.4's routed database, with the same `final.def` in three builds;
  `signoff/dmap_frame_done.toml` with its `[frozen]` table and goals, signed
  off from a clean checkout; the interface description's Frame done section
  with the software sequence and its race; the integration notes' worked
  example of a spare ECO; the spare list with the used spares marked; the
  hand-off views of the ECO layout.
- Checks for an ECO: the spare report with a list of used spares (`make
  frame-done-spares`, two damaged inputs), the clock figures of a routed
  layout against its start (`make frame-done-clock-tree`, one damaged
  input), the equivalence of a layout netlist with another synthesis (`make
  frame-done-equiv`, one damaged netlist), the register file's and the
  checksum unit's benches cycle by cycle (`make frame-done-unit`, four fault
  patches).
- Release 1.4 (run 023, repeated in run 025): spare cells, macros held off in
  shift, register spread at its cause, laid out anew and signed off.
- Specification, interface description, design review and integration
  notes (`doc/`), the RTL, the flow, and the project's own checks, each seen
  to fail on a damaged input.

## Open items and known weaknesses

Nothing of the specification is open. Three figures of release 1.4's own
targets are missed by a fraction, and release 1.5, which cannot change a
tree or a threshold, keeps them; the next re-layout takes them up. These
weaknesses are known and listed here so that a reader can weigh them:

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
- **Spares.** A spare cost 44.1 ps on the path that it joined at SS in
  release 1.5, within the plan's estimate, so a fix on a path with less
  slack needs a spare beside its cells or a base-layer change. A long wire
  needs spare inverters as repeaters, 146 ps for 340 um. The farthest site
  is 29.38 um from a cluster, 0.62 um inside the reach; release 1.5 used 6
  of the 15 cells of the cluster under the APB pins.
- **Release 1.5's frame-done cycle at the ports.** The top-level bench
  holds FRAME_DONE to OUT_FRAMES in both orders of reading but cannot see
  the exact cycle of the set, nor a set and a clear in one cycle; the
  register file's unit bench checks both cycle by cycle, and the sign-off
  command's mutants count the top-level bench alone. In the four-state runs
  none of the 20 writes of 1 at a frame's end met the store's cycle.
- **Release 1.5's netlist names.** The new register is the spare flop
  `spare_c10_r16_flop_0`, not `u_regs.frame_done_q`, and it holds the
  complement at its output. The equivalence proofs pair it by behaviour.
- **Release 1.5's clock leaf.** The new gate's 13 um branch delays the 100
  sinks of `clknet_leaf_54_clk` by up to 4 ps at SS; the port registers'
  largest offset from the mean at FF grew from 4.7 to 5.9 ps in the routed
  extraction (not a target).
- **Macro leads on the routed layout.** The flow's tree report, at the tree
  stage, puts bank 0 at 59.9 ps at FF. The routed layout with its own
  extraction (`make frame-done-clock-tree`, both releases) gives 58.8 to
  74.2 ps at FF, with line store 2 at 58.8 ps and bank 0 at 65.1 ps. Hold
  repair covers the macros' inputs, and sign-off's hold passes.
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
- **Bench time.** The sign-off command noted 59 to 63 s for the twelve bench
  runs of each release in the CI run of 423cf46, with the release run
  beside it, over the 40 s that it asks; release 1.5's twelve runs took 35 s
  against release 1.4's 38 s, one after the other under the same load.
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
| `signoff/` | the sign-off configurations (`dmap.toml`, release 1.5's `dmap_frame_done.toml`) and the specification's locked limits |
| `eco/` | release 1.5: the patches on the locked sources, the ECO script on release 1.4's database, the used spares, the fault patches, and their make rules |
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
  mutants) on both configurations side by side, the flow at full size from
  synthesis to GDS, the early sign-off checks on the placed layout, the
  floorplan and routing checks, the spare report and its two damaged
  copies, the scan shift simulation with the macro count and the resets
  after the test, and its three damaged copies, the bench runs four-state
  on the synthesized and routed netlists, the two damaged copies that the
  four-state bench must fail, equivalence of the netlists with the RTL, and
  release 1.5: its bench and cases, its unit benches, the fault patches, the
  ECO layout with its route, spare, clock and equivalence checks and their
  damaged inputs. `.ci/run` installs what it needs and calls it; with an
  empty HOME, in a clean clone of commit 423cf46, it passed 43 of 43
  targets in 53 minutes beside the release run, and in a clean clone of
  62573bd 43 of 43 in 48 minutes on an otherwise idle machine, over the 30
  minutes that CI aims at (the function checks of both configurations take
  15 of them). The commits after 62573bd change documents alone.
- `make netlist-bench` runs the twelve bench runs four-state on the
  synthesized and the routed netlist of a layout (`make netlist-bench-bad`
  must fail on a damaged netlist). `make ci` and `make signoff` run it.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/dmap.toml` and then the project's own
  measurements and the four-state bench runs on both netlists, holds the
  views against the block and adds the power reports to the views, and
  then does the same for release 1.5's ECO (`make frame-done-signoff`).
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command took 85 minutes in run 023, and 84 and 77 minutes for
  releases 1.4 and 1.5 in run 025; the three power simulations
  can be started beside it once the GDS exists (runs 020 and 023 did so).
- `make frame-done-layout` builds release 1.5's ECO layout (release 1.4's
  first where it is absent), `make frame-done-signoff` signs it off with its
  measurements, and `make frame-done-views`, `frame-done-spares`,
  `frame-done-spare-list`, `frame-done-clock-tree`, `frame-done-equiv` and
  `frame-done-picture` run the single steps. `make frame-done-bench` runs
  the patched bench in Verilator.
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
