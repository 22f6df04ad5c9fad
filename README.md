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

Release 1.7.1 lays both blocks out again after layout faults that the
sign-off command's sampled DRC did not show: in `dmap` a power strap that
ended flush with its via to M6, and in both blocks power via pads whose
ends stood 21 nm from the next M3 wire, where the kit's rules ask 25 nm.
A check of the project's own now measures those gaps over the whole die.

![Release 1.7.1 at one scale: dmap (left, 416.88 x 209.52 um) and dmap_taps4 (right, 278.42 x 177.12 um), routed, each macro's clock gate, tap buffer and pin buffer in green](runs/031-release-1.7.1-both.png)

## Releases

| release | commit | configuration | layout | verdict |
|---|---|---|---|---|
| 1.7.1 `dmap_taps4` | 8cea1f2 | `signoff/dmap_taps4.toml` | run 032, laid out again with the M5 straps clear of the M3 tracks | SIGNOFF PASS, 28 checks |
| 1.7.1 `dmap` | 8cea1f2 | `signoff/dmap.toml` | run 031, laid out again without the halo band rows and with the M5 straps clear of the M3 tracks | SIGNOFF PASS, 28 checks |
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

**Status: release 1.7.1 is signed off, both blocks.** `make signoff
SIGNOFF_FLAGS=--record` and `make BLOCK=dmap_taps4 signoff
SIGNOFF_FLAGS=--record`, each from a clean checkout of 8cea1f2, built the
blocks from synthesis to GDS (`final.def` SHA-256 2686b41b... and
52a2b851..., the same as trials m4 and n4 of run 031) and passed the whole
sign-off command (SIGNOFF PASS, 28 checks each, the lock included) and the
project's own measurements, among them the new whole-die check of spacing
at short edges (0 markers in both). `dmap`'s layout also passed the sign-off
command's DRC in the windows of `--seed 38`, which hold release 1.7's fault.
Three targets of the derivative are missed and listed: its aspect is 1.59:1
against the specification's 2:1, because no outline near 2:1 can hold the
line macros upright and the router cannot reach a turned macro's pins
(three arrangements judged, run 028); its idle share is 11.2%, within the
specification's 15% but over the plan's 10%; and its 2,328 hold buffers
are over the plan's aim of 2,000. The figures below come from runs 031 and
032 (record 031) unless a row names another run.

Each release rebuilds from a worktree of its commit, beside the locked
limits, with `build/` linked to an empty folder:

| release | commands | result |
|---|---|---|
| 1.7.1 `dmap_taps4` | `make BLOCK=dmap_taps4 gds` in a clean checkout of 8cea1f2 or of any later commit so far | `build/dmap_taps4/final.def`, SHA-256 52a2b8511d3aaf5f... (trial n4 and run 032) |
| 1.7.1 `dmap` | `make gds` in a clean checkout of 8cea1f2 or of any later commit so far | `build/dmap/final.def`, SHA-256 2686b41be98c316f... (trial m4 and run 031) |
| 1.7 `dmap_taps4` | `make BLOCK=dmap_taps4 gds` in a clean checkout of 54d9778 or of any later commit up to d16efb0 | `build/dmap_taps4/final.def`, SHA-256 515d3ebf7f7313f6... (trial J of run 028 and run 030) |
| 1.7 `dmap` | `make gds` in a clean checkout of 013f37d or of any later commit up to d16efb0 | `build/dmap/final.def`, SHA-256 60fff5e9ee4a5af1... (trials dmap-b and dmap-c, run 029) |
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

### dmap_taps4, release 1.7.1 (run 032, commit 8cea1f2) against release 1.7 (run 030)

| target | specification, plan or release | release 1.7.1 (run 032) | release 1.7 (run 030) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS from a clean checkout, the lock included | **SIGNOFF PASS**, 28 checks | SIGNOFF PASS, 28 checks | sign-off |
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup **+55.8 ps** at SS, +215.7 ps at TT, +249.4 ps at FF (func); +569.1 ps at SS (shift) | +47.6, +216.9, +246.1; +561.6 ps | sign-off |
| hold | no negative slack at any corner | +13.0 ps (FF), +21.3 ps (TT), +35.8 ps (SS) | +11.0, +19.8, +33.2 ps | sign-off |
| die area | at most 49,500 um2, 62% utilization within half a point | 49,314 um2 (278.42 x 177.12 um); 62.3% at the floorplan | the same | sign-off; floorplan log |
| aspect | about 2:1 | **1.59:1, missed**: no outline near 2:1 holds the line macros upright, and no pin of a turned macro can be reached (run 028, three arrangements; `tb/pending`) | the same | runs 028, 030 |
| first synthesis | plan: about 27,000 cells, 4,000 um2 | 31,815 cells, 4,730 um2 (plan corrected) | the same | run 028 |
| throughput, latency | at least 1,188 Mpixel/s; 4 lines plus 64 cycles, at 120p and 60p | 1,351.4 Mpixel/s; 4 lines plus 53 cycles (11 to spare) | the same | bench `workload`, `p60` |
| coverage, mutants | 90% of lines and branches (aim 100%); 85% and 70% (aim 29 of 30, 19 of 20) | 100% and 100%; 29 of 30 and **18 of 20** (survivor 108 unreachable by any input, by reasoning) | the same | sign-off |
| bench on the netlists | every run passes | 24 of 24 four-state on both netlists; gatesim 24 of 24 | the same | `make netlist-bench`; sign-off |
| clock skew; register spread | at most 40 ps; tree report at most 20 ps; `make clock-tree` within a few ps | 29.1 ps; 18.9 ps; 32.9 ps routed | 31.5; 18.4; 31.7 ps | sign-off; flow; own script |
| macro lead | at least 60 ps at FF routed, about 100 ps at SS | 64.6 to 84.8 ps at FF, 135.8 to 180.9 ps at SS, routed | 62.1 to 81.0; 135.2 to 167.6 ps | own script (`make clock-tree`) |
| gate beside tap buffer | checked after legalizing, fails on a parted pair | at most 6.0 um (limit 8 um) | 3.0 um | flow; own script |
| port skew | at most 20.7 ps | 13.3 ps | 13.9 ps | sign-off |
| IR drop | at most 3% | 1.20% (8.38 mV) | 1.41% | sign-off |
| DRC, LVS, equivalence | pass | 0 judged markers (42,284 stock); pass; pass | 0 (42,659); pass; pass | sign-off |
| spacing at short edges, whole die | no marker (release 1.7.1) | 0 | 1,819 (M3.S.2) | own script (`make drc-short-edges`) |
| sign-off workload power | at most 80 mW (release target) | 75.7 mW, of which 57.0 mW macros | 76.1 mW | sign-off |
| standard-cell idle, 60p | at most 15% (plan 10%), at most 60% of 120p | **11.2%** (plan missed) and 56.2% (2.10 and 10.52 of 18.72 mW); whole block 8.0% and 54.2% | 10.9% and 56.0% | own script |
| gated flops; macro clocks | at least 95%; 12 of 12 | 96.1% (6,135 of 6,381); 12 of 12 | the same | own script |
| SLVT share | at most 35% | 18.5% | 17.1% | own script |
| scan | 16 chains within 5%, lockup latch, macros quiet in shift | 16 chains of 398 to 399 (0.3%), one lockup latch, 12 macros quiet | the same | own scripts |
| hold buffers | at most 2,000 (aim) | **2,328** (aim missed; 596 on reads from the macros) | 1,926 | own report |
| layout growth | about 20% | 20.0% without the spares (31,803 to 38,150 cells) | 19.5% | `make growth` |
| spare cells | every site within 30 um of a cluster | 44 clusters of 15, farthest site 29.70 um; `doc/spare_cells_taps4.csv` | the same | own script |
| hand-off views | Liberty agrees with the block | 40 figures within 0.47 ps; LEF on the outline | within 0.47 ps | own scripts |
| rebuild | the same `final.def` from two clean builds | 52a2b851... in trial n4 and run 032 | 515d3ebf... | run 031 |

### dmap, release 1.7.1 (run 031, commit 8cea1f2) against release 1.7 (run 029)

| target | specification, plan or release | release 1.7.1 (run 031) | release 1.7 (run 029) | source |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | SIGNOFF PASS, 28 checks | sign-off |
| clock `clk` | 0.740 ns at SS, 5% OCV; at least release 1.4's +21.2 ps | setup **+37.3 ps** at SS, +185.8 ps at TT, +236.7 ps at FF; +518.3 ps at SS (shift) | +40.5, +160.6, +201.4; +383.0 ps | sign-off |
| hold | no negative slack | +11.7 ps (FF), +20.6 ps (TT), +30.8 ps (SS) | +8.9, +20.6, +30.5 ps | sign-off |
| clock skew | at most 40 ps | **39.37 ps** (0.63 ps to spare); mean insertion 405.5 ps at SS | 31.32 ps; 424.5 ps | sign-off |
| register spread | routed within a few ps of sign-off; tree report at most 20 ps | 38.21 ps at SS routed; 15.5 ps in the tree report | 34.95 ps; 16.5 ps | own script; flow |
| macro lead | at least 60 ps at FF routed | 62.11 to 90.88 ps at FF; 132.9 to 186.2 ps at SS | 62.19 to 76.35; 125.9 to 160.4 ps | own script |
| gate beside tap buffer | together after legalizing (release 1.7) | at most 6.3 um | 4.0 um | flow; own script |
| port skew | at most 20.7 ps | 17.2 ps | 16.1 ps | sign-off |
| Liberty clock to `m_axis_tdata[0]`, SS late | 593 ps held by releases 1.2 to 1.4 (not a target of releases 1.7 and 1.7.1) | 542.3 ps (rising; 540.8 ps falling), within 593 ps again, and the row leaves `tb/pending` | **614.4 ps** (listed) | own script (`make views-check`) |
| idle and 60p power, standard cells | at most 15% and 60% of 120p; idle at most 10% (plan) | 7.4% and 54.2% (2.11 and 15.52 of 28.65 mW); whole block 7.5% and 54.0% | 8.4% and 54.7% | own script |
| power at TT, sign-off workload | at most 115 mW (release 1.3 target) | 98.3 mW, of which 69.6 mW macros | 98.6 mW | sign-off |
| gated flops; macros behind a gate | at least 95%; 18 of 18 | 97.3% (9,177 of 9,435); 18 of 18 | the same | own script |
| SLVT share | at most 35% | 21.2% | 19.4% | own script |
| hold buffers | at most 3,000 (plan) | 2,583 | 2,659 | own report |
| layout growth | about 20% | 22.3% without the spares (49,276 to 60,267) | 20.9% | `make growth` |
| IR drop | at most 3% | 1.16% (8.11 mV) | 1.70% | sign-off |
| DRC; LVS; equivalence | no class beyond a stock block's; pass; pass | 0 judged (75,921 stock); pass; pass; the draw of `--seed 38` passes | 0 (76,166); pass; pass; `--seed 38` fails V5.M5.EN.1 | sign-off |
| spacing at short edges, whole die | no marker (release 1.7.1) | 0 | 2,777 (M3.S.2) | own script (`make drc-short-edges`) |
| scan | 16 chains within 5%; macros quiet | 16 of 588 to 589; 18 macros quiet | the same | own scripts |
| spare cells | every site within 30 um | 80 clusters of 15, farthest 29.38 um | the same | own script |
| throughput and latency | at least 1,188 Mpixel/s; 7 lines plus 64 cycles | 1,351.4 Mpixel/s; 7 lines plus 59 cycles | the same | bench |
| coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30 and 19 of 20 | the same | sign-off |
| bench on the netlists | every run passes | 24 of 24; gatesim 24 of 24 | 24 of 24 | own; sign-off |
| hand-off views | Liberty agrees with the block | 40 figures within 0.48 ps | within 0.58 ps | own scripts |
| rebuild | the same `final.def` | 2686b41b... in trial m4 and run 031 | 60fff5e9... | run 031 |
| outline, pins, macros | frozen | unchanged: 416.88 x 209.52 um, release 1.0's pins and macros | the same | sign-off |

## Closed

- Release 1.7.1 (runs 031 and 032): two kinds of layout fault that the
  sign-off command's sampled DRC did not show. In `dmap` a power strap 24
  nm wide, in a sliver of rows left between two macros' halos, ended flush
  with its via to M6 (V5.M5.EN.1 at 51.44, 8.46 um, found with `--seed
  38`); the floorplan now removes those rows too. In both blocks the M3
  pads of the power via stacks stood with their 34 nm ends 21 nm from the
  next track's wire, where the kit's rules ask 25 nm from a tip (2,777 and
  1,819 places); the M5 straps now stand where every pad clears the
  tracks. A check of our own, `make drc-short-edges`, measures over the
  whole die the gaps at short edges that the flow's deck does not (M1 to
  M3 rules S.1 to S.5, M8 and M9 S.2), and is in CI for both blocks. The
  first release run of `dmap` then failed sign-off's slew limit on two
  clock gates' scan enable pins, which repair in the clock tree stage had
  moved up to 371 um from their scan enable leaf; the stage now moves such
  loads to the nearest leaf. Both blocks laid out again and signed off.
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

Nothing of the specification's sign-off is open for either block. Three
targets of the derivative are missed: the aspect (1.59:1 against about
2:1, listed in `tb/pending` with its cause), the plan's 10% idle share
(11.2%, within the specification's 15%) and the plan's aim of 2,000 hold
buffers (2,328). The figure of `dmap` that `tb/pending` listed since
release 1.6, clock to `m_axis_tdata[0]` in the Liberty view at SS, is
542.3 ps in release 1.7.1, within the 593 ps of releases 1.2 to 1.4 again
(614.4 ps in release 1.7), and its row is removed; the mean insertion
delay fell from 424.5 to 405.5 ps, which was not traced further. These
weaknesses are known and listed here so that a reader can weigh them:

- **`dmap`'s clock skew** is 39.37 ps in sign-off against the 40 ps limit
  (31.32 ps in release 1.7), and the routed register spread of `make
  clock-tree` is 38.21 ps. The ECO stage's leaf balance held it under the
  limit on this layout; the cause of the rise from release 1.7 was not
  traced.

- **Turned macros.** The kit's fakeram views put every pin on the west edge
  under an M4 obstruction of the whole macro, so a turned macro's pins have
  no access point (860 of them in trial A, run 028); this is what keeps the
  derivative from 2:1. A macro view with pin access from a horizontal edge
  would allow it.
- **The derivative's idle share.** The clock tree above the gates (about
  1.3 mW) and the copies of the tree for the macros' taps (0.24 mW) make
  most of its 2.1 mW idle, as in `dmap`, against a 120p figure two thirds
  of `dmap`'s. No attempt was made to lower them in releases 1.7 and 1.7.1.
- **The derivative's macro leads** come from four cells ahead of the
  register tree, which the macros' branch bypasses. Paths into the macros'
  inputs and into their gates' enables pay that delay at SS, and the read
  data's hold at FF rests on the typical-only SRAM view (review rows D6 and
  D7). The smallest lead at FF is 64.6 ps, 4.6 ps above the limit (62.1 ps
  in release 1.7).
- **Mutant 108 of the derivative** (the vertical decimator's `source` reset
  value inverted) survives; the first row of every frame writes `source`
  before any read, which is reasoning, not a proof.
- **Delay cells in `dmap`.** `dmap` keeps release 1.6's repair: the kit's
  delay cells are freed for every repair step, so placement's repair took
  565 of them as plain buffers, on `scan_en` among others, and the scan
  enable tree reaches 5,501 loads, with 4,042 scan enables behind the
  repair's cells at its leaves (counts of releases 1.6 and 1.7, not read
  again in 1.7.1). Sign-off's electrical and timing checks
  pass, and the scan shift simulation shifts every chain. Trials r8 to r10
  (run 026) that changed this each missed another target, so `dmap` keeps
  r7's flow; the derivative uses the delay cells for hold alone.
- **Gated share with spares.** Counting the unused spare flops, 94.8% of
  the derivative's flops would sit behind gates (95.6% in `dmap`); the
  check leaves them out.
- **Register to register hold.** In `dmap`, 1,768 of the 2,583 hold
  buffers delay register to register paths (1,261 of the derivative's
  2,328, whose reads from the macros take 596 more, cause not traced),
  which miss by the 5% OCV on the deep tree below its first split at FF
  more than by skew; the tree's depth, not its spread, sets that class.
- **Mean insertion delay.** 405.5 ps at SS in sign-off for `dmap`, against
  354 ps in release 1.4: the folded RTL's first tree was already about 50
  ps deeper (trial f0, 402 ps), and the balance slows the early groups; the
  derivative's is 431.7 ps with its four cells ahead of the tree. The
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
  points to random cycles. The project's own `make drc-short-edges` covers
  the whole die, but only the spacing classes that the deck leaves out; no
  other rule of the deck has been run over a whole die. Release 1.7's
  faults lay outside the default draw, and `dmap`'s release layout was
  also judged in the draw of `--seed 38` (run 031).
- **Electrical report of the flow.** The ECO stage writes the slew and
  capacitance violators on its own extraction, but no check of the
  project's reads that report, so only the sign-off command's electrical
  check fails on them (as in the first release run of 1.7.1).
- **Damaged netlists** end undecided in the equivalence check rather than
  with a counterexample, the synthesized and the layout one alike, at five
  minutes as at one (the budget that CI now gives them). The check still
  fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 37.0 ps (`dmap`) and 37.6 ps
  (`dmap_taps4`) against the kit's 60 ps (runs 031, 032).
- **Bench time.** The sign-off command noted 58 s for `dmap`'s twelve bench
  runs in run 029, on a machine loaded with both releases, and 42 s in the
  CI run of 0b08516 on an otherwise idle machine, over the 40 s that it
  asks; neither block's runs drew a note in runs 031 and 032.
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
  floorplan and routing checks and their damaged inputs, the spacing at
  short edges over the whole die (`make drc-short-edges`), the macro tap
  check and its damaged input, the spare report, the scan shift simulation
  and its three damaged copies, the bench runs four-state on both netlists
  and a damaged netlist, and equivalence of both netlists with the RTL and
  two damaged netlists. The routing check's damaged inputs are a net
  without wires, a removed routing report and a missing pending list, and
  `make power-parasitics-bad` (once) requires the power reports' lookup of
  sign-off parasitics to fail on a missing DEF and a damaged run report,
  and `make drc-short-edges-bad` (once) the short-edge check to find the
  five faults of a layout drawn for it.
  `.ci/run` installs what it needs and calls it; with an empty HOME and an
  otherwise empty environment it passed 71 of 71 targets in a clean clone
  of 8cea1f2 in 51 minutes, beside the power simulations of the release
  run of `dmap` (39 minutes for 68 targets on an otherwise idle machine at
  889f27e); the two blocks' layouts took 4 minutes side by side, their
  sign-off function checks 9 minutes, and the short-edge checks 5 and 3
  minutes. Both `final.def` files equal the release runs' (2686b41b... and
  52a2b851...). The commits after 8cea1f2 change documents and records
  alone.
- `make netlist-bench` runs the twelve bench runs four-state on the
  synthesized and the routed netlist of a layout (`make netlist-bench-bad`
  must fail on a damaged netlist). `make ci` and `make signoff` run it.
- `make signoff` builds the block from a clean checkout to GDS, runs the
  whole sign-off command on `signoff/BLOCK.toml` and then the project's own
  measurements and the four-state bench runs on both netlists, holds the
  views against the block and adds the power reports to the views.
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command took 68 minutes for `dmap` (run 031) and 42 minutes for
  the derivative (run 032), side by side, and `dmap`'s three power
  simulations about 80 minutes after it; they can be started beside it once
  the GDS exists (runs 027, 029 and 030 did so). Release 1.7.1 is `make
  signoff SIGNOFF_FLAGS=--record` and `make BLOCK=dmap_taps4 signoff
  SIGNOFF_FLAGS=--record`, one clean checkout each.
- `make drc-short-edges` measures the gaps at short edges over the whole
  die from the block's GDS (about 4 minutes for `dmap`), and `make
  drc-short-edges-bad` requires exactly the five faults of a small layout
  drawn for it. Both run in `make ci` and with `make measure`.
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
