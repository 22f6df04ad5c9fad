022: release 1.4, trial layouts of the spare cells and the macro taps
=====================================================================

Release 1.4 holds each macro off while ``scan_en`` is high, puts spare cell
clusters over the core, and mends the clock tree's register spread at its
cause. The trials v1 to v6 ran the flow at eight threads from synthesis of
the changed RTL (v1 to v3 to GDS, v5 and v6 from v3's placement to the clock
tree stage). Tree figures are the flow's report after repair at SS and FF
(placement parasitics, clock wires on M5).

Spare cells
-----------

v1 placed the clusters on a checkerboard of 24 um that started 2.3 um and
6.6 um inside the core. The first version put 148 clusters more wherever a
site stayed out of reach, stacked every few rows along two kinds of strip:
the 0.56 and 1.27 um of rows that the macro grid leaves between the halos
of back-to-back macros, and the 2.16 um between the core's west edge and
the banks' halos. No cluster fits in either, and the nearest channel is 24
to 30 um away. The floorplan meant to leave no short rows between
back-to-back macros, and release 1.3 had placed 660 cells in them, far from
any pin that they served, so the floorplan now removes those rows and their
taps (4 pairs, 311 or 617 rows each). Where only a narrow stretch has room,
a cluster now stands as a column of one cell a row. v1 then had 82 clusters
of 15 cells (81 on the grid, 8 added for reach, 11 dropped as covered, 4 for
likely fixes).

A reading of the plan showed that the grid of v1 left points on the north
edge 30.6 um from every grid point (review row G3). From v2 on the grid
spans the core edge to edge with pitches of at most 25 um (24.27 x 22.80
um): 90 grid points, 1 added, 15 dropped, 4 for likely fixes, 80 clusters,
1,200 cells, 175.0 um2, farthest site 29.38 um from a cluster's centre.

On v1 the sign-off command ran size, structure, placement, electrical,
slack, routing, constrained, clocks, exceptions and sdc, and all passed with
the spares in place (setup +32.8 ps at SS, hold +11.7 ps at FF)::

    PASS  constrained  19 of 19 items passed, 1040 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  electrical   13 of 13 items passed, 647 s
            note: neither Liberty nor the SDC limits fanout

The tree builder's repair left the tie nets alone (they are do-not-touch),
and said so in a warning for each of the 164 tie cells. On v3's global
routes no gcell edge within 20 um of the four clusters for likely fixes was
over its adjusted capacity (28 edges in the whole block, none over the real
tracks).

Register spread
---------------

v1's tree stage reported a mean insertion of 525.8 ps and a spread of 16.6
ps at SS in its own session, while a fresh session on the database that it
wrote reads 415.5 ps and 29.1 ps (25.0 ps at FF; macro leads 94.2 to 162.6
ps at SS and 43.8 to 76.4 ps at FF). The stage's session and a fresh one
agreed on release 1.3's layout and on every later trial, and the cause of
v1's difference was not found; the figures of v1 here are the fresh
session's. v2's tree, on the new grid, spread 23.4 ps at SS and 17.5 ps at
FF, with macro leads of 76.1 to 141.9 ps at SS and 39.9 to 75.1 ps at FF.

The outliers were traced on release 1.3's tree stage, which the unchanged
flow rebuilt exactly. The builder's own tree spread 15.3 ps at SS; the 18
macro tap buffers, hung afterwards on tree buffers that the builder had
balanced, took it to 23.5 ps. Nine of them landed on two buffers of the
west half (``clkbuf_2_0_0_clk``, a BUFx6f whose net went from 14.6 to 19.3
fF, and its child ``clkbuf_3_0__f_clk``), which delayed every register
below them by 12.9 ps, and the rest of the tree by 4.6 to 8.1 ps. The late
groups of run 019 (the register file's table gates, the gamut's stage 7 and
request gates) all hang under those two buffers. The same taps added 9 to 13
ps to release 1.4's tree.

The macros that led too little at FF had long tap wires after the tap
buffer (100 to 195 um in release 1.3, up to 264 um in v2). Wire delay does
not shrink at FF as cell delay does, so a lead of 140 ps at SS came out near
62 ps at FF. The search aimed at SS alone and at the mean of all registers,
and line store 0's tap wire of 194.8 um was over the 174 um that clock net
repair allows, so repair buffered it after the tap was chosen (135.2 / 60.3
ps at the tree, 104.5 / 52.8 ps after repair).

From v3 on the taps hang on copies of the tree buffers from the root down to
the chosen one (BUFx16f, placed on the originals), so the register tree
gains one input, on the clock port's net. Each tap is chosen against its own
macro's registers: at least 65 ps at FF, then nearest 130 ps at SS, in
rounds until no choice changes (four on v3). The tap buffer stands 30% of
the way to its gate and within 160 um of it.

.. table:: Clock tree stage (flow's report after repair)

   =====  ========================================  =========  =============  =========  ===============  ===============  ===========  ========
   trial  change                                    insertion  spread SS; FF  port regs  macro lead SS    macro lead FF    clock; hold  setup
                                                    SS                                                                     buffers
   =====  ========================================  =========  =============  =========  ===============  ===============  ===========  ========
   v1     spares (24 um grid), fresh session        415.5 ps   29.1; 25.0 ps  8.8 ps     94.2 to 162.6    43.8 to 76.4     859; 1,005   +2.2 ps
   v2     grid edge to edge (25 um)                 403.2 ps   23.4; 17.5 ps  3.4 ps     76.1 to 141.9    39.9 to 75.1     906; 995     +13.1 ps
   v3     taps on tree copies, both corners         400.0 ps   19.9; 16.4 ps  3.9 ps     128.7 to 160.2   59.9 to 75.5     913; 975     +3.6 ps
   v5     v3 with BUFx24 taps and copies            400.4 ps   19.9; 16.5 ps  2.7 ps     123.8 to 160.0   44.8 to 73.5                  +6.4 ps
   v6     v3 with the gates moved to their flops    413.7 ps   17.2; 19.7 ps  4.1 ps     115.7 to 197.6   46.6 to 95.1     851; 902     -32.1 ps
   v7     v3 with a copy chain for each tap         400.1 ps   20.0; 16.5 ps  3.8 ps     101.4 to 163.7   27.7 to 71.6     925; 1,090   -14.5 ps
   =====  ========================================  =========  =============  =========  ===============  ===============  ===========  ========

v4 gave v3 up to eight rounds of the search; it settled in the fourth, as
v3 did, and built v3's tree exactly, so it has no row. v5's heavier copies
loaded their sources, and bank 0 fell to 44.8 ps at FF. v6 moved the 67
clock gates that stood more than 10 um from their registers' centre there
before the tree: the spread at SS fell to 17.2 ps, but at FF it rose to 19.7
ps, setup at the tree stage fell from +3.6 to -32.1 ps, and the lowest
lead at FF fell to 46.6 ps. v7 gave each tap its own copies below the
root's copy, so that the six taps on the copy of ``clkbuf_1_0_0_clk`` no
longer shared its load; the search then settled on other taps and the
lowest lead at FF fell to 27.7 ps. None of the three was kept. The earlier attempts on release 1.3's placement
(taps on the tree without copies, 46.8 ps; copies of the originals' sizes,
leads down to 47.6 ps at FF; the tap buffer halfway; repeaters along the tap
wire; a tap on the root's own net, every register 29 ps later) were all
worse than v3.

v3 went on to GDS: no router marker, setup +15.4 ps and hold +10.5 ps after
the ECO stage, 60,008 standard cells of which 1,200 are spares, SLVT 28.1%,
growth 19.9% over synthesis without the spares (22.4% with them).

What remains
------------

v3's spread of 19.9 ps at SS is the builder's own tree: gates 30 to 100 um
from their registers with long nets and one-flop leaves under them (the
gamut's stage 7, late), and gates or ungated registers with no buffer level
(the 5-flop tag gates, the line stores' write enables, early). It meets 20
ps by 0.1 ps. Bank 0 leads by 59.9 ps at FF (bank 1 by 61.0 ps), 0.1 ps
under the plan's 60 ps: both banks stand in the north-west corner, 264 um
from the earliest tree buffer other than the root, whose copy feeds six
taps.

Not checked here
----------------

The sign-off command ran on v1 alone, and only the checks above. v2, v5 and
v6 were judged by the flow's reports; the release run (run 023) gives
sign-off's figures for v3's flow.
