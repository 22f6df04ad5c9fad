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

STATUS[16] FRAME_DONE, a sticky event bit that rises in the cycle in which
OUT_FRAMES and OUT_CHECKSUM change and is cleared by a write of 1, lets
system software poll STATUS alone for finished frames. Release 1.5 added it
as a metal-only ECO on release 1.4's routed database. Release 1.6 has it in
the RTL and lays the block out anew in the same outline, with release 1.0's
pins, macros and grid, and uses the new layout to mend release 1.4's three
misses at their causes: each macro's clock gate now stands ahead of its tap
buffer, so an idle macro's clock branch stops, and the ECO stage balances
the clock leaves and the macros' leads on the routed extraction and drops
the hold buffers that the extraction shows needless.

![Release 1.6: the routed block with each macro's clock gate, tap buffer and pin buffer highlighted in green; eight table banks in the west, ten line stores in the east](runs/027-release-1.6.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.6 | 1d30325 | `signoff/dmap.toml` | run 027, laid out anew with FRAME_DONE in the RTL | SIGNOFF PASS, 28 checks |
| 1.5 | 423cf46 | `signoff/dmap_frame_done.toml` at that commit | run 025, metal-only ECO on 1.4's routed database | SIGNOFF PASS, 29 checks |
| 1.4 | 360b888 | `signoff/dmap.toml` | run 023, laid out anew with the spare cells and the macros held off in shift | SIGNOFF PASS, 28 checks |
| 1.3 | e7ba488 | `signoff/dmap.toml` | run 020, laid out anew with the macros' clocks gated | SIGNOFF PASS, 28 checks at the time |
| 1.2 | e22dd25 | `signoff/dmap.toml` | run 018, laid out anew with the checksum in the RTL | SIGNOFF PASS, 28 checks at the time |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` at that commit | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks at the time |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks at the time |
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks at the time |

The lock holds the specification's limits and release 1.5's testbench and
cases (with the `frame_done` case), and the sign-off command's lock check
holds the project's copies equal to them. It no longer holds the RTL.
Earlier releases still rebuild their layouts from their commits, but their
sign-off now fails its lock check where their testbenches or cases differ
from the locked ones. Their verdicts above are those of their own runs.

**Status: release 1.6 is signed off.** `make signoff SIGNOFF_FLAGS=--record`, from a clean checkout of 1d30325
beside the locked limits and testbench, built the block from synthesis to
GDS (`final.def` SHA-256 77f58582..., the same as trial r7 of run 026),
passed the whole sign-off command (SIGNOFF PASS, 28 checks, the lock
included) and the project's own measurements (run 027). Release 1.4's three
misses are closed: sign-off's clock skew is 33.6 ps against 40 ps, the
standard cells' idle share 8.3% against the plan's 10%, and every macro
leads its registers by at least 62.8 ps at FF on the routed layout's own
extraction (60.9 ps in the tree report). Hold buffers fell from 3,489 to
2,612 and setup rose from +21.2 to +36.4 ps at SS. The figures below come
from run 027 unless a row names another run; run 026 gives the trials. The
commits after 1d30325 change documents, records, the layout picture's make
rule and the growth report, not the flow's stages.

Each release rebuilds from a worktree of its commit, beside the locked
limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.6 | `make gds` in a clean checkout of 1d30325 or of any later commit so far | `build/dmap/final.def`, SHA-256 77f58582203859a1... (trial r7 of run 026, run 027 and the CI run of 6319791) |
| 1.5 | `git worktree add ../dmap-1.5 423cf46 && cd ../dmap-1.5 && make frame-done-layout` (builds release 1.4's layout first) | `build/frame_done/final.def`, SHA-256 208a5081c41e5361... (three builds, runs 024 and 025) |
| 1.4 | `git worktree add ../dmap-1.4 360b888 && cd ../dmap-1.4 && make gds` | `build/dmap/final.def`, SHA-256 b5491c232d74f3de... (run 023, and again in run 025) |
| 1.3 | `git worktree add ../dmap-1.3 e7ba488 && cd ../dmap-1.3 && make gds` | `build/dmap/final.def`, SHA-256 2c1a3e10... (runs 020 and 021, and again in run 026) |
| 1.2 | `git worktree add ../dmap-1.2 e22dd25 && cd ../dmap-1.2 && make gds` | `build/dmap/final.def`, SHA-256 909bca93...daab0d2 (run 018) |
| 1.0 and 1.0.1 | `git worktree add ../dmap-1.0 d35b50f && cd ../dmap-1.0 && make gds` | `build/dmap/final.def`, SHA-256 71b90d09...711794d6 (runs 013 and 015) |
| 1.1 | `git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout` | release 1.0's layout, then the ECO: `build/eco/final.def`, SHA-256 764c2280...71dc08 (runs 016 and 018) |

## Targets and results

Release 1.6's figures come from run 027 (commit 1d30325), release 1.5's from
run 025 (423cf46) and release 1.4's from run 023 (360b888). Targets are the
specification's, the plan's, or those of a release (marked).

| target | specification, plan or release | release 1.6 (run 027) | release 1.5 (run 025) | source |
|---|---|---|---|---|
| STATUS[16] FRAME_DONE | set with the OUT_FRAMES change, W1C with set winning, cleared by `rst_n` only; in the RTL (release 1.6) | `u_regs.frame_done_q`, a scan flop of the register file behind its own gate; 12 of 12 bench runs with the `frame_done` case; register file and checksum unit benches cycle by cycle; every fault patch caught | spare flop wired by the ECO, complement at its output | sign-off; `make unit`, `bench-faults`, `unit-faults` |
| equivalence | netlists equal to the RTL | proved: sign-off's equiv and rtl; the project's proofs of both netlists | proved in two steps (ECO netlist against the patched synthesis) | sign-off; `make equiv`, `equiv-layout` |
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV; setup no worse than release 1.4's +21.2 ps, aiming at +32.5 ps (release 1.6) | setup slack **+36.4 ps** at SS, +167.5 ps at TT, +205.4 ps at FF (func); +384.5 ps at SS (shift) | +21.2, +187.5, +222.1; +539.1 ps | sign-off |
| hold | no negative slack at any corner | +10.4 ps (FF), +20.6 ps (TT), +28.1 ps (SS) in func; +36.2 ps at SS in shift | +9.9, +19.9, +33.4 ps | sign-off |
| clock skew | at most 40 ps (releases 1.2 to 1.6) | **33.63 ps**; mean insertion 421.5 ps at SS | 40.24 ps | sign-off |
| register spread, routed | agrees with sign-off within a few ps (release 1.6) | 34.9 ps at SS and 22.8 ps at FF (38.8 ps at SS before the ECO's balance) | 38.4 and 25.5 ps | own script (`make clock-tree`) |
| register spread, tree stage | at most 20 ps at SS | 16.5 ps at SS, 16.4 ps at FF | release 1.4's, 19.9 ps | flow's tree report |
| macro lead | at least 60 ps at FF on the routed layout, about 100 ps at SS (plan) | at FF 62.8 to 74.7 ps routed (three macros given SLVT cells by the ECO stage) and 60.9 to 82.0 ps in the tree report; at SS 131.3 to 156.4 ps routed and 124.3 to 167.6 ps in the tree report | 58.8 to 74.2 ps routed, bank 0 59.9 ps in the tree report | own script; flow's tree report |
| Liberty clock to `m_axis_tdata[0]`, SS late | at most 593 ps (releases 1.2 to 1.4; not among release 1.6's targets) | **603.8 ps**: its register is clocked 77 ps later, and its output inverter stands 36 um away; the port budgets hold (listed in `tb/pending`) | release 1.4's, 479.3 ps | own script (`make views-check`) |
| port skew | at most 20.7 ps | 16.4 ps (func, SS); 16.8 ps at worst over modes and corners | 12.3 ps | sign-off |
| whole block power, idle and 60p shares of 120p | at most 15% and 60% (release 1.3 target) | 8.0% and 54.2% (4.75 and 32.32 of 59.61 mW, standard cells and the macros' views at TT) | 9.0% and 54.7% | own script |
| idle and 60p power, standard cells | at most 15% and 60% of 120p; idle at most 10% (plan) | **8.3%** and 54.7% (2.43 and 15.91 of 29.10 mW) | 10.4% and 55.8% (2.97 and 15.89 of 28.50 mW) | own script |
| power at TT, sign-off workload | at most 115 mW (release 1.3 target) | 98.7 mW, of which 69.6 mW macros (30.5 mW of views plus the specification's 39 mW of estimates) | 98.1 mW | sign-off |
| gated flops; macros behind a gate | at least 95%; 18 of 18 | 97.3% (9,177 of 9,435), 95.6% with the 160 spare flops; 18 of 18 | 97.3%; 18 of 18 | own script |
| SLVT share | at most 35% of cells | 22.1% (13,079 of 59,089) | 28.7% | own script |
| hold buffers | at most 3,000 (plan) | **2,612**: register to register 1,977, scan paths 378, ports 139, from macro outputs 105, macro inputs 13 | release 1.4's, 3,489 | own report (`make hold-buffers`) |
| layout growth | about 20% over synthesis (review) | 20.0% without the spares (49,276 to 59,107 cells) | 19.9% | `make growth` |
| IR drop | at most 3% per rail | 1.75% (12.24 mV), at the row ends east of bank 2, beside a copy of the tree for the macro taps (1.21% in release 1.5); the average drop is unchanged | 1.21% | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (76,705 stock) | 0 judged (72,614 stock) | sign-off |
| LVS | pass | pass | pass | sign-off |
| scan | 16 chains within 5%; macros quiet in shift | 16 chains of 588 to 589 flops (0.2%), 9,423 scan flops; every chain shifts a pattern; 0 of 18 macros clocked or enabled | 588 to 589; quiet | own scripts |
| spare cells | every site within 30 um of a cluster; every spare tied, unloaded and fixed | 80 clusters of 15, all free; farthest site 29.38 um | 14 used | own script |
| throughput and latency | at least 1,188 Mpixel/s; TAPS/2 + 2 lines plus 64 cycles | 1,351.4 Mpixel/s; TAPS/2 + 2 lines plus 59 cycles (5 to spare) | the same | bench `workload`, `p60` |
| bench on the netlists | every run passes | 24 of 24 four-state runs on the synthesized and the routed netlist; sign-off's gatesim 24 of 24 | 24 of 24 | sign-off `gatesim`; `make netlist-bench` |
| coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20; at least release 1.4's | 100% and 100%; 29 of 30 and 19 of 20 (the same two survivors) | 100% and 100%; 29 of 30 and 19 of 20 | sign-off |
| hand-off views | Liberty agrees with the block | 40 figures within 0.58 ps; LEF on the frozen outline | 40 figures within 0.47 ps | own scripts (`make views-check`) |
| rebuild | the same `final.def` from a clean checkout | 77f58582... in trial r7 (run 026), in run 027 and in the CI run of 6319791, both from clean clones | 208a5081..., three builds | runs 026, 027 |
| outline, pins, macros | frozen | unchanged: 416.88 x 209.52 um, release 1.0's pins and macros | the same | sign-off `frozen` |

## Closed

- Release 1.6 (run 027): FRAME_DONE folded into the RTL, testbench, model
  and cases (the lock's testbench and cases match); the ECO's patches,
  scripts and configuration leave main, and release 1.5 rebuilds from
  423cf46. Release 1.4's three misses closed at their causes: the clock
  skew by judging the tree on the routed extraction (leaf nets came out 2.7
  times as resistive as the tree stage's estimate) and balancing the leaf
  groups in the ECO stage; standard-cell idle by each macro's gate standing
  ahead of its tap buffer, so an idle macro's branch stops; the macro lead
  at FF by the same ECO step on the routed extraction. Hold buffers from
  3,489 to 2,612 by delay cells for the repair, scan chains from the latest
  clock leaf, and removal of the buffers that the extraction shows
  needless; setup from +21.2 to +36.4 ps, with release 1.4's loss traced to
  hold buffers put in on estimates (run 026). The plan's clock changes were
  read by a reader with no part in them before the trial that judged them
  (review rows I1 to I6).
- Release 1.5 (run 025): STATUS[16] FRAME_DONE as a metal-only ECO on
  release 1.4's routed database, signed off at 423cf46.
- Release 1.4 (run 023, repeated in run 025): spare cells, macros held off in
  shift, register spread at its cause, laid out anew and signed off.
- Specification, interface description, design review and integration
  notes (`doc/`), the RTL, the flow, and the project's own checks, each seen
  to fail on a damaged input.

## Open items and known weaknesses

Nothing of the specification or of release 1.6's targets is open.
`tb/pending` lists one figure that earlier releases held and release 1.6
misses: clock to `m_axis_tdata[0]` in the Liberty view at SS is 603.8 ps
against the 593 ps of releases 1.2 to 1.4 (479.3 ps in release 1.4), since
the output register is clocked 77 ps later in the deeper tree and its
output inverter stands 36 um away; the port budgets hold. These weaknesses
are known and listed here so that a reader can weigh them:

- **Delay cells as plain buffers, and the scan enable net.** The kit's delay
  cells are freed for every repair step, not for hold repair alone, so
  placement's repair also took 565 of them as plain buffers, on `scan_en`
  among others. The scan enable tree script traces its net through `BUF`
  and `INV` cells only, so it took those delay cells for loads: its tree
  reaches 5,501 loads, and 4,042 scan enables hang behind the repair's cells
  at its leaves. Sign-off's electrical and timing checks pass, and the scan
  shift simulation shifts every chain. Trials r8 to r10 (run 026) barred the
  delay cells outside hold repair or traced them in the tree script; each
  built a different placement that missed another target (hold buffers
  3,219 and 3,430, the tree stage's spread 20.9 and 21.3 ps, or a macro
  lead of 52.4 ps routed), so the release keeps r7's flow.
- **Tap cells in crowded channels.** With the gate at the tap point and the
  tap buffer beside it, legalizing can pull the two apart: in trial r8 the
  tap buffer of line store 1 landed 52 um from its gate and the macro's lead
  fell from 64 to 36 ps at FF. The release's placement kept every pair
  together (62.8 ps at least, routed), but the flow does not check it before
  the ECO stage. Trial r9's branch, with the tap buffer beside the macro and
  the gate driving the wire, held every lead.
- **Register to register hold.** 1,977 of the 2,612 hold buffers delay
  register to register paths, which miss by the 5% OCV on some 240 ps of
  tree below the first split at FF more than by skew; the tree's depth, not
  its spread, sets that class.
- **Mean insertion delay.** 421.5 ps at SS in sign-off, against 354 ps in
  release 1.4: the folded RTL's first tree was already about 50 ps deeper
  (trial f0, 402 ps), and the balance slows the early groups. The Liberty
  views carry it to the chip.
- **FRAME_DONE's cycle at the ports.** The top-level bench
  holds FRAME_DONE to OUT_FRAMES in both orders of reading but cannot see
  the exact cycle of the set, nor a set and a clear in one cycle; the
  register file's unit bench checks both cycle by cycle, and the sign-off
  command's mutants count the top-level bench alone.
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
- **Damaged netlists** end undecided in the equivalence check rather than
  with a counterexample, the synthesized and the layout one alike, at five
  minutes as at one (the budget that CI now gives them). The check still
  fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 38.0 ps at TT against the kit's 60 ps
  (run 027).
- **Bench time.** The sign-off command noted 42 s for the twelve bench runs
  in the CI run of 0b08516 on an otherwise idle machine and 44 s in that of
  6319791 beside the release run, over the 40 s that it asks.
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
| `checks/` | the project's own measurements: scan (with the macros in shift), gated flops, SLVT share, spare cells, clock figures of the routed layout, hold buffers, power, the hand-off views |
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
  bench runs, the four fault patches of FRAME_DONE against the top-level
  bench and the unit benches (`make bench-faults`, `unit-faults`), the unit
  benches, the four-state check after reset, the sign-off command's function
  checks (lock, design, bench, coverage, mutants), the flow at full size
  from synthesis to GDS, the early sign-off checks on the placed layout, the
  floorplan and routing checks, the spare report and its two damaged
  copies, the scan shift simulation with the macro count and the resets
  after the test, and its three damaged copies, the bench runs four-state
  on the synthesized and routed netlists, the two damaged copies that the
  four-state bench must fail, and equivalence of the netlists with the RTL.
  `.ci/run` installs what it needs and calls it; with an empty HOME it
  passed 32 of 32 targets in a clean clone of 0b08516 in 29 minutes on an
  otherwise idle machine, within the 30 minutes that CI aims at (the
  function checks take 10 of them), and in a clean clone of 6319791 in 40
  minutes beside the release run, before the damaged equivalence checks'
  budget went from five minutes to one. The commits after 0b08516 change
  documents alone.
- `make netlist-bench` runs the twelve bench runs four-state on the
  synthesized and the routed netlist of a layout (`make netlist-bench-bad`
  must fail on a damaged netlist). `make ci` and `make signoff` run it.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/dmap.toml` and then the project's own
  measurements and the four-state bench runs on both netlists, holds the
  views against the block and adds the power reports to the views.
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command took 68 minutes in run 027; the three power simulations
  can be started beside it once the GDS exists (runs 020, 023 and 027 did
  so).
- `make clock-tree` gives the register spread and each macro's lead on the
  routed layout with its own extraction and holds them to 40 ps and 60 ps
  at FF (`make clock-tree-bad` must fail), and `make hold-buffers` counts
  the hold buffers by endpoint class. Both run with `make measure`.
- Release 1.5 rebuilds and signs off at 423cf46, where `make
  frame-done-layout` builds its ECO layout and `make signoff` signs off
  releases 1.4 and 1.5; its ECO scripts are no longer on main.
- `make spares` checks the spare cells of the newest layout, and
  `make spare-list` writes `doc/spare_cells.csv` from it;
  `make picture-spares` draws the routed layout with the spares
  highlighted, and `make picture-macro-clocks` the macros' clock gates,
  tap buffers and pin buffers.
- `make formal-detail` proves detail recovery without `second_line` equal to
  release 1.2's at its outputs (about 75 s; `make formal-detail-bad` must
  find a counterexample). It is not in CI.
- `make views` writes the hand-off views under `build/dmap/views`.
- `make cases` regenerates the tables, the scenarios, the expected outputs
  and the register reads of the bench runs from the model.
- `signoff run signoff/dmap.toml -D run=NAME --only ...` judges a trial
  layout built with `make RUN=build/NAME gds`.

`build/` holds every result and is never committed.
