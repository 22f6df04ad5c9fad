020: release 1.3, the macros' clocks gated, laid out anew and signed off
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
e7ba488 beside the locked limits and the locked testbench: it synthesized
the RTL, ran the flow to GDS, wrote the views, ran the whole sign-off
command on ``signoff/dmap.toml`` and then the project's own measurements.
The three power simulations ran beside the sign-off command in the same
build, from the same make rules, once the GDS existed. The layout is trial
u9's (run 019): ``final.def`` has the SHA-256
``2c1a3e10dc1e0832...`` in both. Two earlier whole runs of release 1.3
were stopped, and are described under What failed.

.. image:: 020-release-1.3.png
   :width: 100%

The picture is the routed block before fill (``make picture``, 0.25 um a
pixel), scaled to 1,000 pixels wide with 64 colours for the repository.

What changed
------------

- Each macro has a clock gate of its own in its wrapper, enabled by its
  chip enable, so it is clocked only in the cycles that access it (plan,
  Macro clock gates; review rows E1 to E7). The gate's test enable is tied
  low.
- The macro models make read data unknown after a write, after an edge
  without chip enable and, in the four-state runs, one clock period after
  the last edge, so that logic reading a stale word still fails a run
  (``make sim-stale-read`` shows it on a damaged copy).
- Detail recovery's ``second_line`` register is gone; a proof shows the
  unit's outputs and its line store's inputs unchanged (``make
  formal-detail``, abc pdr, about 75 s).
- The flow sizes each macro gate to ICGx5, holds it beside the macro's
  clock pin while the cells are spread, takes the gates off the clock net
  while the tree is built, and then feeds each from the tree by a buffer of
  its own at the tap that brings its macro nearest 130 ps ahead of the
  registers (run 019).
- The power measurement takes each macro clock pin's activity from the
  simulation and reports each macro kind's clock rate beside its access
  rate.

Sign-off
--------

The whole sign-off command passed::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 1722 s
   PASS  slack        36 of 36 items passed, 2321 s
   PASS  clocks       16 of 16 items passed, 3727 s
   PASS  power        4 of 4 items passed, 3853 s
   PASS  gatesim      24 of 24 items passed, 4310 s
   PASS  ir           2 of 2 items passed, 4315 s
   PASS  mutants      2 of 2 items passed, 6895 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded its figures under ``dmap`` in ``runs/signoff.csv``, in place
of release 1.2's. Some of its items::

   setup/func/SS 0.032543 ns (at least 0), u_hdec.high_part[8][2][0]$_DFF_P_/QN to u_hdec.product[8][2][23]$_DFF_P_/D
   hold/func/FF 0.011727 ns (at least 0), u_hdec.pixel_delay[11][13]$_DFF_P_/QN to u_hdec.pixel_delay[13][12]$_DFF_P_/SI
   port_skew/func/SS/clk 0.0065393 ns (at most 0.037), u_egress.m_axis_tdata[3]$_DFFE_PP_/CLK at 0.374, mean 0.3806; 0 of 62 port registers over
   slew/func/TT 26.598 ps (at most 60), u_gamut.corner_3[0][17]$_DFF_P_/CLK; 0 of 9435 pins over
   power total 98.91 mW on the run test=workload, mode func, corner TT
   power annotated 100 % (at least 95), of 232859 pins
   mutants all 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: 74332 markers lie in 15 rules that stock blocks break too, and are not judged

The project's own measurements then passed::

   scan_shift: PASS 16 chains of 588 to 589 flops, 9422 in all, each read back at scan_out
   scan_balance: PASS 16 chains of 588 to 589 flops (spread 0.2%, limit 5%), 9422 scan flops
   clock_gating: PASS 97.3% of flops gated (9176 of 9434, limit 95%)
   slvt_share: PASS 33.9% SLVT (19886 of 58706 standard cells, limit 35%)
   power_macros: PASS clock pins of 18 macros charged from the SAIF in every window
   power_idle: PASS 8.6% of 120p (limit 15%, within the planned 10%)
   power_60p: PASS 54.9% of 120p (limit 60%)
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.53 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9

The floorplan check on the placed layout passed every item, among them
``macro_clock_gates`` (18 of 18 macros clocked by a gate of their own
beside the clock pin) and ``output_registers``. ``make ci`` passed 21 of 21
targets in a clean clone of 9953e9a, in 42 minutes beside a sign-off run.

Power
-----

The macro clock pins take their activity from the simulation of the gated
netlist. The same measurement on release 1.2's layout, with release 1.2's
activity files, gives release 1.2's figures: 67.753, 67.813 and 67.874 mW
for the macros, with a clock rate of 1.000 for every kind. On release 1.3's
layout each kind's clock rate equals its access rate:

.. table:: Macros by kind at TT (views, estimates)

   ========  =======================  ======  ==========  ===========  ===========  ================
   window    kind                     macros  clock rate  access rate  power (mW)   release 1.2 (mW)
   ========  =======================  ======  ==========  ===========  ===========  ================
   idle      table banks              8       0.000       0.000        1.031        30.112
   idle      vertical line stores     9       0.000       0.000        1.160        33.876
   idle      detail store             1       0.000       0.000        0.129        3.764
   60p       table banks              8       0.343       0.343        11.017       30.129
   60p       vertical line stores     9       0.105       0.104        4.641        33.913
   60p       detail store             1       0.171       0.171        0.754        3.771
   120p      table banks              8       0.686       0.686        21.002       30.146
   120p      vertical line stores     9       0.209       0.209        8.122        33.950
   120p      detail store             1       0.342       0.342        1.380        3.778
   ========  =======================  ======  ==========  ===========  ===========  ================

The macros come to 2.320, 16.412 and 30.504 mW, within 0.7% of the plan's
2.32, 16.3 and 30.4 mW. The standard cells take 2.518, 16.068 and 29.286 mW
(8.6% and 54.9% of 120p; release 1.2: 2.837, 15.610 and 28.086 mW), and the
whole block 4.839, 32.480 and 59.790 mW, so idle is 8.1% and 60p 54.3% of
120p. Sign-off's workload power fell from 135.6 to 98.9 mW: the macros'
views take 30.6 mW of it (68.2 mW in release 1.2), and the specification's
39 mW of per-macro estimates are added as before.

Before and after
----------------

.. table:: Release 1.3 against release 1.2 and the targets

   ===============================================  ==================  ==================  =====================
   figure                                           release 1.2 (018)   release 1.3 (020)   release 1.3 target
   ===============================================  ==================  ==================  =====================
   whole block, idle share of 120p                  73.6%               8.1%                at most 15%
   whole block, 60p share of 120p                   86.9%               54.3%               at most 60%
   macros at 120p and at idle (views)               67.9 and 67.8 mW    30.5 and 2.32 mW    at most 48 and 3 mW,
                                                                                            within 10% of 30.4
                                                                                            and 2.32 mW
   sign-off workload power                          135.6 mW            98.9 mW             at most 115 mW
   standard cells, idle and 60p share of 120p       10.1% and 55.6%     8.6% and 54.9%      at most 15% (10%
                                                                                            planned) and 60%
   gated flops; macro clock pins behind a gate      97.3%; 0 of 18      97.3%; 18 of 18     95%; 18 of 18
   setup at SS, hold at FF (sign-off)               +41.0 and +10.9 ps  +32.5 and +11.7 ps  positive
   sign-off clock skew                              32.7 ps             34.0 ps             at most 40 ps
   register spread at SS (flow's tree report)       14.0 ps             23.8 ps             at most 20 ps (missed)
   port skew, func at SS                            5.1 ps              6.5 ps              at most 20.7 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late    544.4 ps            546.6 ps            at most 593 ps
   scan chain spread                                0.2%                0.2%                at most 1%
   latency; throughput                              7 lines + 59;       the same            unchanged
                                                    1,351.4 Mpixel/s
   table read cycle, worst slack at SS (flow)       266.5 ps            276.9 ps
   mean insertion at SS (sign-off)                  390 ps              381 ps
   macro lead at FF (flow's tree report)            60.2 to 74.3 ps     52.8 to 71.4 ps
   hold buffers; clock buffers                      2,569; 871          2,834; 982
   synthesized and placed cells                     50,353; 58,967      48,956; 58,706
   SLVT share                                       26.4%               33.9%
   IR drop                                          1.75%               1.25%
   ===============================================  ==================  ==================  =====================

Setup at SS lost 8.5 ps: the worst path is now inside the horizontal
decimator's multiplier stage, which the new placement put elsewhere, and no
macro gate or tap sits on it; repair reached it with more SLVT cells (33.9%
against 26.4%). Hold at FF gained 0.8 ps. The table read cycle was read
with the flow's timing on each release's final database and parasitics
(``report_checks -path_delay max -corner slow -through`` the banks'
``rd_out`` pins); in both the worst path is the APB read-back into
``u_gamut.tbl_read_data``, and the gates' delay is inside the macros' lead.
Bank 3's clock passes its tap buffer and its ICGx5, 75 ps from the tap to
the macro pin.

What failed
-----------

- The first whole run (a clean checkout of 1397c34) failed the design check:
  the macro wrappers held a simulation-only branch for the stale-read check,
  which the sign-off command refuses as a tool switch in the RTL
  (``rtl/tool_switches``). The check moved into the macro models (commit
  93d65c6), and that run was stopped.
- The second whole run (8d76073) passed every group that it reached, but
  ``make ci`` beside it failed the floorplan check ``output_registers``:
  setup repair at placement had put a chain of inverters between the
  ``m_axis_tuser`` register and its driver, with a branch to the
  register's other loads. Placement now keeps those nets from repair (trial
  u9), and that run was stopped before its drc and mutants groups. The
  damaged floorplan case then needed to lift the same mark (``make ci``
  failed ``check-bad-floorplan`` once).
- The register spread misses its target, 23.8 ps against 20 ps (run 019);
  it is the one row of the pending list.

Mutants and tests
-----------------

The default draw leaves releases 1.0 to 1.2's two survivors (the matrix's
chroma bit 1, which the egress rounds away, and the matrix's valid reset,
which differs only while detail recovery is held in reset; run 013 gives the
reasoning). Three of the drawn mutants fell in the macro wrappers (a gate's
clock, a line store's address bit, a bank's write enable), and all three
were caught. No mutant fell on a gate's enable; a gate that stayed open
would change only the macros' power, which no output shows.

The top-level testbench is locked, so the new checks live beside it:
``make sim-stale-read`` (a vertical decimator that takes most of its
second-half taps a cycle after the read passes without the models'
stale-read check and fails with it) and ``make formal-detail`` (abc pdr,
detail recovery without ``second_line`` against release 1.2's unit, about
75 s; ``make formal-detail-bad`` finds a counterexample for a broken unit in
11 s). The four-state bench runs, with the stale-read check on, pass 12 of
12.

Not checked or open
-------------------

- The locked testbench compares each output transfer with ``!=``, so an
  unknown pixel counts as equal; a stale read shows only at the next read
  of OUT_CHECKSUM. ``sim-stale-read`` checks that its failure is on unknown
  data. The testbench cannot be changed in this release.
- The stale-read check of a period without an edge runs only in the
  four-state simulator; Verilator, which the sign-off command uses, takes
  its run-time delay as zero, so the models leave it off there.
- Banks 0 and 1 and line store 0 have the smallest leads at FF (52.8 to
  62.3 ps); hold repair covers their inputs.
- The macros' power and timing rest on typical-only abstract views, and
  glitch power is left out.
- The sign-off command's rtl check left 1,367 compare points to random
  cycles; DRC ran on 177 of the die's 882 windows.
- Layout growth is 20.0% over synthesis (48,956 to 58,724 cells in the flow's
  count), at the review's limit of about 20%.
