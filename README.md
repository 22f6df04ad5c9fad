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

![Routed dmap block: eight table banks in the west, ten line stores in the east](runs/012-taps10-normal-effort.png)

**Status: release 1.0, signed off.** The whole sign-off command gave
SIGNOFF PASS on a clean checkout of commit 6056382 (run 013, recorded with
`--record` in `runs/signoff.csv`), and the project's own measurements passed
on the same layout. Release 1.0 is that design and flow: a second run of the command with
`--release` on the same build, at commit d623879, also gave SIGNOFF PASS
(29 checks, the record within 2% of the recorded figures). Later commits change only records,
documents, measurement scripts and the view targets; the layout that the
flow builds is the same byte for byte. Nothing is pending in `signoff/`.
The figures below come from run 013 (commit 6056382) unless a row names
another run; run records are in `runs/`.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +30.4 ps at SS, +186.8 ps at TT, +223.6 ps at FF (func); +578.0 ps at SS (shift) | sign-off |
| hold | no negative slack at any corner | +11.9 ps (FF), +19.4 ps (TT), +34.0 ps (SS), the same in func and shift; the flow keeps 7 ps for flat timing at the chip | sign-off |
| port skew | 5% of the period or 30 ps | 20.7 ps | sign-off |
| clock tree | registers balanced; macros 60 ps ahead at FF (plan) | registers spread 16.6 ps at SS and 19.9 ps at FF; every macro 61.9 to 76.6 ps ahead at FF; mean insertion 447 ps at SS | flow's tree report, run 012; sign-off |
| size | TAPS 4 to 10, nearest 84,000 cells | TAPS = 10. Synthesis reports 49,890 cells with the 18 macros; sign-off's figure `synth_cells` is 49,872 (the netlist without macros) and its size check counts 49,743 logic cells of the 100,000 planned; `make growth` counts 58,172 placed cells with the macros (16.6% over synthesis, review R7: about 20%) and the SLVT script 58,154 standard cells | synthesis log; sign-off; own scripts, run 012 |
| hold buffers | about 3,000 (plan) | 2,701 | run 012 |
| outline and utilization | about 2:1, 62% at the floorplan; die at most 87,345 um2 | die 416.88 x 209.52 um (87,345 um2), core 412.56 x 205.20 um; 62.0% at the floorplan, 64.3% routed | sign-off |
| macros | 16 at TAPS = 8 | 18 at TAPS = 10 (8 table banks, 10 line stores) | sign-off |
| routing | M1 to M7 for signals, no violation | 0 router markers, no overflow; M8 and M9 power only | sign-off |
| DRC | no class of error beyond a stock block's | pass: 0 judged markers (74,072 stock markers in 15 rules) | sign-off |
| LVS | pass | pass (the kit has no LVS deck; metal traced to the cells' pins) | sign-off |
| IR drop | at most 3% per rail | 1.36% (9.5 mV), fed along the block's M9 power pins | sign-off |
| power at TT, workload | measured | 134.6 mW, of which 107.2 mW macros (estimate: the macros have typical-only views) | sign-off |
| idle power | at most 15% of 120p | 9.3% (2.53 of 27.08 mW standard-cell power) | own script |
| 60p power | at most 60% of 120p | 55.1% (14.93 of 27.08 mW) | own script |
| SLVT share | at most 35% of cells | 15.5% (9,027 of 58,154) | own script |
| gated flops | at least 95% | 97.2% (9,047 of 9,304) | own script |
| scan | 16 chains within 5% | 16 chains of 580 to 581 flops (0.2%); every chain shifts a pattern in gate-level simulation; `scan_en` tree of four levels, 588 ps at SS | own scripts; run 012 |
| throughput | at least 1,188 Mpixel/s | 1,351.4 Mpixel/s over whole lines, bit-exact | bench `workload` |
| latency | TAPS/2 + 2 lines plus 64 cycles | TAPS/2 + 2 lines plus 59 cycles, the same at 120p and 60p (5 cycles to spare) | bench `workload`, `p60` |
| bench | every run passes | 10 of 10 runs, in Verilator, in the four-state simulator and on the routed netlist | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off |
| equivalence | netlists equal to the RTL | synthesized and layout netlists proved | sign-off; `make equiv`, `make equiv-layout` |
| hand-off views | Liberty agrees with the block | 40 figures at SS and FF within 0.5 ps of the block's own timing; LEF on the frozen outline, every pin on its planned side and layer | own scripts (`make views-check`) |

## Closed

- Specification, interface description, design review and integration notes
  (`doc/`), with the RTL frozen at TAPS = 10 and the die outline of 416.88 x
  209.52 um.
- RTL, reference model, testbench and its ten runs, all passing; coverage and
  mutants above their bars.
- Layout from synthesis to GDS at full size, signed off by the whole sign-off
  command (run 013): timing at every corner and mode, DRC, LVS, routing, the
  grid and IR drop, gate-level simulation, equivalence and crossings.
- The clock tree and hold (runs 011 and 012): the macros on an early branch
  built with the tree, registers within 20 ps, 2,701 hold buffers.
- The flow's timing reads within 7 ps of sign-off's setup and 0.2 ps of its
  hold (run 011 found the 70 ps gap in the layout tool's aim).
- The project's own checks: scan shift and balance, gated flops, SLVT share,
  power ratios with their parts, the views against the block, floorplan and
  routing targets, equivalence with the RTL, each seen to fail on a damaged
  input.

## Open items and known weaknesses

Nothing of the specification is open. These weaknesses are known and listed
here so that a reader can weigh them:

- **Mutant survivors.** Two mutants survive, and neither can change an
  output: bit 1 of the filtered chroma, which the egress's rounding to
  10 bits never passes, and a lost reset of the matrix's valid, which would
  differ only in the second cycle of a reset, while detail recovery is held
  in reset (run 013's record gives the reasoning; a short simulation showed
  no output change in either).
- **Macro power.** The macros have typical-only abstract views, so their
  power is an estimate. Sign-off puts them at 107.2 mW of the 134.6 mW
  workload power: 68.2 mW from their Liberty views plus the specification's
  3 mW per table bank and 1.5 mW per line macro (39 mW), which the limits
  add for the drop. The project's power script gives the Liberty part
  alone, 67.9 mW at 120p, and it hardly moves with the load.
- **Glitch power** is left out: the activity comes from simulations without
  cell delays.
- **Sampled checks.** The layout deck ran on 177 of the die's 882 windows, as
  the sign-off command draws them, and its rtl check proved 28,276 of 29,630
  compare points, leaving 1,354 to 20,000 random cycles.
- **A damaged layout netlist** ends undecided in the equivalence check rather
  than with a counterexample. The check still fails, as only a proof passes.
- **Clock-path slew** has no limit of the project's own, since no constraint
  sets one; sign-off's clock slew is 34.3 ps at TT against the kit's 60 ps.
- **Bench time.** The ten bench runs take about 30 s, the whole budget in
  `design.json`, so a new run must trim another.
- **Reset coverage.** `reset_core` now resets the core while an HD line
  leaves; a core-only reset in horizontal blanking with the output idle is
  covered only together with the APB reset (`reset_both`).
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
| `signoff/` | the sign-off configuration and the specification's locked limits |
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
  RTL. `.ci/run` installs what it needs and calls it; in clean clones of
  commits 6056382 and 5666133 it passed 20 of 20 targets in 29 and 26
  minutes.
- `make signoff` rebuilds everything from a clean checkout to GDS, runs the
  whole sign-off command and then the project's own measurements, holds the
  views against the block and adds the power reports to the views.
  `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command. The
  sign-off command takes about 70 minutes, and the three power simulations,
  which run one after the other, about 40 minutes each.
- `make views` writes the hand-off views under `build/dmap/views`.
- `make cases` regenerates the tables, the scenarios and the expected
  outputs of the bench runs from the model.

`build/` holds every result and is never committed.
