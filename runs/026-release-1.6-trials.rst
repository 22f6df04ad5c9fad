026: release 1.6, trial layouts on the folded RTL
=================================================

Release 1.6 lays the block out anew with STATUS[16] FRAME_DONE in the RTL
and takes on release 1.4's three pending items (sign-off clock skew,
standard-cell idle, the macro lead at FF), the hold buffer count and the
setup slack at their causes. Every trial ran the full flow at eight threads
to the final layout, from the first stage whose inputs changed. Slacks are
the flow's own reading after the ECO stage (extracted wires), spreads and
leads come from ``make clock-tree`` on the final layout's own extraction,
and hold buffers from ``make hold-buffers``.

First layout
------------

Trial f0 is release 1.5's flow on the folded RTL (77ebb90). Synthesis gave
49,294 cells, and the layout was no copy of release 1.4's: the hold repair
put in 5,268 buffers (3,489 in release 1.4), and the routed extraction read
a register spread of 36.8 ps at SS against 21.3 ps in the tree report. The
sign-off command, run for slack and clocks alone on f0, read::

    PASS  slack        33 of 33 items passed, 544 s
    PASS  clocks       16 of 16 items passed, 914 s
    figures: setup_slack_ns=0.029355 hold_slack_ns=0.011899
    clock_skew_ns 0.037841, port_skew_ns 0.015392

so ``make clock-tree`` reads 1.0 ps under sign-off's clock skew here (1.8 ps
on release 1.4). Bank 0 and line store 3 led their registers by 58.6 and
57.5 ps at FF on the routed layout.

Clock skew
----------

The extraction of f0's clock nets, against the DEF's routed lengths, gives
the leaf nets 51.6 ohm/um and 0.151 fF/um on average, the nets above them
20.6 ohm/um and the macro tap nets 15.3 ohm/um. The tree stage times all of
them as M5 (19.3 ohm/um). Leaf nets reach every register pin through a via
stack and ran 22% on M2 and M3, so a large leaf came out late and a gate
that drives its registers directly came out early::

    group:  -18.2 ps  12 regs BUFx12  clknet_0__010918_    (tree stage: -8.8)
    group:  -16.1 ps   3 regs ICGx2   _010969_             (tree stage: -5.1)
    group:  +16.8 ps  34 regs BUFx12  clknet_leaf_4__010949_
    group:  +17.7 ps  33 regs BUFx12  clknet_leaf_0__010949_

Trial s1 bounded the leaves (at most 16 registers and 30 um): the tree grew
by 201 buffers and 29 ps of insertion, the routed spread rose to 37.9 ps at
SS and 26.6 ps at FF, and other groups led or lagged by 16 to 24 ps. It was
not kept. From b1 on the ECO stage resizes the drivers of groups more than 8
ps from the mean on the extraction (plan, Clock tree). On f0's routed layout
alone this took the spread from 36.8 to 27.7 ps with 157 drivers resized,
mostly smaller ones under early gates; in the flow (b1, after legalizing
and routing) it gave 32.6 ps.

Hold buffers
------------

f0's 5,268 hold buffers delayed register to register paths (2,755, of which
1,303 in the horizontal decimator), paths from the macros' outputs through
the corner multiplexers (1,215), scan paths (1,020), port inputs (275) and
macro inputs (3). Their ends mostly miss by the 5% OCV on some 230 ps of
tree below the first split at FF, more than by skew: a buffered end in the
gamut mapper reads a launch at 230.1 ps and a capture at 233.8 ps, and 20 to
23 ps of derate between them. The repair's buffers gave 12 to 17 ps each.

.. table:: Hold trials (f0's placement unless noted)

   =====  ==========================================  =============  ==========  ======
   trial  change                                      setup; hold    hold        kept
                                                      (flow, ps)     buffers
   =====  ==========================================  =============  ==========  ======
   f0     release 1.5's flow                          +24.3; +12.2   5,268
   h1     the kit's delay cells for hold repair       +31.7; +9.8    3,509       yes
   h2     h1, scan chains from the latest leaf        +15.7; +10.4   3,072       yes
          (scan class 993 to 418)
   r2     r1 with the 7 ps margin only at the ECO     +23.6; +1.6    3,020       no
   r3     r1, setup repair on the global routes on    +15.0; +2.0    3,106       no
          failing paths only
   r4     r1, hold buffers that the extraction shows  +34.6; +4.9    2,762       yes
          needless removed in the ECO stage
   =====  ==========================================  =============  ==========  ======

r2 left the margin unmet at the end (the ECO's repair could not pad every
end in reach). r3 changed 136 cells on the global routes instead of 16,337,
but their hold repair still put in 1,766 buffers and setup fell, so that
repair was not the cause. Both were dropped. r4 removed 570 of 2,693 hold
buffers before the ECO's repair, which put back 639.

Setup
-----

Release 1.3 read +32.5 ps at SS in sign-off and release 1.4 +21.2 ps. The
layouts of both were timed on their own extraction: release 1.3 rebuilt
from e7ba488 gave run 020's ``final.def`` (SHA-256 ``2c1a3e10...``). The
worst paths differ. Release 1.3's lay in the horizontal decimator, which
gained 25.8 ps in release 1.4, while the interpolation's path from
``product_11[1][13]`` to ``rgb_pixel[21]`` lost 49.0 ps::

    1.3:  v hold16427/Y (BUFx4_ASAP7_75t_R)    42.7 ps            slack +64.4
    1.4:  v hold11169/Y (BUFx2_ASAP7_75t_R)    39.5 ps
          v hold12373/Y (BUFx2_ASAP7_75t_R)    28.7 ps
          v hold12374/Y (BUFx2_ASAP7_75t_R)    28.4 ps            slack +15.4

.. table:: Where the path lost its slack (ps, positive is a gain in 1.4)

   ==========================================================  ======
   part                                                        change
   ==========================================================  ======
   launch clock (401.4 to 370.7)                               +30.7
   capture clock (360.5 to 326.7)                              -33.8
   reconvergence credit (branches split one level nearer the   -3.3
   root)
   clock to output, setup time, adders                         -3.9
   inverter after the last sum bit, not in 1.4's synthesis     +15.1
   hold buffers, one BUFx4 against three BUFx2                 -54.0
   ==========================================================  ======

The tree stage put in one of the three buffers and the repair on the global
routes the other two, where the estimate gave two capture clock nets about
25 fF against 17 to 18 fF routed, so the capture clock looked 20 ps late.
Routed, all 36 ``rgb_pixel`` inputs kept at least 36 ps of hold slack at FF
behind 96 hold buffers, and the final setup repair, which works below 10
ps, left the path at +15.4 ps. Taking the two buffers out in memory gives
+72.4 ps of setup and +19.9 ps of hold there. Hence r4's removal of needless
hold buffers on the extraction, and r7's setup aim of 35 ps in the ECO
stage.

Macro clock branch
------------------

Trial r1 is the first to judge the clock changes, after the reading of
design review rows I1 to I6: each gate ahead of its tap buffer with a pin
buffer beside the macro, the ECO's balance and lead fix, on top of h2. The
tap search chose leads of 65.4 to 78.2 ps at FF in the tree stage, and the
enables met setup by 107.5 ps at SS at least (detail store; 139.2 ps with
the gates beside their macros in f0). The sign-off command on r1, for
slack, clocks and electrical::

    PASS  electrical   13 of 13 items passed, 538 s
    PASS  slack        33 of 33 items passed, 538 s
    PASS  clocks       16 of 16 items passed, 918 s
    figures: setup_slack_ns=0.026578 hold_slack_ns=0.002034
    clock_skew_ns 0.03252, port_skew_ns 0.01709, clock_slew_ps 37.9

against ``make clock-tree``'s 32.3 ps. Its hold of +2.0 ps at FF was a scan
step from ``u_egress.m_axis_tdata[16]`` into ``u_detail.cored_chroma[2]``:
the output registers' nets are kept from repair, and the balance had made
the next leaf 29 ps later at FF. Trial r5 stitched those flops last in
their chains: the scan outputs sit on the north edge, the kept nets of
``m_axis_tdata`` ran there, and setup fell to -174 ps at the tree stage, so
r5 was dropped. Trial r6 instead buffers each scan input on a kept net (23
of them) in the tree stage: hold +11.1 ps, 2,611 hold buffers. Trial r7
raises the ECO's setup aim from 10 to 35 ps on r6's routed layout.

.. table:: Clock trials

   =====  ======================================  =============  ===========  =========  ========
   trial  change                                  setup; hold    spread SS;   least      hold
                                                  (flow, ps)     FF (ps)      lead FF    buffers
   =====  ======================================  =============  ===========  =========  ========
   f0     release 1.5's flow                      +24.3; +12.2   36.8; 21.9   57.5       5,268
   s1     leaves of at most 16 registers, 30 um   +20.7; +12.3   37.9; 26.6   60.8       4,482
   b1     h2 with the ECO's balance and lead fix  +12.3; +7.4    32.6; 21.2   62.3       3,187
   r1     b1 with the gate ahead of the tap       +23.3; +4.9    32.3; 22.0   62.3       3,277
          buffer and a pin buffer
   r6     r4 with scan inputs on kept nets        +14.7; +11.1   34.9; 22.8   62.8       2,611
          buffered
   r7     r6 with the ECO's setup aim at 35 ps    +35.5; +11.1   34.9; 22.8   62.8       2,612
   =====  ======================================  =============  ===========  =========  ========

r7's flow is the release's (1d30325), and run 027 records it from a clean
checkout.

After r7
--------

The release run showed that the delay cells, freed for every step since
h1, also served placement's repair as plain buffers (565 of them in r7),
and that the scan enable tree, which traces its net through ``BUF`` and
``INV`` cells only, had taken the repair's delay cells on ``scan_en`` for
loads: the tree reached 5,501 loads instead of 9,543, and 4,042 scan
enables hang behind the repair's cells at its leaves. Three trials on r7's
flow looked for a release without that:

.. table:: Trials after r7

   =====  ======================================  =============  =============  ============  ========
   trial  change                                  setup; hold    spread SS,     least lead    hold
                                                  (flow, ps)     tree; routed   FF, tree;     buffers
                                                                                routed
   =====  ======================================  =============  =============  ============  ========
   r8     delay cells for hold repair alone       +28.5; +12.9   21.3; 36.0     36.4; 52.4    3,219
   r9     r8, the tap buffer beside the macro     +34.5; +12.6   21.3; 36.0     59.9; 62.6    3,430
          and the gate driving the wire, no pin
          buffer
   r10    r7, the scan enable tree traced         +40.4; +13.1   20.9; 37.0     35.2; 61.7    2,715
          through delay cells too
   =====  ======================================  =============  =============  ============  ========

With the delay cells barred from placement's repair (r8) the placement is
f0's again and the tree stage's spread 21.3 ps. Its repair after the tree
pulled two macros' leads from 64 to 36 ps at FF: legalizing moved line
store 1's tap buffer 52 um away from its gate, into a free site, so the
wire ran from the gate to the tap buffer and back to the macro. The ECO's
SLVT cells then reached only 52.4 ps. In r9 the tap buffer takes the
gate's place beside the macro and the gate alone drives the wire, so no two
cells must stand together in a crowded channel: every lead held, but that
placement needed 3,430 hold buffers. r10 kept r7's flow and traced the
scan enable net through delay cells: the tree is whole (568 leaves for
9,543 loads), the routed figures hold, but the tree stage's spread is 20.9
ps and line store 3 fell to 35.2 ps there before the ECO mended it. None
of the three meets every target that r7 meets, so the release keeps r7's
flow and lists both findings as open.

The release's views put clock to ``m_axis_tdata[0]`` at 603.8 ps at SS,
late, against 479.3 ps in release 1.4 and the 593 ps that releases 1.2 to
1.4 held it to. Its register is clocked 77 ps later, and its output
inverter stands 36 um away (7.0 fF on the register's output against 2.6
fF). Trial r11 placed each scan input's buffer at its output register, in
case that buffer loaded the net: the path stayed at 642.5 ps against 637.4
ps in the flow's reading, since the load is the inverter's distance, and
r11 was not kept. It is listed in ``tb/pending``.

Not checked here
----------------

The power of the trials was not measured: the release run gives idle, 60p
and 120p for r7's flow. The sign-off command ran on f0 and r1 only, and only
the checks above. h1, h2, b1, r2 to r4 and r6 were judged by the flow's
reports and the project's own scripts.
