025: release 1.5, the frame-done ECO, signed off
================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
423cf46 beside the locked limits, RTL and testbench. It synthesized release
1.4's RTL, ran the flow to GDS, ran the whole sign-off command on
``signoff/dmap.toml`` with the project's measurements, and then built
release 1.5: the patched copy of the sources, the synthesis of the patched
RTL, the ECO on release 1.4's routed database, its GDS and views, the whole
sign-off command on ``signoff/dmap_frame_done.toml`` and the project's
measurements of the ECO layout. The power simulations of both releases ran
beside the sign-off command in the same build, from the same make rules,
once each GDS existed. Release 1.4's ``final.def`` came out with the SHA-256
``b5491c232d74f3de...`` of run 023, and the ECO's with ``208a5081c41e5361...``,
as in the trials of run 024, so both layouts rebuild from a clean checkout.

.. image:: 025-release-1.5.png
   :width: 100%

The picture is the routed ECO layout, the 14 used spares named by cluster
and the ECO's new nets in green (``make frame-done-picture``, 0.25 um a
pixel), scaled to 1,000 pixels wide with 64 colours for the repository. The
store's two long wires run from ``spare_c30_r09`` beside the checksum unit
over the line stores to the cluster under the APB pins.

What changed
------------

- STATUS[16] FRAME_DONE (interface description, Frame done), from patches
  in ``eco/`` on a copy of the locked sources: RTL, testbench and model, and
  cases with the new ``frame_done`` case (plan, Frame-done event).
- ``eco/frame_done.tcl`` wires 14 spares of four clusters on release 1.4's
  routed database and routes the 32 changed nets incrementally (run 024,
  trial e6).
- ``signoff/dmap_frame_done.toml`` judges the ECO against release 1.4's
  ``final.def`` with a ``[frozen]`` table and goals on changed cells and
  rerouted nets.

Sign-off
--------

The whole sign-off command passed on ``signoff/dmap_frame_done.toml``::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 363 s
   PASS  slack        33 of 33 items passed, 818 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1655 s
   PASS  power        4 of 4 items passed, 2337 s
   PASS  ir           2 of 2 items passed, 2686 s
   PASS  gatesim      24 of 24 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 4598 s
   PASS  drc          3 of 3 items passed, 4631 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap-frame-done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and recorded its figures under ``dmap-frame-done`` in ``runs/signoff.csv``.
Some of its items::

   frozen base_layers pass 0 changes
   frozen clock_tree pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goals nets_rerouted pass 32 (at most 37)
   slack setup/func/SS pass 0.021166 ns (at least 0), u_gamut.product_11[1][13]$_DFF_P_/QN to u_gamut.rgb_pixel[21]$_DFF_P_/D
   slack hold/func/FF pass 0.009932 ns (at least 0), apb_paddr[3] to u_apb.request_address_q[3]$_DFF_P_/D
   clocks port_skew/func/SS/clk pass 0.012339 ns (at most 0.037), u_egress.m_axis_tlast$_SDFFE_PP0P_/CLK at 0.3418, mean 0.3541
   rtl outputs pass 57 of 57 outputs proved equal to the RTL
   rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles
   mutants all pass 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   drc deck pass ran 258 rules

The clock tree's check passed with the new gate and flop named under
``except``: the flop left its cluster's low tie for the gate's output, and
the gate joined ``clknet_leaf_54_clk``. One mutant fell in the new logic
(``u_regs.frame_done_clear`` inverted) and was caught; the two survivors
are release 1.4's.

Release 1.4's configuration passed again in the same run (SIGNOFF PASS, 28
checks) with the figures of run 023.

Measurements
------------

The project's own measurements of the ECO layout (``make frame-done-signoff``
after the command) passed::

   scan_shift: PASS 16 chains of 588 to 589 flops, 9422 in all, each read back at scan_out, 18 macros quiet, idle after the resets
   scan_balance: PASS 16 chains of 588 to 589 flops (spread 0.2%, limit 5%), 9422 scan flops
   clock_gating: PASS 97.3% of flops gated (9177 of 9435, limit 95%)
   slvt_share: PASS 28.7% SLVT (16858 of 58808 standard cells, limit 35%)
   power: 2.972 mW idle, 15.894 mW 60p, 28.502 mW 120p at TT, parasitics extracted, build/signoff/dmap_frame_done/parasitics/TT.spef
   power_idle: PASS 10.4% of 120p (limit 15%, over the planned 10%)
   power_60p: PASS 55.8% of 120p (limit 60%)
   spares: PASS 80 clusters of 15 cells, 14 used and 1186 unused, 1200 of 60008 placed standard cells (2.0%), ...
   clock_tree: PASS 40 spread and lead figures within 1.0 ps, at most 0.52 ps
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.47 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9
   netlist_bench: PASS 24 of 24 runs

The new flop is gated (9,177 of 9,435 flops against 9,176 of 9,434), and the
whole block at TT takes 5.29, 32.31 and 59.01 mW idle, at 60p and at 120p
(9.0% and 54.7%). The ECO adds 4 uW at 120p, about the cost of one more
gated register and a few gates.

The ECO's own paths in the flow's extraction, the measured cost of a spare
and the slews are those of trial e6 (run 024): setup +80.5 ps at SS at the
gate's enable, +85.9 ps at the answer bit, +130.6 ps on the store; hold
+31.7 ps at FF at the answer register and +42.4 ps at the enable; 44.1 ps
for the select on the answer path at SS; at most 168 ps of slew on the
store's wires.

Before and after
----------------

.. table:: Release 1.4 (run 023) and release 1.5 (run 025)

   ==========================================  ==========================  ==========================
   figure                                      release 1.4                 release 1.5
   ==========================================  ==========================  ==========================
   setup at SS, TT, FF (func)                  +21.2, +187.5, +222.0 ps    +21.2, +187.5, +222.1 ps
   hold at FF, TT, SS                          +9.6, +19.9, +33.4 ps       +9.9, +19.9, +33.4 ps
   sign-off clock skew; mean insertion at SS   40.24 ps; 354.1 ps          40.24 ps; 354.1 ps
   port skew, func at SS                       12.32 ps                    12.34 ps
   register spread SS and FF, routed           38.37 and 25.48 ps          38.37 and 25.47 ps
   macro leads at FF, routed                   58.76 to 74.22 ps           58.76 to 74.22 ps
   IR drop                                     1.21%                       1.21%
   workload power at TT                        98.13 mW                    98.13 mW
   standard cells idle, 60p, 120p              2.968, 15.890, 28.498 mW    2.972, 15.894, 28.502 mW
   gated flops                                 9,176 of 9,434              9,177 of 9,435
   placed standard cells; used spares          60,008; 0                   60,008; 14
   wire length                                 650,832 um                  651,428 um
   DRC stock markers (judged)                  72,604 (0)                  72,614 (0)
   nets rerouted; cells added, moved                                       32; 0, 0
   synthesized cells (files.synth)             49,049                      49,276 (the patched RTL)
   ==========================================  ==========================  ==========================

What was not checked
--------------------

- The exact cycle of FRAME_DONE's set, and a set against a clear in one
  cycle, are checked by the register file's unit bench, which the sign-off
  command's bench, gatesim and mutants do not run; at the ports the bench
  checks the order against OUT_FRAMES. In the four-state runs none of the
  20 writes of 1 at a frame's end met the store's cycle.
- The ECO netlist's four-state bench runs (``make frame-done-netlist-bench``)
  start from unknowns; sign-off's gatesim started the same runs from random
  states and all ones.
- The layout deck ran on 177 of the die's 882 windows, as the sign-off
  command draws them. The windows that hold the new wires were not chosen
  for it.
- The picture was drawn from the same ``final.def`` in the trial build, not
  in the release build.
- The ECO's own path report is the flow's extraction, not sign-off's; the
  sign-off command's slack check judged the same paths among all others.
- The scan shift simulation does not test the new flop, which is in no
  chain.
