# Gyeongsan-DMAP

`dmap` is the HDR-to-SDR down-mapper channel of a UHD/HD broadcast interface
chip. It takes one UHD stream of BT.2020 R'G'B' (PQ or HLG, 12 bits, one
pixel per cycle on AXI4-Stream), maps its gamut through a 17x17x17 table with
trilinear interpolation, decimates 2:1 in both directions, converts to BT.709
Y'CbCr 4:2:2, adds back cored, edge-adaptive luma detail and sends the HD SDR
simulcast as 10-bit samples on a 20-bit AXI4-Stream. Registers, filter
coefficients and the table are loaded over APB3. It is one flat ASAP7 block
at 1.35 GHz in the slow corner with 5% OCV.

![Routed dmap block: eight table banks in the west, ten line stores in the east](runs/009-taps10-port-buffers.png)

**Status: not signed off.** The RTL is frozen (TAPS = 10). The last whole
sign-off run (run 008) failed on three checks; the layout has since been
mended by ECO stages, and the groups that those stages touch passed again on
the final layout (runs 009 and 010). No whole run has yet been made on the
final layout, so there is no SIGNOFF PASS. One target of the plan stays
open (`signoff/pending`). The figures below name their run; run records are
in `runs/`, and the layout figures come from commit 9809fdd unless a row says
otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 0.740 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +94.0 ps at SS and +220.9 ps at FF (func); +588.7 ps and +662.9 ps (shift) | sign-off, run 010 |
| hold | no negative slack at SS, TT and FF | +10.6 ps (FF), +18.2 ps (TT), +32.6 ps (SS), the same in func and shift | sign-off, run 010 |
| port skew | 5% of the period or 30 ps | 28.9 ps | sign-off, run 010 |
| size | TAPS 4 to 10, nearest 84,000 cells | TAPS = 10: 49,872 synthesized cells (42,258 at TAPS = 8); 69,594 placed (no fill or taps) | synthesis; run 009 |
| outline and utilization | about 2:1, 62% at the floorplan | die 416.88 x 209.52 um, core 412.56 x 205.20 um; 62.0% at the floorplan, 65.7% routed | run 009 |
| macros | 16 at TAPS = 8 | 18 at TAPS = 10 (8 table banks, 10 line stores) | run 009 |
| routing | M1 to M7 for signals, no violation | 0 router markers, no overflow; M8 and M9 power only | sign-off, run 009 |
| DRC | no class of error beyond a stock block's | pass (0 judged markers; 77,159 stock markers in 16 rules) | sign-off, run 008 (not run again on runs 009 and 010) |
| LVS | pass | pass | sign-off, run 010 |
| IR drop | at most 3% per rail | 1.37% (9.6 mV), fed along the block's M9 power pins | sign-off, run 010 |
| power at TT, workload | measured | 137.3 mW, of which about 107 mW macros (the macros' figures are estimates) | sign-off, run 010 |
| idle power | at most 15% of 120p | 8.5% (2.55 of 29.91 mW standard-cell power) | own script, run 008 layout |
| 60p power | at most 60% of 120p | 54.8% (16.39 of 29.91 mW) | own script, run 008 layout |
| SLVT share | at most 35% of cells | 32.7% (22,773 of 69,594) | own script, run 010 |
| gated flops | at least 95% | 97.2% (9,047 of 9,304) | own script, run 010 |
| scan | 16 chains within 5% | 16 chains of 580 to 581 flops (0.2%); every chain shifts a pattern in simulation | own scripts, runs 008 and 010 |
| throughput | at least 1,188 Mpixel/s | 1,351.4 Mpixel/s over whole lines, bit-exact | bench `workload` |
| latency | TAPS/2 + 2 lines plus 64 cycles | TAPS/2 + 2 lines plus 59 cycles, the same at 120p and 60p (5 cycles to spare) | bench `workload`, `p60` |
| macro clock lead | at least 60 ps at FF (plan) | 35.2 to 70.6 ps; 11 of 18 macros within 2 ps of 60 | run 008 (open) |
| bench | every run passes | 10 of 10 runs, in Verilator and in the four-state simulator | sign-off function group |
| coverage | 90% of lines and branches | 100% and 100% | sign-off function group |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | sign-off function group |
| equivalence | netlists equal to the RTL | synthesized and layout netlists proved | sign-off, run 010; `make equiv`, `make equiv-layout` |

## Closed

- Specification, interface description and design review (`doc/`), with the
  RTL frozen at TAPS = 10 and the die outline of 416.88 x 209.52 um.
- RTL, reference model, testbench and its ten runs, all passing; coverage and
  mutants above their bars.
- Layout from synthesis to GDS at full size, with timing met at every corner
  and mode, no router marker, DRC and LVS passing (run 008), IR drop and the
  power ratios within their limits.
- The project's own checks: scan shift and balance, gated flops, SLVT share,
  power ratios, floorplan and routing targets, equivalence with the RTL, each
  seen to fail on a damaged input.

## Open items

- **Whole sign-off on the final layout.** Run 008's whole run failed on
  electrical (two scan-out port buffers over the slew limit), power and IR
  (the workload loaded its table with `pclk` at 1.5 ns, faster than its
  constraint). The ECO now sizes the port buffers (run 009), the workload
  loads at 10 ns, and the SLVT stage (run 010) changed only cell flavours.
  The groups that these touch passed again; DRC, gate-level simulation,
  mutants and the rest were not run again on the final layout.
- **Macro clock lead** (`signoff/pending`): four macros are clocked 35 to 40
  ps ahead of their registers at FF, against the plan's 60 ps. Hold is met
  at every macro pin, so this costs hold buffers, not correctness.
- **Hold buffers and layout growth:** about 7,000 hold buffers against the
  plan's 3,000, and 39.5% growth from synthesis to layout against the
  review's 20%. Most drive flop data inputs between clock leaves.
- **Mutant survivors:** bit 1 of the filtered chroma (the egress rounding to
  10 bits never passes it) and the reset of the matrix's valid (the valid
  clears one cycle later anyway). Neither can change an output.
- **Clock-path slew:** no constraint sets a limit on clock paths, so the
  project measures none; sign-off's own clock slew is 27.6 ps at TT.
- **Power figures** of the own script rest on run 008's layout, before the
  SLVT stage, and on the macros' typical-only views: they are estimates.
- **Equivalence of a damaged layout netlist** ends undecided rather than
  with a counterexample; it still fails the check, as only a proof passes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface description (`interface.rst`), the design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `model/` | the bit-exact reference model, the table generator and the model's self-test |
| `tb/`, `tests/` | the top-level testbench, its runs (`tests/cases/`), unit testbenches, scan and power harnesses |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's copy |
| `flow/` | the layout scripts, stage by stage, with their settings in `flow/config.mk` |
| `checks/` | the project's own measurements: scan balance, gated flops, SLVT share, power ratios |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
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
  size, the early sign-off checks on the placed layout, the floorplan check
  and equivalence of the netlists with the RTL. The flow runs from
  synthesis to GDS, with the routing check. `.ci/run` installs what it needs
  and calls it; in a clean clone of commit 5b3935f it passed 20 of 20
  targets in about 35 minutes.
- `make signoff` rebuilds everything from a clean checkout to GDS and runs
  the whole sign-off command and the project's own measurements.
- `make cases` regenerates the tables, the scenarios and the expected
  outputs of the bench runs from the model.

`build/` holds every result and is never committed.
