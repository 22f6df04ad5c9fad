017: release 1.2, trial layouts of the checksum in the RTL
==========================================================

Release 1.2 folds the output checksum into the RTL and lays the block out
anew from synthesis, in the frozen outline and with release 1.0's pins,
macros and grid. Trial layouts t1 to t11 came before the release run (run
018). Each ran the whole flow to GDS at eight threads, and t2 and t7 also
went through the sign-off command's timing groups
(``signoff run signoff/dmap.toml -D run=tN --only slack,electrical,clocks``).
The trials up to t7 aimed at release 1.0's figures; the release's targets
were written into the plan (Release 1.2 targets) after t7 and before t9.

Frozen pins, macros and grid
----------------------------

The floorplan took its core from 62% of the cells, which would move the core
and the macros with every change of the netlist, and placed pins with the
pin placer, which put the output pins elsewhere for the new netlist (t1: the
output pins' mean moved from y = 95 um to 146 um). The core is now the frozen
412.56 x 205.20 um from the settings, and the pins come from
``flow/pins.tcl``, which ``flow/freeze_pins.py`` wrote from release 1.0's
final layout. A comparison of the DEF sections of release 1.0's layout and
t2's found the die, the 18 macros and the special nets (the grid, 142,261
lines) equal, and every signal pin equal in layer, shape and place (they are
now FIXED where release 1.0 had them PLACED). Utilization at the floorplan is
62.2% in t2 to t7 (7,531 um2 of cells and 45,106 um2 of macros) and 62.1%
(7,486 um2) from t9 on, whose netlist synthesis gave otherwise, against
62.0% (7,390 um2) in release 1.0.

The trials
----------

.. table:: Trial layouts (flow's reading at the final stage; spread and port registers from the flow's tree report at SS)

   =====  ==================================================  =========  =========  ======  ============  ================
   trial  change                                              setup      hold       SLVT    reg. spread   port registers
   =====  ==================================================  =========  =========  ======  ============  ================
   t1     release 1.1's unit in the RTL, frozen pins          +21.1 ps   +10.3 ps   31.3%   20.7 ps       5.3 ps off
   t2     new unit (reads the rounding stage)                 +34.4 ps   +12.1 ps   21.5%   22.3 ps       3.4 ps off
   t3     region for the egress's and checksum's registers    +43.8 ps   +12.2 ps   33.6%   56.6 ps       39.7 ps off
   t4     checksum region with its logic, port buffers held   +11.0 ps   +9.8 ps    19.6%   21.2 ps       7.1 ps off
   t5     port buffers held, no region                        +32.4 ps   +11.7 ps   25.1%   14.7 ps       6.5 ps off
   t6     egress and checksum regions, kept to the end        +11.7 ps   +12.5 ps   19.3%   26.7 ps       2.8 ps off
   t7     both regions lifted after global placement          +17.0 ps   +12.3 ps   18.6%   14.7 ps       2.5 ps off
   t8     t7 with the tree's skew limit at 15 ps              +17.0 ps   +12.3 ps   18.6%   14.7 ps       2.5 ps off
   t9     t7's flow, the framer's fix in the RTL              +1.7 ps    +10.4 ps   19.5%   17.2 ps       2.8 ps off
   t10    t9 with setup repair 10 ps past zero after routes   +13.1 ps   +9.2 ps    21.4%   17.2 ps       2.8 ps off
   t11    t10 with x3 drivers before the output port buffers  +36.3 ps   +11.4 ps   26.4%   14.0 ps       3.4 ps off
   =====  ==================================================  =========  =========  ======  ============  ================

t2 had the new unit, whose copy of the output register leaves the port
registers to their ports. Sign-off read +38.1 ps of setup and +12.0 ps of
hold, but two findings came with it. First, electrical failed::

   FAIL  electrical   11 of 13 items passed, 644 s
         fail slew/func/SS: 1 pins over; worst u_ingress.u_pixel_gate.u_icg/SE 0.3309 ns (at most 0.32)

One leaf of the scan enable tree held 20 loads spread over 278 x 67 um. The
tree builder split its loads by count alone; leaves now also split when
their loads span more than 40 um. Second, the Liberty view's clock to
``m_axis_tdata[0]`` at SS grew to 623.6 ps: the placer had put the egress
above the detail macro, 90 um north of the output pins, and pulled the port
buffer 44 um from its pin (12.8 fF and 79 ps on that buffer, against 6.0 fF
and 44 ps in release 1.0).

The region of t2 held nothing: swapping a flop for its scan twin creates a
new instance, which dropped it from its group, so the region kept only the
five clock gates. The swap now puts the twin into its flop's group. In t3 the
region then held the egress's and the checksum unit's registers, and the
placer kept every other cell out of it, their logic included, so the
registers sat apart from their logic and from the clock tree's leaves: the
port registers were 39.7 ps off the mean arrival, which sign-off's port skew
limit of 37 ps would not pass. In t4 the checksum's region held the unit's
logic too, found from its registers backwards, and port buffers were held at
their pins while the cells were spread (their buffer now sits 9 um from its
pin), but the egress went north again, around the region. t5 held the port
buffers and had no region: the tree was tight (14.7 ps) but the egress sat
above the detail macro once more. t6 gave the egress a region centred on the
output pins and the checksum one north of it, kept to the end: the output
registers stayed beside their pins, but the checksum's gated copy registers
were 35 ps later than the earliest registers, because no clock buffer could
be placed inside the region.

t7 keeps both regions for global placement only and lifts them before repair
and the tree, so that clock, repair and hold buffers can go in. The egress's
output registers sit at x = 373.6 um beside the output pins' rows, the
checksum's registers north of them, and the tree came out at 14.7 ps.

.. table:: t7 by the sign-off command's timing groups and the views check

   ==============================================  ===========  ===========  ============  ============
   figure                                          release 1.0  release 1.1  t7            target
   ==============================================  ===========  ===========  ============  ============
   setup, func SS                                  +30.4 ps     +22.9 ps     +20.4 ps      positive
   hold, func FF                                   +11.9 ps     +11.8 ps     +11.8 ps      positive
   clock skew                                      36.2 ps      60.7 ps      36.5 ps       at most 40
   port skew, func SS                              20.7 ps      20.1 ps      8.2 ps        at most 20.7
   mean insertion at SS                            447.2 ps     450.9 ps     412.1 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late   589.9 ps     602.7 ps     553.6 ps      at most 593
   register spread at SS (flow)                    16.6 ps                   14.7 ps       at most 20
   scan chains                                     580 to 581   580 to 604   588 to 589
   ==============================================  ===========  ===========  ============  ============

The worst setup path of t7 at SS is in the vertical decimator's coefficient
products (``u_vdec.operand_coef[1][2]`` to ``u_vdec.low_part[1][1][18]``),
the checksum's CRC loop is not among the ten worst, and setup moved between
+11 and +44 ps over the trials with the placement of the datapath, which no
trial changed.

t8 lowered the tree builder's skew limit from 25 to 15 ps and built the same
tree as t7, since t7's tree was already inside 15 ps, so the limit stays at
25. t9 is the first try at the release run (commit 631ba4a, stopped after
its layout): the framer's fix for a pixel after a timeout, which a failing
bench run found, changed synthesis by a few gates and the placement with it,
and setup came out at +6.7 ps on the global routes, -2.2 ps once routed and
+1.7 ps after the ECO stage, in the interpolator's and the decimators'
products. Repair had stopped at zero on the global routes, and detailed
routing took 9 ps. t10 repairs setup to 10 ps past zero on the global routes
and on the routed database (``SETUP_MARGIN``): the same netlist and tree
read +17.7 ps on the global routes and +13.1 ps at the end, for 1,400 more
SLVT cells.

t10's tree, though, came out 38 ps longer than t7's at the output registers
(1,227 clock buffers against 856, with single-fanout buffers that pad the
branches to the skew limit), and the Liberty view's clock to
``m_axis_tdata[0]`` rose to 603.9 ps, over the target of 593 ps. The views'
late ``clk`` latency at SS was 427.1 ps in t7, 465.4 ps in t10 and 417.5 ps
in t11, with no change to the tree's settings. The part from the register's clock pin to the port
did move with the flow: 138.5 ps in t10, of which an INVx1 on the register's
QN took 43 ps and gave the port buffer 74 ps of input slew, which cost that
buffer 60 ps. t11 sizes every inverter or buffer between an output register
and its port buffer to x3 LVT and keeps repair from it: the same path took
126.9 ps, and with a tree like t7's (latency 417.5 ps) the view gives
544.4 ps. Even a tree as long as t10's would then leave about 592 ps. Run 018
is t11's flow from a clean checkout.

Not checked
-----------

- The trials other than t2 and t7 were read in the flow only.
- t1's output register check passed although its RTL still fed the checksum
  from the output registers: synthesis had taken the unit's inputs from
  elsewhere in that netlist, which was not followed further.
