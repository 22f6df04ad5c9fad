019: release 1.3, trial layouts of the macro clock gates
========================================================

Release 1.3 puts a clock gate in front of each of the 18 macros (plan, Macro
clock gates) and lays the block out anew. The trials u1 to u8 ran the flow
at eight threads from synthesis to the clock tree and its repair, each from
the same placement where the RTL and placement were unchanged (u9 ran to
GDS), and were
judged by the flow's tree report at the slow and fast corners (the register
spread, the port registers' distance from the mean arrival, and each macro
pin's lead over the registers around it).

The tree through the gates
--------------------------

Release 1.2 set a latency of -130 ps on each macro's clock pin, which the
tree builder built as skew, so the macros sat on an early branch of the one
tree at no cost in insertion delay: the registers sit behind their own
gates and subtrees, and the macros were tapped beside those gates.

- u1 kept that latency on the macro pins, now behind their gates. The lead
  came out right (133.6 ps at SS, 69.0 ps at FF), but the builder reached
  the gates through as many levels as the register gates and delayed every
  register instead: mean insertion 555.0 ps at SS against 445.7 ps in
  release 1.2, path depth 8 to 16 against 6 to 12, and 1,289 clock buffers
  against 871. That would take clock to ``m_axis_tdata[0]`` near 650 ps,
  over the 593 ps target, and the buffers add clock power at every load.
- u2 set the latency on the gates' clock pins instead. The builder builds
  only a register pin's latency as skew, so the macros got no lead (-1.2 ps)
  and hold repair put in 28,692 buffers (setup -193.5 ps).

Taps from the tree
------------------

From u3 on, the gates are taken off the clock net while the tree is built,
and each is then connected to a point of the tree that brings its macro
about 130 ps ahead of the registers' mean arrival at SS.

- u3 tapped each gate from the nearest tree buffer, leaves included, with a
  gate delay guessed at 15 ps. The wrapper's ICGx2 took 86 ps to the
  macro's 25 fF pin at SS, so the lead came out at 27.1 ps on average
  (-129.8 to 58.1 ps), and gates hung on leaves with long wires spread the
  registers over 44.3 ps.
- u4 sized the gates to ICGx5, left the leaves out and fed each gate from a
  buffer of its own placed at its tap, so the tree's nets take one more
  input and no long wire. A delay guessed from the distance orders the
  candidate taps, and the flow tries twelve of them within 450 um and keeps
  the one whose macro pin arrives nearest the target. The first versions
  tapped by the guess alone (up to 205 ps off for the south-west banks) or
  tried five taps within 200 um (banks 0 and 1 about 64 ps late). The kept
  flow (commit 1397c34) gives a mean insertion of 407.7 ps at SS, a lead
  of 118.3 ps at SS (56.4 to 142.3) and 55.9 ps at FF (23.4 to 67.4), 816
  clock buffers and 996 hold buffers at the tree stage. Banks 0 and 1, in
  the north-west corner, find no tree buffer early enough within reach and
  lead by 56 to 60 ps at SS; hold repair covers their inputs.

Register spread
---------------

The registers spread over 22.7 ps at SS in u4, against 14.0 ps in release
1.2 and the target of 20 ps. Between the 1st and the 99th percentile they
lie within 13.6 ps (402.1 to 415.7 ps); the extremes are a few gated
branches, the gamut's address gate early (397.3 ps) and the register file's
response and the gamut's last stage late (about 420 ps). Release 1.2's
builder log reads "No skew on purpose: latencies set on pins or ports hide
the tree from the timer", and u4's reads "The tree is balanced: 46 ps are
kept back for what cells, legalizing and routing may add, which takes up
the limit of 25 ps. A limit of about 56 ps leaves room." Four attempts
followed:

- u5, a skew limit of 18 ps: 29.3 ps, with 1,020 clock buffers.
- u6, no skew on purpose (``-may_skew 0``): the same tree as u4.
- u7, the limit of 56 ps that the builder named: 27.0 ps, mean insertion
  381.5 ps.
- u8, a tree built without reading the data paths (``-no_timing``), as the
  pin latencies made release 1.2's: 25.1 ps, mean insertion 420.4 ps (the
  macros' lead came out better, 51.8 to 74.1 ps at FF).

None came within 20 ps. The target stays open with the release layout's
figure, and is listed in the pending list and the README.
Sign-off's own clock skew and port skew are judged on the release layout
(run 020).

.. table:: Trials at the clock tree stage (flow's reading after repair; SS unless noted)

   =====  ==========================================  =========  ============  ==========  ==============  ======  ======  =========
   trial  change                                      insertion  reg. spread   port regs   macro lead      clock   hold    setup
                                                                                           SS; FF          bufs    bufs
   =====  ==========================================  =========  ============  ==========  ==============  ======  ======  =========
   u1     latency on the macro pins, through gates    555.0 ps   11.7 ps       3.0 ps off  133.6; 69.0 ps  1,289   1,396   +13.3 ps
   u2     latency on the gates' pins                  455.1 ps   41.8 ps       18.6 ps     3.9; 1.8 ps     1,496   28,692  -193.5 ps
   u3     gates tapped from the nearest buffer        403.6 ps   44.3 ps       24.5 ps     27.1; 18.4 ps   884     2,321
   u4     ICGx5, own tap buffer, 12 taps tried        407.7 ps   22.7 ps       4.5 ps      118.3; 55.9 ps  816     996     +18.0 ps
   u5     u4 with a skew limit of 18 ps               418.7 ps   29.3 ps       6.5 ps      119.8; 61.6 ps  1,020   1,526   +16.9 ps
   u7     u4 with a skew limit of 56 ps               381.5 ps   27.0 ps       9.7 ps      117.2; 56.6 ps  850     973     +20.6 ps
   u8     u4 built without the data paths             420.4 ps   25.1 ps       8.9 ps      130.3; 63.4 ps  861     1,080   +13.0 ps
   u9     u4 with the output paths kept from repair   430.5 ps   23.8 ps       6.0 ps      131.0; 63.2 ps  982     1,154   +20.4 ps
   =====  ==========================================  =========  ============  ==========  ==============  ======  ======  =========

u3's figures are from its tree stage, before repair. u6 gave u4's tree
exactly and has no row.

The output paths
----------------

The first whole run of the kept flow (run 020) built a layout whose
floorplan check failed ``output_registers`` in ``make ci``: setup repair at
placement had put a chain of inverters between the ``m_axis_tuser``
register and its x3 driver, with a branch to the register's other loads.
Placement now keeps every net on a video output path from repair, as it
kept the drivers, and the tree stage lifts that mark while it reorders the
chains. u9 ran the whole flow to GDS with it: the floorplan check passes,
the router leaves no violation, setup +28.1 ps and hold +12.0 ps after the
ECO stage. The changed placement gives another tree: mean insertion 430.5
ps at SS, spread 23.8 ps at SS and 16.1 ps at FF, port registers within 6.0
ps of the mean, a macro lead of 104.5 to 149.2 ps at SS and 52.8 to 71.4 ps
at FF, 982 clock buffers and 1,154 hold buffers at the tree stage.

Not checked here
----------------

The trials u1 to u8 stopped at the clock tree stage, and u9 at GDS.
Routing of u1 to u8, the sign-off command and the power figures were run on
the release layouts alone (run 020).
