007: macro taps within 60 um (routed)
=====================================

The taps were held within 60 um of each macro's clock pin, with one um of
wire priced like one ps of missed arrival. Setup held, the block routed with
no marker, and the ECO closed the last misses::

   eco: before, setup -1.1 ps, hold 1.5 ps
   eco: after, setup 1.7 ps, hold 5.2 ps

But the tree has no early buffer that near most macros, so the lead fell
short of the plan everywhere, and two banks were clocked after their own
registers::

   slow: macro lead over their own registers 52.3 ps mean, -21.9 to 121.0 ps
   fast: macro lead over their own registers 27.9 ps mean, -6.3 to 62.8 ps

The hold buffers did not fall with the hold margin of -1 ps: global routing
still added 2,858, as many endpoints failed outright on its wires, and the
ECO 684 more, for about 7,400 in all. Run 008 drops the distance bound,
prices wire at half a ps per um and refuses any move that takes a macro's
slow-corner lead over 170 ps.

.. table::

   ================================  ===========  ===========
   figure                            run 005      run 007
   ================================  ===========  ===========
   setup slack, final (flow)         1.6 ps       1.7 ps
   hold slack, final (flow)          5.2 ps       5.2 ps
   macro lead, fast, mean            53.2 ps      27.9 ps
   macro lead, fast, range           21.6 to 92   -6.3 to 62.8
   clk port registers off mean, SS   31.3 ps      14.0 ps
   hold buffers                      7,118        7,385
   router markers                    0            0
   ================================  ===========  ===========

The picture shows the routed layout before fill, with the metal hidden. Not
checked: sign-off.
