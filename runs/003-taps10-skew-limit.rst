003: a skew limit on the tree (rejected)
========================================

The hold failures of run 002 looked like skew, so the tree was built with a
skew limit of 20 ps (an option of the layout tool's own). The builder's log
said that it kept 44 ps back for what cells, legalizing and routing may add to
a tree with skew on purpose, which took up the whole limit, and it gave a
latency of 354.1 to 371.3 ps, a skew of 17.2 ps and a largest slew at a
register of 44.9 ps.

The registers' arrivals still spread over 64 ps at the fast corner once the
gates and repair were in, the hold failures stayed at 3,183 endpoints, and
setup fell from -9.9 to -57.5 ps because the builder could no longer lend
skew to the long paths. The limit was taken out again.

.. table::

   ==================================  ===========  ===========
   figure                              run 002      run 003
   ==================================  ===========  ===========
   setup slack after the tree          -9.9 ps      -57.5 ps
   setup TNS                           -148 ps      -10,789 ps
   hold endpoints failing              3,165        3,183
   hold buffers                        7,469        7,645
   clk port registers off mean, SS     22.6 ps      45.6 ps
   ==================================  ===========  ===========

Not checked: routing and sign-off.
