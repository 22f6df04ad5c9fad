Integration notes
=================

The chip carries four ``dmap`` channels in its video row, one per UHD input,
between the receivers and the output formatter. Each is the same hard block,
416.88 x 209.52 um, delivered as the views that ``make views`` writes. This
page lists what the chip must provide and what it can rely on. Ports,
registers and resets are specified in the interface description. Figures name
the layout run that measured them (``runs/``).

Placement and pins
------------------

Video enters on the west edge and leaves on the east edge. APB and scan pins
are on the north edge, and ``clk`` and ``rst_n`` enter at the middle of the
south edge. Signals use M1 to M7, and the power grid (Power grid and drop)
takes M1, M2 and M5 to M9, with M8 and M9 for power alone. The block's supply
pins are its M9 straps. The block is placed in R0, as its
views were written.

The four channels stack north to south in one column of the video row, each
in R0, with the receivers to the west of the column and the formatter to the
east. Each channel's video input then runs straight in from its receiver and
its output straight out to the formatter. The column is 416.88 um wide and
838.08 um tall plus three channels between the blocks. Each channel carries
one block's APB and scan pins (north side of the block below it) and the
other's ``clk`` and ``rst_n`` (south side of the block above), so 10 um
between blocks is enough for signals on M2 to M7. The chip's M8 and M9 mesh
must continue over the channels, since the blocks' own straps end at their
edges.

Clocks and resets
-----------------

``clk`` must be 1.35 GHz or slower and ``pclk`` 100 MHz or slower; the two are
asynchronous. Both must run during any reset. Each reset must stay low for at
least eight cycles of the slower of the two clocks, which is 80 ns with
``pclk`` at 100 MHz. Each reset may assert at any time and releases through a
synchronizer inside the block, so the chip needs no reset synchronizer of its
own for these pins.

The block's Liberty views time every port against the ``clk`` or ``pclk``
pin. Inside, the registers see ``clk`` late by the tree's insertion delay,
which the views give as the clock latency (release 1.7.1, run 031):

.. table:: Clock latency inside the block, from the Liberty views

   ========  ======  ==========  =========
   clock     corner  early (ps)  late (ps)
   ========  ======  ==========  =========
   ``clk``   SS      197.0       433.7
   ``clk``   FF      126.7       269.0
   ``pclk``  SS      146.0       174.1
   ``pclk``  FF      88.0        106.3
   ========  ======  ==========  =========

The early ``clk`` figure is the macros' branch, which runs ahead of the
registers on purpose, through each macro's own clock gate. Release 1.4's
views gave 175.0 and 374.8 ps at SS. Clock to ``m_axis_tdata[0]`` is
542.3 ps at SS, late (614.4 ps in release 1.7, 603.8 ps in release 1.6,
479.3 ps in release 1.4, 546.6 ps in release 1.3). The other outputs were
not read. The port budgets hold in sign-off. The chip's tree must deliver ``clk`` to each channel
so that the receiver's and the formatter's registers meet the port budgets
below against the late figure, and the four channels need no skew between
them, since no signal passes from one to another.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers,
so the chip's own logic gets the rest of the period. The block's port
registers sit within 7.3 ps of that mean in the flow's tree report, and
sign-off's port skew is 17.2 ps in ``func`` at SS against its limit of 37 ps
(run 031).

.. table:: Port budgets

   ==============  ==========  ====================================================
   ports           budget      meaning
   ==============  ==========  ====================================================
   ``s_axis_*``    300 ps      input delay from the receiver's register, in ``clk``
   ``m_axis_*``    400 ps      output delay to the formatter across the die
   ``apb_*``       4.0 ns      input and output delay, in ``pclk``
   ``scan_*``      4.0 ns      input and output delay in shift mode, at 100 MHz
   ==============  ==========  ====================================================

Hold at the chip
~~~~~~~~~~~~~~~~

The block meets hold with 11.7 ps to spare at FF (sign-off, run 031), and repairs hold with a margin of 7 ps. Flat timing of a block inside a chip
reads its internal hold 4 to 6 ps worse than the block alone, so that margin
is kept for it. Hold at the ports is the chip's, with the minimum input and
output delays of 0 ps that the block's constraints assume.

Power grid and drop
-------------------

The grid has M1 and M2 rails on every row, M5 and M6 straps every 5.4 um,
and an M7, M8 and M9 mesh every 21.6 um. The M5 straps cross every macro
and drop onto its M4 rails. Both blocks have this grid. The block's supply
pins are its M9 straps, 19 for VDD and 20 for VSS.
The rails reach the M5 straps through via stacks, whose M3 pads are 90 nm
wide and 34 nm tall. The kit's rules take a pad's 34 nm ends as tips, which
need 25 nm to the side of a wire, where the router keeps 18 nm. The M5
straps are therefore placed so that each end of a pad stands either less
than 18 nm from the wire of the next M3 track, which the router then leaves
free, or more than 25 nm from it. A pad on a strap that the grid adds for
rails cut short by a macro is widened where it falls between (release
1.7.1: 4 pads in ``dmap``, none in ``dmap_taps4``).
Sign-off's static analysis takes each strap as fed along its whole length,
and finds a drop of 1.16% (8.11 mV) on the worse rail at the 120p workload
(run 031; 1.70% in release 1.7, 1.75% in release 1.6, 1.21% in releases 1.4
and 1.5); where the worst point lies was not read for release 1.7.1. The chip must
place bumps, or its own grid, on every one of these straps. A sparser feed, such as one bump per
strap at a 50 um pitch, must be analysed again with the chip's bumps, since
M9 is thin and the drop then rises. The limit is 3% of the supply for the
block and the chip's grid together, since the two drops add, so the chip's
own grid and bumps may take up to 1.84% (12.9 mV) at each channel. The table
banks are estimated at 3 mW each and the line macros at 1.5 mW each; these
estimates, not characterized figures, enter the drop.

Power
-----

Power is measured at TT on the routed netlist of run 031, with the activity
of three runs of the testbench over steady windows: idle (the clock running
after the table is loaded and RUN is set, no input), UHD 60p line timing and
UHD 120p line timing. The activity of every pin, the macros' clock pins
included, comes from the simulation, so each macro is charged only for the
cycles in which its gate lets the clock through. The windows and the
activity files (SAIF) go out with the views (``views/power``), and ``make
power`` writes them again.

.. table:: Power at TT, one channel and four (mW)

   ========  =====================================  =======  ==========  ==========  =========  =============
   workload  standard cells (internal, switching,   of 120p  macros      block       of 120p    four channels
             leakage)                                        (estimate)  (estimate)  (block)    (estimate)
   ========  =====================================  =======  ==========  ==========  =========  =============
   idle      2.11 (1.25, 0.72, 0.14)                7.4%     2.32        4.43        7.5%       17.7
   60p       15.52 (9.15, 6.20, 0.18)               54.2%    16.41       31.94       54.0%      127.7
   120p      28.65 (16.85, 11.63, 0.17)             100%     30.51       59.16       100%       236.6
   ========  =====================================  =======  ==========  ==========  =========  =============

Release 1.2 drew 70.6, 83.4 and 96.0 mW a channel (282.4, 333.7 and 383.8
mW for four), because its macros were clocked in every cycle. The
specification holds idle to at most 15% and 60p to at most 60% of 120p, for
standard cells. 97.3% of the flops sit behind clock gates (9,177 of 9,435),
and every macro behind a gate of its own. The windows are 50,000 cycles for
idle, and input rows TAPS/2 + 2 to the end of the frame for 60p (90,000
cycles) and 120p (45,000 cycles).

At idle the macros see no clock edge at all and draw their leakage alone,
0.13 mW each. At 60p and 120p each macro is clocked at its access rate:
the table banks in 34% and 69% of the cycles, the vertical line stores in
10% and 21%, the detail store in 17% and 34%. In scan shift no macro is
clocked (see Scan).

The macros' figures are estimates, from their typical abstract views. The
sign-off command's reading of the 120p workload gives 98.3 mW in all, of
which the macros take 69.6 mW: their Liberty figure (30.6 mW) plus the
specification's 3 mW per table bank and 1.5 mW per line macro (39 mW),
which its limits add for the drop. Until a characterized view exists the
chip should budget that larger figure, 98.3 mW a channel and about 393 mW
for four at 120p. At idle a macro's gate now stops its tap buffer and wire
as well (release 1.6), which took standard-cell idle from 2.97 to 2.43 mW.

Scan
----

The block has 16 scan chains of 588 or 589 flops (9,423 scan flops in all),
from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop has only an inverted
output, so a chain of odd length returns its pattern inverted. One chain
starts with the ``pclk`` flops and passes to ``clk`` flops through a lockup
latch on ``pclk``. ``scan_en`` reaches the scan flops and the 102 clock gates
through a tree of four levels, and the test enable of the register groups'
clock gates is ``scan_en`` too. A load that repair in the clock tree stage
takes more than 40 um from its leaf's buffer, as it does with some clock
gates, is moved to the nearest leaf (release 1.7.1), so that every load of a
leaf stands within 39 um of its buffer in both blocks. In dmap's placement (releases 1.6 and 1.7), 4,042 of those pins hang
behind delay cells that placement's repair put on the net before the tree
was built, at the tree's leaves; sign-off's electrical check passes, and the
signal must settle within one shift cycle as before. The 18 macros' clock gates take no test
enable. While ``scan_en`` is high each macro's wrapper holds its chip enable
and its gate's enable low, so no macro is clocked or accessed in shift. In
capture each macro is clocked where its chip enable register, itself a scan
flop, holds a 1, so the macros make random reads and writes in capture
cycles. After a scan test the chip applies both resets at their minimum
lengths with both clocks running, and then loads the table again. Shift runs at 100 MHz with
both clocks from the tester in phase; ``scan_en`` must settle within one
shift cycle before the first shift edge.

Software
--------

The table is loaded only while STATUS.IDLE is 1: write TABLE_INDEX with 0,
then TABLE_GB and TABLE_R for each of the 4,913 entries. At 100 MHz each APB
access takes about five ``pclk`` cycles, so a full load takes about 0.5 ms.
Coefficients, frame size and detail settings are also written while idle, and
then CTRL.RUN is set. The channel starts at the next start of frame.

From release 1.5 on, software can poll STATUS alone for finished frames:
FRAME_DONE (bit 16) rises with each complete frame and is cleared by a
write of 1. The interface description (Frame done) gives the sequence,
clear first and then read OUT_FRAMES and OUT_CHECKSUM, and why the other
order loses a frame.

Output checksum
---------------

Two read-only registers let system test check each channel's output without
capturing it: OUT_CHECKSUM (0x018), the CRC-32 of the last complete output
frame, and OUT_FRAMES (0x01C), the count of complete frames since the core
reset. The interface description (Output checksum) gives the CRC's
definition with a worked example, which frames count, when both registers
change and how to read a consistent pair: OUT_FRAMES, then OUT_CHECKSUM,
then OUT_FRAMES again, retried until the two counts agree. A frame cut short
by a source loss, a stop with the source gone or a core reset changes
neither register, and an APB reset leaves both as they were.

Release 1.1 added them as an ECO on release 1.0's layout. Release 1.2 has
them in its RTL and was laid out anew in the same outline, with the same
pins, macros and grid, so the views change but the block's footprint and
pins do not. The figures at the ports, from the Liberty views (rising
edges) and the sign-off command:

.. table:: Figures at the ports, releases 1.0, 1.1 and 1.2

   ====================================================  =========  =========  =========
   figure                                                1.0        1.1        1.2
   ====================================================  =========  =========  =========
   ``clk`` to ``m_axis_tdata[0]``, late, SS              589.9 ps   602.7 ps   544.4 ps
   ``clk`` to ``m_axis_tdata[0]``, early, SS             517.3 ps   528.0 ps   472.2 ps
   ``clk`` to ``m_axis_tdata[0]``, late, FF              333.2 ps              315.0 ps
   setup at ``s_axis_tdata[0]``, SS                      -190.1 ps             -166.0 ps
   hold at ``s_axis_tdata[0]``, SS                       277.0 ps              245.8 ps
   setup at ``apb_pwdata[0]``, SS                        -40.8 ps              -71.1 ps
   hold at ``apb_pwdata[0]``, SS                         94.9 ps               122.8 ps
   ``pclk`` to ``apb_prdata[0]``, late, SS               320.2 ps              359.1 ps
   ``clk`` latency, early and late, SS                   261.3 and             231.2 and
                                                         455.7 ps              417.5 ps
   ``pclk`` latency, early and late, SS                  169.1 and             170.4 and
                                                         208.6 ps              205.0 ps
   port skew, ``func`` SS (sign-off)                     20.7 ps    20.1 ps    5.1 ps
   ====================================================  =========  =========  =========

The video outputs leave about 45 ps earlier at SS than in release 1.0, since
the tree is shorter and the drivers before the output port buffers are
larger, and the video inputs need their data 24 ps earlier at SS. The APB
read data leaves 39 ps later and its inputs need 28 ps more hold, against
budgets of 4 ns. All stay inside the port budgets. The formatter and the receiver should take
their figures from release 1.2's views. The chains are 16 of 588 or 589
flops.

Spare cells
-----------

The block holds 80 clusters of 15 spare cells for a metal-only ECO (plan,
Spare cells). ``doc/spare_cells.csv`` lists every cluster with its centre
and every spare with its master and place; ``make spare-list`` writes it
again from the layout. A spare is named ``spare_cXX_rYY_CELL``, where XX
and YY give the cluster's place on a 12.5 um grid from the core's lower left
corner, and its tie nets are ``spare_cXX_rYY_tie_lo`` and ``_tie_hi``.

An ECO takes a spare in four steps, all in metal and vias:

1. Pick the nearest cluster whose cell fits. Every placeable site lies
   within 30 um of a cluster's centre.
2. Disconnect the spare's inputs from the tie net and connect them to the
   logic that the fix needs. Inputs that the fix leaves constant stay on the
   tie nets.
3. Connect the spare's output to its loads, after disconnecting them from
   their old driver.
4. For a spare flop, take the clock through the cluster's clock gate,
   with the gate's clock on an ungated net of ``clk``, one that feeds the
   clock pins of the design's own gates, and its enable on the new
   register's load condition. The new flop then sits one gate down the tree
   like the gated registers around it. Almost every leaf net is behind a
   stage or register gate, so a leaf net would clock the new flop only when
   its neighbours load. The spare list names the nearest such net for each
   cluster: 17 um from the cluster's centre at the median, and up to 117
   um in the corners beside the banks, where no registers stand. The flop
   is not in a chain, so scan does not test it.

The ECO's own timing run must show setup, hold and the clock skew at the
cells that it used, since a metal-only change cannot add hold buffers. A
spare added 44.1 ps at SS to the path that it joined in release 1.5, against
the plan's estimate of 40 to 50 ps (plan, Spare cells).

The ECO must leave alone every cell, its place and its threshold (the base
layers), the fill, the other clusters' tie nets, and the clock tree's
buffers and their wiring except for the one new leaf connection. It
reroutes only the nets that it changes, and the sign-off's ``[frozen]``
check with ``keep = ["base_layers"]`` holds it to that. The spares are LVT
and tied low or high, so an unused spare leaks and never switches (the
leakage is in Power).

Release 1.5 is the worked example: STATUS[16] FRAME_DONE, built from 14
spares of four clusters by its ECO script (``eco/frame_done.tcl`` at commit
423cf46) on release 1.4's routed database (plan, Frame-done event). Release
1.6 has the bit in its RTL and was laid out anew, so its spares are all
free again. The example shows the steps above and what they cost:

- The logic sits in the cluster under the APB pins (``spare_c10_r16``),
  beside the register decodes, and the STATUS read in the cluster west of
  it. Six of its 15 cells are used, and the select served as an AND with
  its second pair left on the low tie.
- The checksum's store lives 340 um east. It is formed from the result
  gate's AND terms in the cluster beside that gate and goes west through
  two spare inverters. An x2 spare's slew at SS grows with its wire: 168 ps
  after 186 um, and 339 ps after 340 um, over Liberty's 320 ps. Delay then
  sets the spacing of the stops, since each stop costs about 35 to 110 ps
  with its wire, and three stops were slower than two (run 024).
- The new flop is clocked through the cluster's gate from the ungated leaf
  ``clknet_leaf_54_clk``, chosen so that the flop lands inside the spread of
  the clk registers (362 ps at SS, their mean 375 ps, in the flow's
  extraction). The 13 um branch delays that leaf's other sinks by up
  to 4 ps at SS, and the register spread and macro leads of the routed
  layout move by at most 0.52 ps (``make frame-done-clock-tree`` at
  423cf46).
- Only the nets that lose a pin lose their wires. The 32 changed nets were
  the only ones rerouted in the release run, against a bound of 37 that
  allows the router five neighbours, and no cell moved.
- The signal found by the plan's tracing must be the function's exact
  signal. The result gate's enable is the store or the core reset, and the
  reset arrives 400 ps after the clock, too late to be carried 340 um.

``doc/spare_cells.csv`` is release 1.7.1's list, in which every spare is
free. Release 1.5's list, with the used spares marked and their function,
is at 423cf46 with the ECO's own list of used spares.

Hand-off views
--------------

``make views`` writes, under ``build/dmap/views``, the GDS, the LEF, Liberty
at SS and FF (each written in a session of its own, from the functional
constraints without the inputs' driving cell), the netlist, SPEF for each
corner (the kit has one set of extraction rules, so both are the same
extraction), and the SDC of ``func`` and ``shift``. The routed database is
``build/dmap/final.odb``. ``make views-check`` compares the Liberty views with
the block's own timing at each corner (40 figures within 0.48 ps, release
1.7.1's layout) and holds the LEF to the frozen outline and the planned pin
sides. The views are release 1.7.1's. Earlier releases' views are built at their commits
(the README gives the commands): release 1.5's by ``make frame-done-views``
at 423cf46, from its ECO layout under ``build/frame_done``. Release 1.6 keeps
the outline, the pins and the macros, so its LEF is release 1.5's, and the
spare list, ``doc/spare_cells.csv``, goes with the views.

The TAPS = 4 derivative
-----------------------

The chip's lower-cost variant carries four ``dmap_taps4`` channels, the
same RTL at TAPS = 4 (plan, Derivative at TAPS = 4). Its ports, registers,
resets, clocks, port budgets and software sequence are ``dmap``'s, and the
interface description (The TAPS = 4 derivative) gives what differs at the
registers. Its views are written by ``make BLOCK=dmap_taps4 views`` under
``build/dmap_taps4/views``, with the cell name ``dmap``. Figures below are
from its release run (run 032) unless a row names another.

.. table:: dmap_taps4 at a glance

   ===============================  ================================================================
   item                             figure
   ===============================  ================================================================
   outline                          278.42 x 177.12 um (49,314 um2), core 274.10 x 172.80 um, 1.59:1
   macros                           8 table banks and 4 line macros, all upright
   latency of HD pixel (x, y)       4 line periods plus 53 cycles after input pixel (2x, 2y),
                                    the same at 120p and 60p line timing
   throughput                       1,351.4 Mpixel/s in the workload run, at most one input pixel
                                    a cycle
   scan                             16 chains of 398 or 399 flops (6,369), one lockup latch
   spare cells                      44 clusters of 15, listed in ``doc/spare_cells_taps4.csv``
   ===============================  ================================================================

Placement and pins follow ``dmap``'s rules: video in on the west edge,
between the two rows of table banks (y 86.4 to 90.5 um), video out on the
east edge, APB and scan on the north edge east of x 144 um, and ``clk`` and
``rst_n`` at the middle of the south edge. Four channels stack north to
south in a column 278.42 um wide, each in R0. Signals use M1 to M7, and the
supply pins are the M9 straps, 13 for VDD and 13 for VSS. The aspect is
1.59:1, not the specification's 2:1, because no outline near 2:1 can hold
the line macros upright and the router cannot reach a turned macro's pins
(``tb/pending``).

Clocks: four cells stand between ``clk`` and the register tree's root, and
the macros' clock branch leaves ahead of them, so the block's clock latency
is deeper than the tree alone. Sign-off reads the mean register arrival of
``clk`` as 431.7 ps at SS. The Liberty views give:

.. table:: Clock latency inside dmap_taps4, from the Liberty views (run 032)

   ========  ======  ==========  =========
   clock     corner  early (ps)  late (ps)
   ========  ======  ==========  =========
   ``clk``   SS      239.0       458.8
   ``clk``   FF      152.6       275.1
   ``pclk``  SS      129.9       164.9
   ``pclk``  FF      77.5        98.7
   ========  ======  ==========  =========

The early ``clk`` figure is the macros' branch. Clock to
``m_axis_tdata[0]`` is 567.2 ps at SS, late (542.3 ps in ``dmap``'s
views).

Hold at FF has 13.0 ps to spare in sign-off, on the same 7 ps repair margin
as ``dmap``, and sign-off's port skew is 13.3 ps against 20.7 ps.

Power grid and drop: sign-off's static analysis, feeding each M9 strap
along its length, reads 1.20% (8.38 mV) on the worse rail at the 120p
workload with the specification's 30 mW of macro estimates. The chip must
feed every M9 strap, as for ``dmap``, and its own grid and bumps may take
up to 1.80% (12.6 mV) at each channel, so that the two drops stay within 3%
together.

Power at TT, from the derivative's own three activity runs on its routed
netlist with the sign-off command's typical extraction (run 032), windows as
for ``dmap``:

.. table:: dmap_taps4 power at TT, one channel and four (mW)

   ========  =====================================  =======  ==========  ==========  =========  =============
   workload  standard cells (internal, switching,   of 120p  macros      block       of 120p    four channels
             leakage)                                        (estimate)  (estimate)  (block)    (estimate)
   ========  =====================================  =======  ==========  ==========  =========  =============
   idle      2.10 (1.30, 0.72, 0.08)                11.2%    1.55        3.65        8.0%       14.6
   60p       10.52 (6.36, 4.05, 0.11)               56.2%    14.24       24.76       54.2%      99.0
   120p      18.72 (11.26, 7.36, 0.10)              100%     26.94       45.65       100%       182.6
   ========  =====================================  =======  ==========  ==========  =========  =============

96.1% of the flops sit behind clock gates (6,135 of 6,381; 94.8% if the 88
unused spare flops were counted) and all 12 macros behind a gate of their
own. Idle is within the specification's 15% but over the plan's 10%: the
ungated clock trunk and the copies of the tree that feed the macros' taps
toggle at the full rate whatever the load, and they are about the same as
in ``dmap`` while the 120p figure is two thirds of it (about 1.3 and 0.24 mW
of the idle 2.1 mW in a placement estimate of release 1.7's layout). The
sign-off command reads 75.7 mW for the 120p workload, of which 57.0 mW are
the macros (their views plus the specification's 30 mW of estimates), so
the chip should budget about 76 mW a channel and 304 mW for four.

Scan and spares follow ``dmap``: ``scan_en`` reaches all 6,465 scan flops
and clock gates through its own buffer tree of four levels, and no delay cell
stands on its net (the derivative's repair uses them for hold alone). The 44 spare clusters
are placed so that every site lies within 30 um of one (29.70 um at most);
the steps of an ECO are those of Spare cells above, with
``doc/spare_cells_taps4.csv`` for the list.

Open items
----------

Nothing in either block's sign-off is open for release 1.7.1. The
derivative misses the specification's 2:1 aspect (1.59:1, see The TAPS = 4
derivative) and the plan's 10% idle share (11.2%, within the
specification's 15%). These are what the chip should know:

- The macros' timing and power rest on typical-only views, with a wider
  derate for their timing. Their power is an estimate (see Power).
- The drops of 1.16% (``dmap``) and 1.20% (``dmap_taps4``) hold for a feed along every M9 strap. A sparser feed
  needs the analysis again with the chip's bumps.
- The mean insertion delay is 405.5 ps at SS (354 ps in release 1.4), and 431.7 ps in the derivative with its four cells ahead of the register tree. The
  macros' gates stand at taps on copies of the tree, chosen by a flow step
  of the project's own, and the ECO stage balances the clock leaves on the
  routed extraction; a tool that rebuilds the tree must repeat both, or the
  macros lose their lead and the registers their balance.
- The four-state and gate-level simulations run without cell delays, so the
  power figures leave glitch power out.
- After a scan test both resets must be applied before the table is loaded
  again (see Scan).
- A further ECO starts from release 1.7.1's databases and their spare lists,
  in which every spare is free.
