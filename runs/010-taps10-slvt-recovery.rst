010: SLVT given back to LVT (final layout)
==========================================

Run 009's layout met timing with 39.9% of its standard cells SLVT, over the
specification's 35%. Repair had reached for SLVT wherever a path was short,
and the layout tool's power recovery found nothing to give back under its
pessimistic aim (run 009). A stage of its own now follows the ECO
(``flow/vt_recovery.tcl``). It takes every SLVT cell whose LVT twin has the
same footprint and pins, sorts them by the setup slack at their outputs on
extracted wires, and swaps them in batches of 1,000, undoing any batch that
takes the flow's worst setup slack under 10 ps. It stops one point under the
limit. No wire moves, so the router is not run again::

   vt: before, 27773 of 69594 standard cells SLVT (39.9%), setup 23.0 ps, 27770 candidates
   vt: 4000 swapped, 23773 SLVT (34.2%), setup 19.0 ps
   vt: 5000 swapped, 22773 SLVT (32.7%), setup 17.3 ps
   vt: after, 22773 of 69594 standard cells SLVT (32.7%), setup 17.3 ps, hold 5.1 ps

Sign-off's slack, electrical, clocks, placement, structure, equivalence,
LVS, power and drop checks then passed on the final layout::

   PASS  slack        36 of 36 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 841 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 272 s
   figures: power_mw=137.32 period_ns=0.74 setup_slack_ns=0.094001 hold_slack_ns=0.010565

Sign-off's worst setup path did not pass through a swapped cell, so its
slack stayed at 94.0 ps; the flow's more pessimistic reading fell from 23.0
to 17.3 ps. Leakage at TT fell from 2.68 to 2.62 mW.

.. table::

   ===============================  ===============  ===============
   figure                           run 009          run 010
   ===============================  ===============  ===============
   SLVT share                       39.9%            32.7%
   setup slack, flow                23.0 ps          17.3 ps
   setup slack, sign-off SS         94.0 ps          94.0 ps
   hold slack, sign-off FF          10.6 ps          10.6 ps
   power at TT, workload            137.5 mW         137.3 mW
   IR drop                          1.37%            1.37%
   ===============================  ===============  ===============

Not run on this layout: DRC (a swap changes only the threshold implant of
a cell, and run 008's DRC passed with all three flavours mixed), gate-level
simulation, mutants, coverage and the crossings, grid and routing checks,
whose inputs the swap does not touch. The own scan shift simulation and the
power ratios were not run again either; the chain balance, gating and SLVT
scripts were. The layout picture is run 009's
(``009-taps10-port-buffers.png``): a swap changes no shape that shows at
that scale. Made from commit 9809fdd.
