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

Release 1.7 adds `dmap_taps4`, the derivative for the chip's lower-cost
variant: the same RTL built at TAPS = 4 (an 8-tap horizontal and a 4-tap
vertical filter), with 12 macros instead of 18, the same throughput, a
latency of 4 input lines plus 53 cycles, in its own outline of 278.42 x
177.12 um. Both blocks are built from one flow library with settings per
block (`make BLOCK=dmap` or `make BLOCK=dmap_taps4`), and `dmap` was laid
out and signed off again, because the flow now keeps each macro's clock
gate beside its tap buffer.

![Release 1.7 at one scale: dmap (left, 416.88 x 209.52 um) and dmap_taps4 (right, 278.42 x 177.12 um), routed, each macro's clock gate, tap buffer and pin buffer in green](runs/030-release-1.7-both.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.7 `dmap_taps4` | 54d9778 | `signoff/dmap_taps4.toml` | run 030, the TAPS = 4 derivative in its own outline (trials in run 028) | SIGNOFF PASS, 28 checks |
| 1.7 `dmap` | 013f37d | `signoff/dmap.toml` | run 029, laid out again with each macro's gate beside its tap buffer | SIGNOFF PASS, 28 checks |
| 1.6 | 1d30325 | `signoff/dmap.toml` | run 027, laid out anew with FRAME_DONE in the RTL | SIGNOFF PASS, 28 checks |
| 1.5 | 423cf46 | `signoff/dmap_frame_done.toml` at that commit | run 025, metal-only ECO on 1.4's routed database | SIGNOFF PASS, 29 checks |
| 1.4 | 360b888 | `signoff/dmap.toml` | run 023, laid out anew with the spare cells and the macros held off in shift | SIGNOFF PASS, 28 checks |
| 1.3 | e7ba488 | `signoff/dmap.toml` | run 020, laid out anew with the macros' clocks gated | SIGNOFF PASS, 28 checks at the time |
| 1.2 | e22dd25 | `signoff/dmap.toml` | run 018, laid out anew with the checksum in the RTL | SIGNOFF PASS, 28 checks at the time |
| 1.1 | 5631bb8 | `signoff/dmap_checksum.toml` at that commit | run 016, ECO on 1.0.1's database | SIGNOFF PASS, 29 checks at the time |
| 1.0.1 | d35b50f | `signoff/dmap.toml` | run 015, the same `final.def` as 1.0 | SIGNOFF PASS, 29 checks at the time |
| 1.0 | 6056382 (the `--release` run at d623879) | `signoff/dmap.toml` | run 013 | SIGNOFF PASS, 29 checks at the time |

The lock holds the specification's limits of both blocks and release 1.5's
testbench and cases (with the `frame_done` case), and the sign-off
command's lock check holds the project's copies equal to them. It no longer holds the RTL.
Earlier releases still rebuild their layouts from their commits, but their
sign-off now fails its lock check where their testbenches or cases differ
from the locked ones. Their verdicts above are those of their own runs.

**Status: release 1.7 is signed off, both blocks.** `make BLOCK=dmap_taps4
signoff SIGNOFF_FLAGS=--record` from a clean checkout of 54d9778 built the
derivative from synthesis to GDS (`final.def` SHA-256 515d3ebf..., the same
as trial J of run 028) and passed the whole sign-off command (SIGNOFF PASS,
28 checks, the lock included) and the project's own measurements (run 030).
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 013f37d did
the same for `dmap` (`final.def` 60fff5e9..., SIGNOFF PASS, 28 checks, run
029). Two targets of the derivative are missed and listed: its aspect is
1.59:1 against the specification's 2:1, because no outline near 2:1 can
hold the line macros upright and the router cannot reach a turned macro's
pins (three arrangements judged, run 028), and its idle share is 10.9%,
within the specification's 15% but over the plan's 10%. The figures below
come from runs 029 and 030 unless a row names another run. The commits
after 54d9778 change documents and records, and one line of the Makefile
(3bf5d1e) so that a make of one block that calls make for the other (`make
ci`) no longer hands it its own sources and defines; a make of one block,
as in the release runs, builds exactly as before. The commits after eafb2a4
correct the documents at ten places and make three of the project's own
checks fail on a missing input (below, Closed); neither changes a layout,
and both `final.def` files built from 889f27e are the release runs'.

Each release rebuilds from a worktree of its commit, beside the locked
limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.7 `dmap_taps4` | `make BLOCK=dmap_taps4 gds` in a clean checkout of 54d9778 or of any later commit so far | `build/dmap_taps4/final.def`, SHA-256 515d3ebf7f7313f6... (trial J of run 028 and run 030) |
| 1.7 `dmap` | `make gds` in a clean checkout of 013f37d or of any later commit so far | `build/dmap/final.def`, SHA-256 60fff5e9ee4a5af1... (trials dmap-b and dmap-c, run 029) |
| 1.6 | `git worktree add ../dmap-1.6 0b08516 && cd ../dmap-1.6 && make gds` | `build/dmap/final.def`, SHA-256 77f58582203859a1... (trial r7 of run 026, run 027 and the CI run of 6319791) |
| 1.5 | `git worktree add ../dmap-1.5 423cf46 && cd ../dmap-1.5 && make frame-done-layout` (builds release 1.4's layout first) | `build/frame_done/final.def`, SHA-256 208a5081c41e5361... (three builds, runs 024 and 025) |
| 1.4 | `git worktree add ../dmap-1.4 360b888 && cd ../dmap-1.4 && make gds` | `build/dmap/final.def`, SHA-256 b5491c232d74f3de... (run 023, and again in run 025) |
| 1.3 | `git worktree add ../dmap-1.3 e7ba488 && cd ../dmap-1.3 && make gds` | `build/dmap/final.def`, SHA-256 2c1a3e10... (runs 020 and 021, and again in run 026) |
| 1.2 | `git worktree add ../dmap-1.2 e22dd25 && cd ../dmap-1.2 && make gds` | `build/dmap/final.def`, SHA-256 909bca93...daab0d2 (run 018) |
| 1.0 and 1.0.1 | `git worktree add ../dmap-1.0 d35b50f && cd ../dmap-1.0 && make gds` | `build/dmap/final.def`, SHA-256 71b90d09...711794d6 (runs 013 and 015) |
| 1.1 | `git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout` | release 1.0's layout, then the ECO: `build/eco/final.def`, SHA-256 764c2280...71dc08 (runs 016 and 018) |

## Targets and results

Targets are the specification's, the plan's, or those of a release
(marked). Own scripts are listed in `checks/README.rst`.

### dmap_taps4, release 1.7 (run 030, commit 54d9778)

| target | specification, plan or release | dmap_taps4 (run 030) | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS from a clean checkout, the lock included | **SIGNOFF PASS**, 28 checks | sign-off |
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup **+47.6 ps** at SS, +216.9 ps at TT, +246.1 ps at FF (func); +561.6 ps at SS (shift) | sign-off |
| hold | no negative slack at any corner | +11.0 ps (FF), +19.8 ps (TT), +33.2 ps (SS) | sign-off |
| die area | at most 49,500 um2, 62% utilization within half a point | 49,314 um2 (278.42 x 177.12 um); 62.3% at the floorplan | sign-off; floorplan log |
| aspect | about 2:1 | **1.59:1, missed**: no outline near 2:1 holds the line macros upright, and no pin of a turned macro can be reached (run 028, three arrangements; `tb/pending`) | runs 028, 030 |
| first synthesis | plan: about 27,000 cells, 4,000 um2 | 31,815 cells, 4,730 um2 (plan corrected) | run 028 |
| throughput, latency | at least 1,188 Mpixel/s; 4 lines plus 64 cycles, at 120p and 60p | 1,351.4 Mpixel/s; 4 lines plus 53 cycles (11 to spare) | bench `workload`, `p60` |
| coverage, mutants | 90% of lines and branches (aim 100%); 85% and 70% (aim 29 of 30, 19 of 20) | 100% and 100%; 29 of 30 and **18 of 20** (survivor 108 unreachable by any input, by reasoning) | sign-off |
| bench on the netlists | every run passes | 24 of 24 four-state on both netlists; gatesim 24 of 24 | `make netlist-bench`; sign-off |
| clock skew; register spread | at most 40 ps; tree report at most 20 ps; `make clock-tree` within a few ps | 31.5 ps; 18.4 ps; 31.7 ps routed | sign-off; flow; own script |
| macro lead | at least 60 ps at FF routed, about 100 ps at SS | 62.1 to 81.0 ps at FF, 135.2 to 167.6 ps at SS, routed | own script (`make clock-tree`) |
| gate beside tap buffer | checked after legalizing, fails on a parted pair | at most 3.0 um (limit 8 um); `make macro-taps-bad` fails on a 40 um pair | flow; own script |
| port skew | at most 20.7 ps | 13.9 ps | sign-off |
| IR drop | at most 3% | 1.41% (9.87 mV) | sign-off |
| DRC, LVS, equivalence | pass | 0 judged markers (42,659 stock); pass; pass | sign-off |
| sign-off workload power | at most 80 mW (release target) | 76.1 mW, of which 57.0 mW macros | sign-off |
| standard-cell idle, 60p | at most 15% (plan 10%), at most 60% of 120p | **10.9%** (plan missed) and 56.0% (2.08 and 10.68 of 19.08 mW); whole block 7.9% and 54.2% | own script |
| gated flops; macro clocks | at least 95%; 12 of 12 | 96.1% (6,135 of 6,381); 12 of 12 | own script |
| SLVT share | at most 35% | 17.1% | own script |
| scan | 16 chains within 5%, lockup latch, macros quiet in shift | 16 chains of 398 to 399 (0.3%), one lockup latch, 12 macros quiet | own scripts |
| hold buffers | at most 2,000 (aim) | 1,926 | own report |
| layout growth | about 20% | 19.5% without the spares (31,803 to 38,004 cells) | `make growth` |
| spare cells | every site within 30 um of a cluster | 44 clusters of 15, farthest site 29.70 um; `doc/spare_cells_taps4.csv` | own script |
| hand-off views | Liberty agrees with the block | 40 figures within 0.47 ps; LEF on the outline | own scripts |
| rebuild | the same `final.def` from two clean builds | 515d3ebf... in trial J (run 028) and run 030 | runs 028, 030 |

### dmap, release 1.7 (run 029, commit 013f37d) against release 1.6 (run 027)

| target | specification, plan or release | release 1.7 (run 029) | release 1.6 (run 027) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | SIGNOFF PASS, 28 checks | sign-off |
| clock `clk` | 0.740 ns at SS, 5% OCV; at least release 1.4's +21.2 ps | setup **+40.5 ps** at SS, +160.6 ps at TT, +201.4 ps at FF; +383.0 ps at SS (shift) | +36.4, +167.5, +205.4; +384.5 ps | sign-off |
| hold | no negative slack | +8.9 ps (FF), +20.6 ps (TT), +30.5 ps (SS) | +10.4, +20.6, +28.1 ps | sign-off |
| clock skew | at most 40 ps | 31.32 ps; mean insertion 424.5 ps at SS | 33.63 ps; 421.5 ps | sign-off |
| register spread | routed within a few ps of sign-off; tree report at most 20 ps | 34.95 ps at SS routed; 16.5 ps in the tree report | 34.9 ps; 16.5 ps | own script; flow |
| macro lead | at least 60 ps at FF routed | 62.19 to 76.35 ps at FF; 125.9 to 160.4 ps at SS | 62.8 ps at least | own script |
| gate beside tap buffer | together after legalizing (release 1.7) | at most 4.0 um; line store 8's buffer moved back from 52.0 um | 52.0 um at most | flow; own script |
| port skew | at most 20.7 ps | 16.1 ps | 16.4 ps | sign-off |
| Liberty clock to `m_axis_tdata[0]`, SS late | 593 ps held by releases 1.2 to 1.4 (not a release 1.7 target) | **614.4 ps** (listed in `tb/pending`) | 603.8 ps | own script (`make views-check`) |
| idle and 60p power, standard cells | at most 15% and 60% of 120p; idle at most 10% (plan) | 8.4% and 54.7% (2.43 and 15.82 of 28.94 mW); whole block 8.0% and 54.2% | 8.3% and 54.7% | own script |
| power at TT, sign-off workload | at most 115 mW (release 1.3 target) | 98.6 mW, of which 69.6 mW macros | 98.7 mW | sign-off |
| gated flops; macros behind a gate | at least 95%; 18 of 18 | 97.3% (9,177 of 9,435); 18 of 18 | the same | own script |
| SLVT share | at most 35% | 19.4% | 22.1% | own script |
| hold buffers | at most 3,000 (plan) | 2,659 | 2,612 | own report |
| layout growth | about 20% | 20.9% without the spares (49,276 to 59,561) | 20.0% | `make growth` |
| IR drop | at most 3% | 1.70% (11.92 mV) | 1.75% | sign-off |
| DRC; LVS; equivalence | no class beyond a stock block's; pass; pass | 0 judged (76,166 stock); pass; pass | 0 (76,705); pass; pass | sign-off |
| scan | 16 chains within 5%; macros quiet | 16 of 588 to 589; 18 macros quiet | the same | own scripts |
| spare cells | every site within 30 um | 80 clusters of 15, farthest 29.38 um | the same | own script |
| throughput and latency | at least 1,188 Mpixel/s; 7 lines plus 64 cycles | 1,351.4 Mpixel/s; 7 lines plus 59 cycles | the same | bench |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | the same | sign-off |
| bench on the netlists | every run passes | 24 of 24; gatesim 24 of 24 | the same | own; sign-off |
| hand-off views | Liberty agrees with the block | 40 figures within 0.58 ps | within 0.58 ps | own scripts |
| rebuild | the same `final.def` | 60fff5e9... in trials dmap-b, dmap-c and run 029 | 77f58582... | runs 029 |
| outline, pins, macros | frozen | unchanged: 416.88 x 209.52 um, release 1.0's pins and macros | the same | sign-off |

## Closed

- After release 1.7: the interface description, the plan and the
  integration notes now say what the design does where they said otherwise
  or left it open: when a frame whose last row is short closes, TDATA in
  the cycle in which a core reset clears TVALID, STATUS.FRAME, a TUSER in
  the dropped tail of a long line, APB accesses across `rst_n`, how latency
  is counted, vertical blanking, LINE_PERIOD during a frame's first line,
  and the power grid as built. The routing check fails on a missing routing
  report or pending list (it read a pending list that does not exist and
  skipped a missing report), the power reports' lookup of sign-off
  parasitics fails on a missing DEF or an unreadable run report, and the
  views check fails on a clock latency that a Liberty view does not give;
  each is seen to fail on a damaged input.
- Release 1.7 (runs 028 to 030): the TAPS = 4 derivative `dmap_taps4` as a
  second block from the same RTL (define `DMAP_TAPS=4`), testbench and flow
  library, with settings, floorplan, clock and ECO settings per block
  (`blocks/`); its own case set at TAPS = 4 from the committed generators
  and model (`tests/cases/taps4/`), which a TAPS = 10 build fails (`make
  bench-wrong-taps`); its first synthesis, three outline trials, the
  standing outline at 62.3% inside the die limit, a reader's review of its
  floorplan, grid and clock decisions before the judging trial (review rows
  D1 to D10); signed off from a clean checkout. For both blocks the flow
  now keeps each macro's gate beside its tap buffer after legalizing and
  fails a stage where a pair is parted (release 1.6's listed weakness), and
  `dmap` was laid out and signed off again; in the derivative the delay
  cells serve hold repair alone and the scan enable tree reaches every load
  on its net (release 1.6's other listed weakness).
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

Nothing of the specification's sign-off is open for either block. Two
targets of the derivative are missed: the aspect (1.59:1 against about
2:1, listed in `tb/pending` with its cause) and the plan's 10% idle share
(10.9%, within the specification's 15%). `tb/pending` also lists one figure
of `dmap` that earlier releases held: clock to `m_axis_tdata[0]` in the
Liberty view at SS is 614.4 ps against the 593 ps of releases 1.2 to 1.4
(479.3 ps in release 1.4), since the output registers are clocked later in
the deeper tree; the port budgets hold. These weaknesses are known and
listed here so that a reader can weigh them:

- **Turned macros.** The kit's fakeram views put every pin on the west edge
  under an M4 obstruction of the whole macro, so a turned macro's pins have
  no access point (860 of them in trial A, run 028); this is what keeps the
  derivative from 2:1. A macro view with pin access from a horizontal edge
  would allow it.
- **The derivative's idle share.** The clock tree above the gates (about
  1.3 mW) and the copies of the tree for the macros' taps (0.24 mW) make
  most of its 2.1 mW idle, as in `dmap`, against a 120p figure two thirds
  of `dmap`'s. No attempt was made to lower them in release 1.7.
- **The derivative's macro leads** come from four cells ahead of the
  register tree, which the macros' branch bypasses. Paths into the macros'
  inputs and into their gates' enables pay that delay at SS, and the read
  data's hold at FF rests on the typical-only SRAM view (review rows D6 and
  D7). The smallest lead at FF is 62.1 ps, 2.1 ps above the limit.
- **Mutant 108 of the derivative** (the vertical decimator's `source` reset
  value inverted) survives; the first row of every frame writes `source`
  before any read, which is reasoning, not a proof.
- **Delay cells in `dmap`.** `dmap` keeps release 1.6's repair: the kit's
  delay cells are freed for every repair step, so placement's repair took
  565 of them as plain buffers, on `scan_en` among others, and the scan
  enable tree reaches 5,501 loads, with 4,042 scan enables behind the
  repair's cells at its leaves. Sign-off's electrical and timing checks
  pass, and the scan shift simulation shifts every chain. Trials r8 to r10
  (run 026) that changed this each missed another target, so `dmap` keeps
  r7's flow; the derivative uses the delay cells for hold alone.
- **Gated share with spares.** Counting the unused spare flops, 94.8% of
  the derivative's flops would sit behind gates (95.6% in `dmap`); the
  check leaves them out.
- **Register to register hold.** In `dmap`, 2,007 of the 2,659 hold
  buffers delay register to register paths (950 of the derivative's 1,926),
  which miss by the 5% OCV on the deep tree below its first split at FF
  more than by skew; the tree's depth, not its spread, sets that class.
- **Mean insertion delay.** 424.5 ps at SS in sign-off for `dmap`, against
  354 ps in release 1.4: the folded RTL's first tree was already about 50
  ps deeper (trial f0, 402 ps), and the balance slows the early groups; the
  derivative's is 428.1 ps with its four cells ahead of the tree. The
  Liberty views carry both to the chip.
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
  release had, neither able to change an output (run 013), in both blocks. No mutant fell
  on the new term of a macro wrapper; the scan shift simulation covers it.
  The sign-off command's rtl check compares with `scan_en` at 0 only.
- **Regions.** The egress and checksum regions guide global placement only;
  the final database has no regions.
- **Macro power.** The macros have typical-only abstract views, so their
  power is an estimate, and sign-off adds the specification's 39 mW of
  per-macro estimates whatever the activity.
- **Glitch power** is left out: the activity comes from simulations without
  cell delays.
- **Sampled checks.** The layout deck ran on 177 of `dmap`'s 882 windows and
  101 of the derivative's 504,
  as the sign-off command draws them, and its rtl check leaves some compare
  points to random cycles.
- **Damaged netlists** end undecided in the equivalence check rather than
  with a counterexample, the synthesized and the layout one alike, at five
  minutes as at one (the budget that CI now gives them). The check still
  fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 38.3 ps (`dmap`) and 35.6 ps
  (`dmap_taps4`) against the kit's 60 ps (runs 029, 030).
- **Bench time.** The sign-off command noted 58 s for `dmap`'s twelve bench
  runs in run 029, on a machine loaded with both releases, and 42 s in the
  CI run of 0b08516 on an otherwise idle machine, over the 40 s that it
  asks; the derivative's runs drew no note in run 030.
- **Not visible at the ports.** That the input is ignored for four cycles
  after `rst_n` rises cannot be seen at the ports, since RUN is 0 after a core
  reset. The ingress's own unit bench does not check NO_SOF after a timeout;
  the top-level `timeout_last_slot` run does.
- **Views check** compares four ports of the Liberty views with the block's
  own timing, not every arc.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, with the derivative's part), the interface description (`interface.rst`), the design review, integration notes, the generated spare lists (`spare_cells.csv`, `spare_cells_taps4.csv`) |
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top, with TAPS from the define `DMAP_TAPS` (10 when not given) |
| `model/` | the bit-exact reference model, the table generator and the model's self-test |
| `tb/`, `tests/` | the top-level testbench, its runs (`tests/cases/`, the derivative's under `tests/cases/taps4/`), unit testbenches, scan and power harnesses |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | the flow library: the layout scripts, stage by stage, and the kit settings (`flow/config.mk`) |
| `blocks/` | each block's settings by stage (`settings.mk`) and its floorplan (`floorplan.tcl`; `dmap`'s frozen pins in `blocks/dmap/pins.tcl`) |
| `designs/` | the derivative's design description (`dmap`'s is `design.json`) |
| `checks/` | the project's own measurements: scan (with the macros in shift), gated flops, SLVT share, spare cells, clock figures of the routed layout, hold buffers, power, the hand-off views |
| `signoff/` | the sign-off configurations (`dmap.toml`, `dmap_taps4.toml`) and the specification's locked limits |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `sim/` | simulation models of the macros and the clock gate cell |
| `formal/` | the proof that detail recovery without `second_line` is unchanged |

## Building and testing

The tools are listed with their versions, and the step each one runs, in
`tools/README.rst`. The project also needs the machine's `signoff` command,
which is its sign-off: only a run that ends in SIGNOFF PASS is signed off.

Every target builds one block: `make BLOCK=dmap` (the default) or `make
BLOCK=dmap_taps4`, with results under `build/BLOCK/`.

- `make ci` is the test command. It checks both case sets against the
  generators and that a TAPS = 10 build fails the derivative's runs, builds
  both layouts to GDS side by side (8 threads each), and then runs for each
  block: the model's self-test, the twelve bench runs, the four fault
  patches of FRAME_DONE against the top-level bench and the unit benches,
  the unit benches (those that take TAPS also at the block's TAPS), the
  four-state runs and check after reset with their damaged copies, the
  sign-off command's function checks (lock, design, bench, coverage,
  mutants), synthesis and placement, the early sign-off checks, the
  floorplan and routing checks and their damaged inputs, the macro tap
  check and its damaged input, the spare report, the scan shift simulation
  and its three damaged copies, the bench runs four-state on both netlists
  and a damaged netlist, and equivalence of both netlists with the RTL and
  two damaged netlists. The routing check's damaged inputs are a net
  without wires, a removed routing report and a missing pending list, and
  `make power-parasitics-bad` (once) requires the power reports' lookup of
  sign-off parasitics to fail on a missing DEF and a damaged run report.
  `.ci/run` installs what it needs and calls it; with an empty HOME and an
  otherwise empty environment it passed 68 of 68 targets in a clean clone
  of 889f27e in 39 minutes on an otherwise idle machine (the two blocks'
  layouts 4 minutes side by side, their sign-off function checks 8 minutes
  side by side), and both `final.def` files equal the release runs'
  (60fff5e9... and 515d3ebf...). The commits after 889f27e change
  documents alone.
- `make netlist-bench` runs the twelve bench runs four-state on the
  synthesized and the routed netlist of a layout (`make netlist-bench-bad`
  must fail on a damaged netlist). `make ci` and `make signoff` run it.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/BLOCK.toml` and then the project's own
  measurements and the four-state bench runs on both netlists, holds the
  views against the block and adds the power reports to the views.
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command took 85 minutes for `dmap` (run 029) and 50 minutes for
  the derivative (run 030), side by side; the three power simulations can
  be started beside it once the GDS exists (runs 027, 029 and 030 did so).
  Release 1.7 is `make signoff SIGNOFF_FLAGS=--record` and `make
  BLOCK=dmap_taps4 signoff SIGNOFF_FLAGS=--record`, one clean checkout each.
- `make clock-tree` gives the register spread and each macro's lead on the
  routed layout with its own extraction and holds them to 40 ps and 60 ps
  at FF (`make clock-tree-bad` must fail), and `make hold-buffers` counts
  the hold buffers by endpoint class. Both run with `make measure`.
- Release 1.5 rebuilds and signs off at 423cf46, where `make
  frame-done-layout` builds its ECO layout and `make signoff` signs off
  releases 1.4 and 1.5; its ECO scripts are no longer on main.
- `make spares` checks the spare cells of the newest layout, and
  `make spare-list` writes `doc/spare_cells.csv` (or, for the derivative,
  `doc/spare_cells_taps4.csv`) from it;
  `make picture-spares` draws the routed layout with the spares
  highlighted, and `make picture-macro-clocks` the macros' clock gates,
  tap buffers and pin buffers.
- `make formal-detail` proves detail recovery without `second_line` equal to
  release 1.2's at its outputs (about 75 s; `make formal-detail-bad` must
  find a counterexample). It is not in CI.
- `make views` writes the hand-off views under `build/BLOCK/views`.
- `make BLOCK=dmap_taps4 MACRO_ARRANGEMENT=mixed place` (or `standing_west`)
  builds the derivative's rejected outline trials of run 028.
- `make cases` regenerates the tables, the scenarios, the expected outputs
  and the register reads of the bench runs from the model.
- `signoff run signoff/BLOCK.toml -D run=NAME --only ...` judges a trial
  layout built with `make BLOCK=BLOCK RUN=build/NAME gds`.

`build/` holds every result and is never committed.
