Integration notes
=================

The chip carries four ``dmap`` channels in its video row, one per UHD input,
between the receivers and the output formatter. Each is the same hard block.
This page lists what the chip must provide and what it can rely on. Ports,
registers and resets are specified in the interface description.

Placement and pins
------------------

Video enters on the west edge and leaves on the east edge, so the block sits
with its west side to the receiver. APB and scan pins are on the north edge,
and ``clk`` and ``rst_n`` enter at the middle of the south edge. Signals use
M1 to M7 only. M8 and M9 carry the block's power mesh, which the chip feeds at
bump sites over the block.

Clocks and resets
-----------------

``clk`` must be 1.35 GHz or slower and ``pclk`` 100 MHz or slower; the two are
asynchronous. Both must run during any reset, and each reset must last at
least eight cycles of the slower clock. The block's port budgets count from
the mean clock arrival at its port registers, so the chip's clock tree should
deliver ``clk`` to the block pin with the latency that the block's timing view
gives.

Timing budgets at the ports
---------------------------

.. table:: Port budgets

   ==============  ==========  ====================================================
   ports           budget      meaning
   ==============  ==========  ====================================================
   ``s_axis_*``    300 ps      input delay from the receiver's register, in ``clk``
   ``m_axis_*``    400 ps      output delay to the formatter across the die
   ``apb_*``       4.0 ns      input and output delay, in ``pclk``
   ``scan_*``      4.0 ns      input and output delay in shift mode, at 100 MHz
   ==============  ==========  ====================================================

Power
-----

The grid runs from M1 rails through M5 and M6 straps to an M8 and M9 mesh.
The block's supply pins are its M9 straps, 19 for VDD and 20 for VSS, and
the static drop of 1.37% in the sign-off run (limit 3% per rail) takes each
of them as fed along its whole length. The chip must therefore place bumps,
or its own grid, on every one of these straps. A sparser feed, such as one
bump per strap at a 50 um pitch, must be analysed again with the chip's
bumps, since M9 is thin and the drop then rises. The table banks are
estimated at 3 mW each and the line macros at 1.5 mW each; these estimates,
not characterized figures, enter the drop. Power at TT on the 120p workload
is 137.5 mW, of which 107.2 mW is the macros' estimate.

Software
--------

The table is loaded only while STATUS.IDLE is 1: write TABLE_INDEX with 0,
then TABLE_GB and TABLE_R for each of the 4,913 entries. At 100 MHz each APB
access takes about five ``pclk`` cycles, so a full load takes about 0.5 ms.
Coefficients, frame size and detail settings are also written while idle, and
then CTRL.RUN is set. The channel starts at the next start of frame.

Hand-off views
--------------

``make views`` writes the routed database, GDS, LEF, Liberty for each corner,
the netlist, SPEF and the SDC of each mode under ``build/dmap/views``.
