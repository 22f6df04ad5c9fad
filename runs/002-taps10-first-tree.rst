002: first clock tree at TAPS = 10
==================================

TAPS = 10 gave 49,890 synthesized cells. The floorplan script sized the core
from them by query, 412.6 x 205.2 um at 62.0%, with five facing pairs of
line macros (channels of 14.2 um) and the eight table banks in four pairs
(channels of 10.7 um). Placement met setup by 6 to 17 ps.

This run tried the new macro taps, aimed at the fast corner against the
registers that drive or read each macro. The macros got their lead, but the
tree stage needed 7,469 hold buffers for 3,165 failing endpoints, against a
budget of about 3,000 for the whole layout::

   [INFO RSZ-0046] Found 3165 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7415 hold buffers.

Cause
-----

A count of the pins that the hold buffers drive put the macros out of the
picture. Scan inputs took 3,295 of the endpoints and flop data inputs 1,544.
The chains had been stitched by location before the tree, so a chain step
often crossed from one clock leaf, or one clock gate's subtree, to another,
with up to 48 ps of skew at the fast corner against a clock-to-output of
about 30 ps. A further 1,301 endpoints met hold and missed only the 5 ps
margin, which the sign-off aim already covers.

Fix
---

Run 004 restitches each chain after the tree, leaf by leaf, and drops the
hold margin to 0. Run 003 first tried a tighter skew limit instead.

.. table::

   ===================================  ===========  ===========
   figure                               slow         fast
   ===================================  ===========  ===========
   register clock arrival, mean         412.0 ps     213.2 ps
   register clock arrival, range        388 to 453   194 to 241
   clk port registers off the mean      22.6 ps      16.1 ps
   macro lead over own registers        105 to 192   50 to 95
   setup slack after the tree           -9.9 ps
   hold buffers                         7,469
   ===================================  ===========  ===========

The picture shows the placement after the tree and its hold buffers. Not
checked: routing and sign-off. Made from commit c52d010 with the placement
and tree scripts of f04ffd7 before the chain restitching.
