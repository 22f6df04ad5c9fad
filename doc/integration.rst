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
south edge. Signals use M1 to M7. M8 and M9 carry the block's power mesh,
and its supply pins are its M9 straps. The block is placed in R0, as its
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
which the views give as the clock latency (run 012, the same layout as run 013):

.. table:: Clock latency inside the block, from the Liberty views

   ========  =====  ===============  ===============
   clock     corner early (ps)       late (ps)
   ========  =====  ===============  ===============
   ``clk``   SS     261.3            455.7
   ``clk``   FF     157.0            276.9
   ``pclk``  SS     169.1            208.6
   ``pclk``  FF     99.8             124.6
   ========  =====  ===============  ===============

The early ``clk`` figure is the macros' branch, which runs ahead of the
registers on purpose. The chip's tree must deliver ``clk`` to each channel
so that the receiver's and the formatter's registers meet the port budgets
below against the late figure, and the four channels need no skew between
them, since no signal passes from one to another.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers,
so the chip's own logic gets the rest of the period. The block's port
registers sit within 5.8 ps of that mean in the flow's reading (run 012),
and sign-off's port skew is 20.7 ps against its limit of 30 ps (run 013).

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

The block meets hold with 11.9 ps to spare at FF (sign-off, run 013) and
repairs hold with a margin of 7 ps. Flat timing of a block inside a chip
reads its internal hold 4 to 6 ps worse than the block alone, so that margin
is kept for it. Hold at the ports is the chip's, with the minimum input and
output delays of 0 ps that the block's constraints assume.

Power grid and drop
-------------------

The grid runs from M1 rails through M5 and M6 straps to an M8 and M9 mesh.
The block's supply pins are its M9 straps, 19 for VDD and 20 for VSS.
Sign-off's static analysis takes each strap as fed along its whole length,
and finds a drop of 1.36% (9.5 mV) on the worse rail at the 120p workload
(run 013). The chip must therefore place bumps, or its own
grid, on every one of these straps. A sparser feed, such as one bump per
strap at a 50 um pitch, must be analysed again with the chip's bumps, since
M9 is thin and the drop then rises. The limit is 3% of the supply for the
block and the chip's grid together, since the two drops add, so the chip's
own grid and bumps may take up to 1.64% (11.5 mV) at each channel. The table banks are estimated at 3 mW each and the line
macros at 1.5 mW each; these estimates, not characterized figures, enter the
drop.

Power
-----

Standard-cell power is measured at TT on the routed netlist of run 013, with
the activity of three runs of the testbench over steady windows: idle (the
clock running after the table is loaded and RUN is set, no input), UHD 60p
line timing and UHD 120p line timing. The windows and the activity files
(SAIF) go out with the views (``views/power``), and ``make power`` writes
them again.

.. table:: Power at TT, one channel and four (mW)

   ========  =====================================  =======  ================  ======================
   workload  standard cells (internal, switching,   of 120p  macros            four channels, cells
             leakage)                                        (estimate)        (with macros, estimate)
   ========  =====================================  =======  ================  ======================
   idle      2.53 (1.37, 1.05, 0.11)                9.3%     67.8              10.1 (281.1)
   60p       14.93 (8.89, 5.90, 0.13)               55.1%    67.8              59.7 (331.0)
   120p      27.08 (16.22, 10.74, 0.13)             100%     67.9              108.3 (379.8)
   ========  =====================================  =======  ================  ======================

The specification holds idle to at most 15% and 60p to at most 60% of 120p,
for standard cells. 97.2% of the flops sit behind clock gates (9,047 of
9,304). The windows are 50,000 cycles for idle, and input rows TAPS/2 + 2 to
the end of the frame for 60p (90,000 cycles) and 120p (45,000 cycles).

The macros' figure is an estimate, from their typical abstract views, and it
hardly moves with the load, since their clock toggles in every cycle. The
sign-off command's reading of the 120p workload gives the macros 107.2 mW of
134.6 mW in all: the same Liberty figure (68.2 mW) plus the specification's
3 mW per table bank and 1.5 mW per line macro (39 mW), which its limits add
for the drop. Until a characterized view exists the chip should budget the
larger figure, 134.6 mW a channel and about 540 mW for four at 120p.

Scan
----

The block has 16 scan chains of 580 or 581 flops (9,292 scan flops in all),
from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop has only an inverted
output, so a chain of odd length returns its pattern inverted. One chain
starts with the ``pclk`` flops and passes to ``clk`` flops through a lockup
latch on ``pclk``. ``scan_en`` reaches the scan flops and the 96 clock gates
through a tree of four levels, 588 ps long at SS, and the test enable of the
clock gates is ``scan_en`` too. Shift runs at 100 MHz with both clocks from
the tester in phase; ``scan_en`` must settle within one shift cycle before
the first shift edge.

Software
--------

The table is loaded only while STATUS.IDLE is 1: write TABLE_INDEX with 0,
then TABLE_GB and TABLE_R for each of the 4,913 entries. At 100 MHz each APB
access takes about five ``pclk`` cycles, so a full load takes about 0.5 ms.
Coefficients, frame size and detail settings are also written while idle, and
then CTRL.RUN is set. The channel starts at the next start of frame.

Output checksum (release 1.1)
-----------------------------

Release 1.1 adds two read-only registers, with which system test can check
each channel's output without capturing it: OUT_CHECKSUM (0x018), the CRC-32
of the last complete output frame, and OUT_FRAMES (0x01C), the count of
complete frames since the core reset. The interface description (Output
checksum) gives the CRC's definition with a worked example, which frames
count, when both registers change and how to read a consistent pair:
OUT_FRAMES, then OUT_CHECKSUM, then OUT_FRAMES again, retried until the two
counts agree. A frame cut short by a source loss, a stop with the source gone
or a core reset changes neither register, and an APB reset leaves both as
they were.

The registers only observe the output, so the video ports, their timing and
the latency are those of release 1.0. The change was made as an ECO on
release 1.0's routed database, so every release 1.0 cell keeps its place and
the pins, outline, grid and clock tree are unchanged. The figures that moved
are in the table below, from run 016.

.. table:: Release 1.1 against release 1.0 (sign-off)

   ==================================  =====================  =====================
   figure                              release 1.0 (run 013)  release 1.1 (run 016)
   ==================================  =====================  =====================
   setup slack, func SS                +30.4 ps               +22.9 ps
   hold slack, func FF                 +11.9 ps               +11.8 ps
   port skew, func SS                  20.7 ps                20.1 ps
   clock skew                          36.2 ps                60.7 ps
   ``clk`` to ``m_axis_tdata[0]``,     589.9 ps               602.7 ps
   late, SS (Liberty view)
   ``clk`` to ``m_axis_tdata[0]``,     517.3 ps               528.0 ps
   early, SS (Liberty view)
   power, 120p workload                134.6 mW               134.8 mW
   standard cells, idle / 60p / 120p   2.53 / 14.93 / 27.08   2.55 / 15.04 / 27.29
   (mW)
   scan chains                         580 to 581 flops       580 to 604 flops
   gated flops                         97.2%                  97.3%
   ==================================  =====================  =====================

The output registers now also drive a small buffer each into the checksum
unit, so the outputs leave about 11 to 13 ps later; the chip's formatter
should take its budget from release 1.1's views. The new flops are in chains
11 to 15, so those chains are up to 24 flops longer.

Hand-off views
--------------

``make views`` writes, under ``build/dmap/views``, the GDS, the LEF, Liberty
at SS and FF (each written in a session of its own, from the functional
constraints without the inputs' driving cell), the netlist, SPEF for each
corner (the kit has one set of extraction rules, so both are the same
extraction), and the SDC of ``func`` and ``shift``. The routed database is
``build/dmap/final.odb``. ``make views-check`` compares the Liberty views with
the block's own timing at each corner and holds the LEF to the frozen outline
and the planned pin sides. Release 1.1's views come from the ECO database,
by ``make checksum-views``, under ``build/eco/views``, and
``make checksum-signoff`` checks them the same way.

Open items
----------

Nothing in the block's sign-off is open. These are what the chip should
know:

- The macros' timing and power rest on typical-only views, with a wider
  derate for their timing. Their power is an estimate (see Power).
- The drop of 1.36% holds for a feed along every M9 strap. A sparser feed
  needs the analysis again with the chip's bumps.
- The mean insertion delay of 447 ps at SS is longer than a tree of this
  block would need without the macros' early branch.
- The four-state and gate-level simulations run without cell delays, so the
  power figures leave glitch power out.
