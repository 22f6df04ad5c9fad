031: release 1.7.1, both blocks laid out again after two layout faults
======================================================================

Release 1.7's layouts had two kinds of fault that its sign-off did not
show, because the sign-off command runs the flow's layout deck in a sample
of windows (177 of ``dmap``'s 882) and that deck does not measure every
class of gap. Both blocks were laid out again with the causes removed. The
first release run of ``dmap`` then failed sign-off's slew limit on two
clock gates' scan enable pins, a fault of the flow that the new layout
brought out, and after its fix both blocks were signed off from clean
checkouts of commit 8cea1f2: ``dmap`` as run 031 and ``dmap_taps4`` as run
032.

.. image:: 031-release-1.7.1-both.png
   :width: 100%

The routed blocks before fill at one scale, ``dmap`` left and
``dmap_taps4`` right, with each macro's clock gate, tap buffer and pin
buffer in green (``make picture-macro-clocks`` for each block, then the two
full pictures widened and joined with ImageMagick: ``convert PICTURE \(
+clone -fuzz 25% -fill black +opaque "#00FF00" -morphology Dilate Square:6
\) -compose Lighten -composite`` on each, ``+append`` with a 60 pixel white
gap, ``-resize 1000x -colors 64``). ``031-release-1.7.1-dmap.png`` and
``031-release-1.7.1-taps4.png`` are the two pictures of ``make
picture-macro-clocks`` alone.

The faults
----------

**A via to M6 at the end of a narrow strap** (``dmap`` only). The sign-off
command's DRC with ``--seed 38`` on release 1.7's layout draws a window
that holds it::

   FAIL  drc          3 of 4 items passed, 1694 s
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (51.44, 8.46) in dmap; stock blocks have none
           note: the deck ran on 177 of the die's 882 windows; --seed draws others

Banks 5 and 6 stand back to back, and the floorplan removed the short rows
between their halos only over the height of the macros. In the halo band
below them a sliver of rows 0.54 um wide was left (x 51.30 to 51.84 um, y
6.48 to 8.64 um) with nothing but its two end taps. The grid fed its rails
with straps of its own (the grid reported 6 straps added for rails that
blocks cut short). Those between banks 1, 2, 5 and 6 were VDD straps 24 nm
wide at x = 51.44 um, and the one below banks 5 and 6 ended at y = 8.601
um, the top edge of the M6 strap, so its V5 cut (24 by 288 nm) had no M5
beyond it on three sides. The floorplan now removes the rows in the halo
bands as well (``flow/floorplan.tcl``): ``dmap`` has 16 rows more removed
at each of its four back-to-back pairs, and no M5 strap of another width
than the grid's 120 nm (the grid reports 3 straps added, of that width).
The derivative has no back-to-back pair.

**M3 pad ends 21 nm from a wire** (both blocks). The M2 rails reach the M5
straps through via stacks whose M3 pads are 90 nm wide and 34 nm tall. The
kit's rules take an edge of up to 36 nm as a tip, and a tip needs 25 nm to
the side of another shape (M3.S.2), while the router keeps 18 nm. The
flow's deck does not measure that class at all (below), so the project's
new check ``make drc-short-edges`` found it: 2,777 markers in ``dmap`` and
1,819 in ``dmap_taps4`` on release 1.7's layouts, every one a VSS pad's
west end 21 nm from the wire on the next track::

   M3.S.2        2777  edge-pair: (375.015,205.183;375.015,205.217)/(374.994,205.217;374.994,205.183) in dmap
   short_edges: FAIL 2777 markers: M3.S.2 2777

The strap pitch, 5.4 um, is exactly 150 M3 tracks, so every pad of a net
stands at the same offset to the tracks. The M5 straps now start 24 nm
further west (one step of M5's grid), which puts each end of both nets'
pads 3 or 9 nm from the next track's wire, so that the router leaves that
track free, or 27 or 33 nm from it. A pad on a strap that the grid adds
for rails cut short by a macro can still fall between; it is widened to 17
nm from that track (4 pads in ``dmap``, none in ``dmap_taps4``).

Trials
------

Each trial was built stage by stage from the floorplan (m1, n1) or the grid
(m2, m3, n2, n3) on, in its own folder. Slacks are the flow's reading after
the ECO stage on its own extraction; overflow is against the router's
adjusted capacity (none against the real tracks in any trial).

.. table:: Trials of the two fixes (m: ``dmap``, n: ``dmap_taps4``)

   =====  ==========================================  =========  =========  ========  ===================
   trial  grid                                        setup      hold       overflow  short-edge markers
                                                      (ps)       (ps)
   =====  ==========================================  =========  =========  ========  ===================
   029    release 1.7 (``dmap``)                      +35.3      +9.7       130       2,777 (M3.S.2)
   030    release 1.7 (``dmap_taps4``)                +42.5      +11.0      8         1,819 (M3.S.2)
   m1     halo band rows removed; pads 38 nm tall     +35.8      +11.7      1,455     80 (M3.S.2)
   n1     pads 38 nm tall                             +41.3      +12.6      17        35 (M3.S.2)
   m2     pads widened where a track stands 18 to     +35.4      +12.5      82        0
          24 nm from an end (9,901 pads)
   n2     the same (5,846 pads)                       +34.0      +11.8      13        0
   m3     M5 straps 24 nm west; 4 pads widened        +35.2      +12.7      20        0
   n3     M5 straps 24 nm west; none widened          +51.7      +13.5      12        0
   m4     m3, and scan enable loads rejoined           +35.6      +11.9      132       0
          (below)
   n4     n3, and scan enable loads rejoined           +49.5      +13.4      5         0
   =====  ==========================================  =========  =========  ========  ===================

Pads 38 nm tall (m1, n1) turn their ends into sides, which need 18 nm, but
put their tops 24 nm from the 18 nm tips of wires that land beside the rail,
43 nm from its centre. Widened pads (m2, n2) cleared every marker, but each
also enclosed an outer V2 cut on one side: in the windows of ``--seed 38``
the deck's V2.M3.AUX.2 markers (a class that stock blocks break, not judged)
rose from 7,614 to 11,297. Moving the straps (m3, n3) leaves the pads as
the grid draws them (7,515 markers of that class). The sign-off command's
DRC with ``--seed 38`` on m3, the window of the first fault among its 177::

   PASS  drc          3 of 3 items passed, 1512 s
           note: 77766 markers lie in 15 rules that stock blocks break too, and are not judged

**Scan enable pins of two clock gates over the slew limit** (``dmap``). The
first release run, ``make signoff`` from a clean checkout of 7629c8b, built
m3's layout again (the same ``final.def``, SHA-256 ``2ac374aa...``) and
failed one check::

   FAIL  electrical   11 of 13 items passed, 605 s
           fail slew/func/SS: 2 pins over; worst u_ingress.u_pixel_gate.u_icg/SE 0.3563 ns (at most 0.32), u_gamut.gen_stage_gate[7].u_gate.u_icg/SE 0.3239 ns (at most 0.32)
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: electrical

Both pins hung on one leaf of the scan enable tree, a BUFx4 at (315.6,
185.5) um with 15 flops beside it, and the leaf's net ran 379 um. The tree
is built after global placement from the loads' places then, in leaves of
at most 40 um, and the two gates stood among those flops. Repair in the
clock tree stage moved them 293 and 171 um west, towards the logic of their
enables, and nothing joined them to another leaf. The ECO stage's own
electrical report listed both pins, but no check reads it. The same stage
had left 9 loads of release 1.7's ``dmap`` more than 40 um from their leaf
(up to 179 um) and 37 of ``dmap_taps4``'s (up to 253 um), within the slew
limit by chance; in m3 it left 43 (up to 371 um). The clock tree stage now
moves each scan enable load that stands farther than
``SCAN_ENABLE_LEAF_SPAN`` (40 um, the leaves' span when built) from its
leaf buffer to the nearest leaf buffer, after its last legalization::

   scan: 43 scan enable loads moved to a nearer leaf, each load now within 38.4 um of its leaf buffer

(37 in ``dmap_taps4``, within 38.7 um). The ECO stage's electrical report
is then empty in both blocks. m4 and n4 are the release layouts: the clean
builds of runs 031 and 032 gave the same ``final.def`` (``dmap`` SHA-256
``2686b41be98c316f...``, ``dmap_taps4`` ``52a2b8511d3aaf5f...``). Setup and
electrical repair took about 1,000 cells more in m4 than in m3 (growth
without spares 22.3% against 20.5%), the same class that varies most from
run to run; it was not traced.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (run 031) and ``make BLOCK=dmap_taps4
signoff SIGNOFF_FLAGS=--record`` (run 032) ran side by side, each from a
clean checkout of 8cea1f2 beside the locked limits, testbench and cases:
synthesis, the flow to GDS, the views, the whole sign-off command, the
project's own measurements and the four-state bench runs on both netlists.
The sign-off command took 68 minutes for ``dmap`` and 42 for the
derivative.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 1261 s
   PASS  mutants      2 of 2 items passed, 4031 s
   PASS  drc          3 of 3 items passed, 4053 s
           note: the deck ran on 177 of the die's 882 windows; --seed draws others
           note: 75921 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 2356 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
           note: 42284 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2533 s
   SIGNOFF PASS dmap_taps4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``dmap``'s release layout in the windows of ``--seed 38`` (``signoff run
signoff/dmap.toml -D run=NAME --only drc --seed 38`` on trial m4, the same
``final.def``)::

   PASS  drc          3 of 3 items passed, 1909 s
           note: 77726 markers lie in 15 rules that stock blocks break too, and are not judged

.. table:: Release 1.7.1 against release 1.7 (runs 029 and 030)

   ======================================  ==========================  ==========================  ==========================  ==========================
   figure                                  ``dmap`` 1.7                ``dmap`` 1.7.1              ``dmap_taps4`` 1.7          ``dmap_taps4`` 1.7.1
   ======================================  ==========================  ==========================  ==========================  ==========================
   setup at SS (func); TT; FF              +40.5; +160.6; +201.4 ps    +37.3; +185.8; +236.7 ps    +47.6; +216.9; +246.1 ps    +55.8; +215.7; +249.4 ps
   hold at FF (func); TT; SS               +8.9; +20.6; +30.5 ps       +11.7; +20.6; +30.8 ps      +11.0; +19.8; +33.2 ps      +13.0; +21.3; +35.8 ps
   clock skew; mean insertion at SS        31.32; 424.5 ps             39.37; 405.5 ps             31.5; 428.1 ps              29.1; 431.7 ps
   clock slew; port skew                   38.3; 16.1 ps               37.0; 17.2 ps               35.6; 13.9 ps               37.6; 13.3 ps
   IR drop                                 1.70%                       1.16% (8.11 mV)             1.41%                       1.20% (8.38 mV)
   power at TT, sign-off workload          98.6 mW                     98.3 mW                     76.1 mW                     75.7 mW
   DRC judged (stock markers)              0 (76,166)                  0 (75,921)                  0 (42,659)                  0 (42,284)
   short-edge markers, whole die (own)     2,777                       0                           1,819                       0
   coverage; mutants                       100%, 100%; 29/30, 19/20    the same                    100%, 100%; 29/30, 18/20    the same
   register spread routed, SS (own)        34.95 ps                    38.21 ps                    31.71 ps                    32.88 ps
   macro lead at FF, routed (own)          62.19 ps at least           62.11 ps at least           62.10 ps at least           64.55 ps at least
   hold buffers                            2,659                       2,583                       1,926                       2,328
   standard cells idle; 60p of 120p        8.4%; 54.7%                 7.4%; 54.2%                 10.9%; 56.0%                11.2%; 56.2%
   SLVT share; gated flops                 19.4%; 97.3%                21.2%; 97.3%                17.1%; 96.1%                18.5%; 96.1%
   growth without spares                   20.9%                       22.3%                       19.5%                       20.0%
   Liberty clk to m_axis_tdata[0], SS      614.4 ps                    542.3 ps                    not read                    not read
   ======================================  ==========================  ==========================  ==========================  ==========================

The other own measurements passed in both blocks: scan shift through 16
chains (588 to 589 and 398 to 399 flops) with the macros quiet, the spare
clusters (80 and 44 of 15, farthest sites 29.38 and 29.70 um), every macro
gate within 6.3 and 6.0 um of its tap buffer, the views against the block
(40 figures within 0.48 ps for ``dmap``, 40 figures within 0.47 ps for the derivative) and
the bench on both netlists (24 of 24 for ``dmap``, 24 of 24 for the
derivative). ``dmap``'s views and netlist figures come from trial m4's
build, whose ``final.odb`` is the release run's byte for byte (SHA-256
``a03450e7...``), since the release run was still at those steps when this
record was written. ``.ci/run`` with an empty HOME passed 71 of 71 targets in a
clean clone of 8cea1f2 (51 minutes, beside the release run's power
simulations), with both ``final.def`` files equal to the release runs'.

What went unchecked
-------------------

- The flow's deck ran only on the sign-off command's windows: the default
  draw in both release runs and the draw of ``--seed 38`` on ``dmap``. A
  run of the whole deck over a whole die was started on copies holding the
  wiring layers alone, and stopped after more than an hour on M3's corner
  rule, so no rule of the deck other than the project's short-edge classes
  has been read over a whole die.
- The short-edge check covers M1 to M3 and the mixed class of M8 and M9; it
  does not measure corner to corner spacing, nor M4 to M7, whose deck rules
  do not drop gaps by edge class.
- The rise of ``dmap``'s clock skew from 31.32 to 39.37 ps (0.63 ps under
  the limit), of its growth by about 1,000 cells of setup and electrical
  repair, and of the derivative's hold buffers from 1,926 to 2,328 (596 on
  macro reads) were not traced. The derivative's setup rose by 8.2 ps.
- The ECO stage's electrical report is still read by no check of the
  project's; the sign-off command's electrical check is what judges it.
- The pads widened on added straps (4 in ``dmap``) each enclose one V2 cut
  on one side, which the deck's V2.M3.AUX.2 counts in a class that stock
  blocks break.
