012: normal repair effort, and the growth by cause
==================================================

Run 011's layout met timing with room to spare, but had grown 30.5% over
the synthesized netlist, against the 20% that review row R7 holds layout to.
``flow/growth.py`` sorts the placed cells by the step that made them::

   growth: 49872 synthesized cells, 65059 placed cells, +30.5%
   growth: hold repair: 3523 (7.1% of synthesis)
   growth: clock tree: 1252 (2.5% of synthesis)
   growth: scan enable tree: 293 (0.6% of synthesis)
   growth: setup and electrical repair: 22031 (44.2% of synthesis)
   growth: synthesized cells that repair took out or rebuilt: 12088
   growth: setup and electrical repair, net: +9943

Most of it was repair at high effort, which rebuilds logic where a path is
short. It took 12,088 synthesized cells and wrote 19,092 in their place,
mostly adders split into majority and XOR gates. The effort had been
chosen while the flow read setup 57 ps worse than sign-off. At the true
reading the run reached global routing with 34.4 ps of setup slack, so we
tried whether the rebuilt logic was needed at all.

Normal effort sizes and buffers but rebuilds little logic. The same flow at
normal effort reached global routing with 15.3 ps of setup slack and
6,700 fewer cells, and was taken to the end. This is the layout that the
flow now makes, and a second build from commit bf455e8 gave the same DEF,
byte for byte::

   growth: 49872 synthesized cells, 58172 placed cells, +16.6%
   growth: hold repair: 2701 (5.4% of synthesis)
   growth: clock tree: 859 (1.7% of synthesis)
   growth: scan enable tree: 585 (1.2% of synthesis)
   growth: lockup latches: 1 (0.0% of synthesis)
   growth: port buffers: 175 (0.4% of synthesis)
   growth: setup and electrical repair: 5745 (11.5% of synthesis)
   growth: synthesized cells that repair took out or rebuilt: 1766
   growth: setup and electrical repair, net: +3979

The tree is built as in run 011. ``scan_en`` now takes leaves of at most 24
loads: 512 leaves, 64 and 8 buffers above them and one root, 585 buffers in
four levels behind the port buffer. Its latest arrival is 588 ps at SS with
a slew of 150 ps at the scan inputs (``reports/final/scan_enable.txt``),
against 779 ps and 286 ps in run 011 and the 10 ns shift period.

Sign-off's timing groups on this layout::

   PASS  electrical   13 of 13 items passed, 1020 s
   PASS  slack        36 of 36 items passed, 1022 s

   func SS setup  30.4 ps     func FF hold  11.9 ps
   shift SS setup 578.0 ps    shift FF hold 11.9 ps

The flow's own last reading was setup 23.4 ps and hold 12.1 ps, 7.0 ps and
0.2 ps from sign-off's.

.. table:: Runs 010, 011 and 012

   ===================================  ===============  ===============  ===============
   figure                               run 010          run 011          run 012
   ===================================  ===============  ===============  ===============
   placed cells (with macros)           69,612           65,059           58,172
   growth over synthesis                39.6%            30.5%            16.6%
   hold buffers                         6,902            3,523            2,701
   setup and electrical repair, net     +11,635          +9,943           +3,979
   clock tree buffers                   1,009            1,252            859
   scan enable                          chain, 27 deep   293 buffers      585 buffers
   SLVT share                           32.7%            18.0%            15.5%
   design area, um2                     55,599           55,299           54,467
   setup SS, flow / sign-off (ps)       17.3 / 94.0      32.5 / 36.2      23.4 / 30.4
   hold FF, flow / sign-off (ps)        5.1 / 10.6       11.6 / 11.5      12.1 / 11.9
   register spread SS / FF, flow (ps)   70 / 53          11.3 / 12.5      16.6 / 19.9
   macro lead at FF, flow (ps)          35.2 to 70.6     63.5 to 70.7     61.9 to 76.6
   ===================================  ===============  ===============  ===============

Run 010's scan enable chain and its repair cells count under setup and
electrical repair. Its SLVT share is after the recovery stage, which
started from 39.9%.

The picture shows the routed layout before fill. Only the sign-off
command's timing groups ran here; the whole run on this flow is run 013.
Made from commit bf455e8.
