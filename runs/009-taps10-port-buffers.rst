009: port buffers sized in the ECO (final layout)
=================================================

Run 008's whole sign-off failed on the slew of two port buffers, those of
``scan_out[15]`` and ``scan_out[10]``. Placement fixes every port buffer so that
repair cannot remove it, and the chain restitching after the tree then moved
both chain ends about 200 um away from their buffers. The ECO stage now frees
the port buffers for ``repair_design`` and fixes them again, and it runs its
repair on every routed layout rather than only where timing misses::

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
   eco: before, setup 21.3 ps, hold -0.3 ps
   eco: after, setup 23.0 ps, hold 5.1 ps
   eco: 27773 of 69594 standard cells SLVT, 39.9%

The clock tree, the macro taps and the routing of run 008 stand. The router
closed the ECO's changes at 0 markers. The 96 clock gates sit 22.4 um from
their registers at the median and 29.2 um on average. The farthest is the
frame size registers' gate (106.5 um), whose 26 registers feed the whole
datapath.

A first try also gave spare slack back to slower flavours in the ECO, to
bring SLVT under the specification's 35%. The layout tool's power recovery
found nothing to give under the sign-off aim, SLVT stayed at 39.9%, and the
step was dropped again.

.. table::

   ===============================  ===============  ===============
   figure                           run 008          run 009
   ===============================  ===============  ===============
   setup slack, flow                21.3 ps          23.0 ps
   hold slack, flow                 5.1 ps           5.1 ps
   worst port buffer slew, SS       401 ps           244 ps
   SLVT share                       39.9%            39.9%
   cells, no fill or taps           69,591           69,594
   router markers                   0                0
   ===============================  ===============  ===============

Sign-off's slack, electrical, clocks and routing groups then passed on the
final layout::

   PASS  electrical   13 of 13 items passed, 554 s
         slew/func/SS 0 pins over; worst output165/Y 0.2443 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 554 s
   PASS  routing      6 of 6 items passed, 625 s
   PASS  clocks       16 of 16 items passed, 924 s
   figures: period_ns=0.74 setup_slack_ns=0.094001 hold_slack_ns=0.010565

The other checks of run 008's whole sign-off were not run again. The ECO
left the tree, the placement outside the touched cells and every other wire
as they were. Power and drop, run again once the testbench's workload
loaded its table with pclk at 10 ns, passed with 137.5 mW and 1.37% of drop.
The SLVT share and the macro lead of four macros stay as in run 008
(``signoff/pending``).

The picture shows the routed layout before fill, with the metal hidden.
Made from commit b92f110.
