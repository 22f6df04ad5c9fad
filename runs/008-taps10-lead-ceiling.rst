008: macro taps under a slow-corner ceiling (whole sign-off)
============================================================

The distance bound of run 007 was dropped. Wire is priced at half a ps per
um, a tap moves only if the fast-corner lead comes nearer its aim of 70 ps,
and no move may take a macro's slow-corner lead over 170 ps. The taps are
tuned before repair and once more after it, and the macro clock buffers and
their nets are then fixed. Port buffers are fixed from placement on.

The flow's own figures, at the tree and on the final layout::

   slow clk: registers 388.8 ps mean, 360.9 to 431.2 ps; 62 port registers at most 38.0 ps off the mean
   fast clk: registers 201.9 ps mean, 181.7 to 235.1 ps; 62 port registers at most 26.0 ps off the mean
   slow: macro lead over their own registers 112.4 ps mean, 71.6 to 147.6 ps
   fast: macro lead over their own registers 56.8 ps mean, 35.2 to 70.6 ps
   eco: before, setup 21.3 ps, hold -0.3 ps
   eco: after, setup 21.3 ps, hold 5.1 ps

Eleven of the eighteen macros reach the plan's 60 ps at the fast corner, or
come within 2 ps of it. Four stay under 40 ps: banks 4 and 5 (35 ps), line
macro 8 and the detail macro (36 to 37 ps). The tree has no buffer near them
early enough, and the earlier ones further away break the slow ceiling.

The hold buffers came to 5,466 at the tree, 1,201 at global routing and 404
in the ECO, and 6,909 of them remain in the final layout, against the plan's
3,000. Of the buffers that end a hold chain, 2,504 drive flop data inputs
and 850 scan inputs, where a chain still crosses from one clock leaf to
another after the restitching. Only 170 drive macro pins. The data inputs
include the video inputs, whose budget of 0 ps minimum delay counts from the
mean clock arrival. Layout added 39.5% to the 49,890 synthesized cells,
against the review's 20%, but the 69,609 cells stay well inside the sign-off
capacity.

``scan_en`` reaches its 9,388 enable pins through 690 buffers in 27 levels,
with no buffer driving more than 25 pins.

.. table::

   ===============================  ===============  ===============
   figure                           flow             sign-off
   ===============================  ===============  ===============
   setup slack, func SS             21.3 ps          94.0 ps
   hold slack, func FF              5.1 ps           10.6 ps
   hold slack, shift SS                              32.6 ps
   clock insertion, SS / FF         389 / 202 ps     342 ps at SS
   register arrival spread, SS      70 ps            65 ps skew
   clk port skew, SS (limit 37)     38.0 ps          28.9 ps
   clock slew, TT (limit 60)                         27.6 ps
   macro lead, FF                   35.2 to 70.6
   macro lead, SS                   71.6 to 147.6
   hold buffers                     6,909
   global route overflow            0
   router markers                   0                0
   cells, no fill or taps           69,609           69,591 and macros
   design area                      55,599 um2
   ===============================  ===============  ===============

Whole sign-off
--------------

The whole sign-off command ran on this layout in 77 minutes with four jobs,
most of it in the layout deck's 177 windows and the mutants. It passed 25
checks, slack, clocks, routing, DRC and LVS among them, and failed three::

   FAIL  electrical   11 of 13 items passed, 1404 s
         fail slew/func/SS: 2 pins over; worst output166/Y 0.4011 ns (at most 0.32), output161/Y 0.3276 ns (at most 0.32)
   FAIL  power        3 of 4 items passed, 2232 s
         fail period/pclk: the workload test=workload runs pclk at 1.5 ns, and the mode func signs it off at 10 ns
   ERROR ir           0 of 1 items passed, 2232 s
   SIGNOFF FAIL dmap (not signed off): 25 passed; failed: power, ir, electrical

The two slews are the buffers of ``scan_out[15]`` and ``scan_out[10]``. Both were
placed beside the chains' last flops before the tree, and the restitching
after the tree moved those chain ends, so the fixed buffers were left
driving about 200 um of wire. Run 009 sizes them in the ECO. The power and
drop checks stop at the workload's APB clock, which the testbench sets, not
the layout. The figures went to ``runs/signoff.csv``.

The picture shows the routed layout before fill, with the metal hidden.
Made from commit 8e4ce06.
