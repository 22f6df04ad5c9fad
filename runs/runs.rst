Layout runs
===========

One row per run of the layout flow on ``dmap``. Slacks are the flow's own
reading at the stage reached (extracted wires from the ECO on); the sign-off
figures of the runs that went through the sign-off command are in their
records. Cells count every instance but fill and taps, macros included up to run
009 and left out from run 010 on. Area
is the flow's design area (cells and macros). Overflow is counted against the
real tracks, and DRC is the router's markers.

.. table::

   ===  ============================  ==========  ========  ========  =========  ========  ===  ======  ========  =======
   run  record                        stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  cells   area um2  commit
   ===  ============================  ==========  ========  ========  =========  ========  ===  ======  ========  =======
   001  001-taps8-first-route         GDS         +58.6     0         -7.8       0         0    51,289  46,533    ae8a784
   002  002-taps10-first-tree         clock tree  -9.9      -148      +1.0                      73,858  55,804    c52d010
   003  003-taps10-skew-limit         clock tree  -57.5     -10,789   +1.0                              55,946    c52d010
   004  004-taps10-chains-by-leaf     global      -27.9     -520      -0.9       0                      55,573    c52d010
   005  005-taps10-signoff-aim        GDS         +1.6      0         +5.2       0         0    73,285  55,953    8a3c823
   006  006-taps10-retune-far-tap     clock tree  -240.3    -547,068  +0.2                                        8a3c823
   007  007-taps10-near-taps          GDS         +1.7      0         +5.2       0         0    72,593  55,766    8a3c823
   008  008-taps10-lead-ceiling       GDS         +21.3     0         +5.1       0         0    69,609  55,599    8e4ce06
   009  009-taps10-port-buffers       GDS         +23.0     0         +5.1       0         0    69,612  55,599    b92f110
   010  010-taps10-slvt-recovery      GDS         +17.3     0         +5.1       0         0    69,594  55,599    9809fdd
   011  011-taps10-tree-and-aim       GDS         +32.5     0         +11.6      0         0    65,041  55,299    bf455e8
   012  012-taps10-normal-effort      GDS         +23.4     0         +12.1      0         0    58,154  54,467    bf455e8
   013  013-taps10-whole-signoff      GDS         +23.4     0         +12.1      0         0    58,154  54,467    6056382
   014  014-taps10-views              views                                                                       d623879
   015  015-release-1.0.1             GDS         +23.4     0         +12.1      0         0    58,154  54,467    d35b50f
   016  016-release-1.1-checksum-eco  ECO         +14.5     0         +12.1      0         0    59,122  54,592    5631bb8
   t1   017-release-1.2-trials        GDS         +21.1     0         +10.3      0         0    57,646  54,653    746aa79+
   t2   017-release-1.2-trials        GDS         +34.4     0         +12.1      0         0    61,160  54,906    d3b80a9+
   t3   017-release-1.2-trials        GDS         +43.8     0         +12.2      0         0    58,770  54,746    0e4ddec+
   t4   017-release-1.2-trials        GDS         +11.0     0         +9.8       0         0    61,191  54,824    0e4ddec+
   t5   017-release-1.2-trials        GDS         +32.4     0         +11.7      0         0    59,622  54,767    0e4ddec+
   t6   017-release-1.2-trials        GDS         +11.7     0         +12.5      0         0    62,364  54,966    0e4ddec+
   t7   017-release-1.2-trials        GDS         +17.0     0         +12.3      0         0    60,164  54,708    7f9eb86
   t9   017-release-1.2-trials        GDS         +1.7      0         +10.4      0         0    62,075            631ba4a
   t10  017-release-1.2-trials        GDS         +13.1     0         +9.2       0         0    62,281  54,913    18db665
   t11  017-release-1.2-trials        GDS         +36.3     0         +11.4      0         0    58,967  54,660    e22dd25
   018  018-release-1.2               GDS         +36.3     0         +11.4      0         0    58,967  54,660    e22dd25
   u1   019-release-1.3-trials        clock tree  +13.3     0         +7.1                              54,466    efaa7a2+
   u2   019-release-1.3-trials        clock tree  -193.5    -175,043  +0.8                              56,800    efaa7a2+
   u3   019-release-1.3-trials        clock tree  +4.4      0         +7.3                              54,526    966da18+
   u4   019-release-1.3-trials        clock tree  +18.0     0         +7.1                              54,391    58e0e97+
   u5   019-release-1.3-trials        clock tree  +16.9     0         +7.3                              54,467    1397c34+
   u7   019-release-1.3-trials        clock tree  +20.6     0         +7.2                              54,389    1397c34+
   u8   019-release-1.3-trials        clock tree  +13.0     0         +7.4                              54,366    1397c34+
   u9   019-release-1.3-trials        GDS         +28.1     0         +12.0      0         0    58,706  54,774    e7ba488
   020  020-release-1.3               GDS         +28.1     0         +12.0      0         0    58,706  54,774    e7ba488
   021  021-testbench-four-state      GDS         +28.1     0         +12.0      0         0    58,706  54,774    e7ba488
   v1   022-release-1.4-trials        GDS         +28.8     0         +11.8      0         0    58,781  54,578    73bf19d
   v2   022-release-1.4-trials        GDS         +10.4     0         +10.1      0         0    59,538  54,665    9c9750d
   v3   022-release-1.4-trials        GDS         +15.4     0         +10.5      0         0    60,008  54,767    360b888
   v5   022-release-1.4-trials        clock tree  +6.4      0         +7.2                                        360b888+
   v6   022-release-1.4-trials        clock tree  -32.1                +7.8                                        360b888+
   v7   022-release-1.4-trials        clock tree  -14.5                +7.2                                        360b888+
   023  023-release-1.4               GDS         +15.4     0         +10.5      0         0    60,008  54,767    360b888
   w1   023-release-1.4               GDS         +24.7     0         +9.9       0         0    60,353            360b888+
   e1   024-release-1.5-eco-trials    ECO         +10.4     0         +6.7       0         0    60,008  54,767    27126cc+
   e2   024-release-1.5-eco-trials    ECO         -40.3     -40.3     +10.6      0         0    60,008  54,767    27126cc+
   e3   024-release-1.5-eco-trials    ECO         +15.4     0         +10.6      0         0    60,008  54,767    27126cc+
   e4   024-release-1.5-eco-trials    ECO         +15.4     0         +10.5      0         0    60,008  54,767    27126cc+
   e5   024-release-1.5-eco-trials    ECO         -11.5     -11.5     +10.6      0         0    60,008  54,767    27126cc+
   e6   024-release-1.5-eco-trials    ECO         +15.4     0         +10.6      0         0    60,008  54,767    424d514
   025  025-release-1.5               ECO         +15.4     0         +10.6      0         0    60,008  54,767    423cf46
   f0   026-release-1.6-trials        GDS         +24.3     0         +12.2      0         0    62,716  54,917    77ebb90
   h1   026-release-1.6-trials        GDS         +31.7     0         +9.8       0         0    61,309  54,725    77ebb90+
   s1   026-release-1.6-trials        final       +20.7     0         +12.3                                       77ebb90+
   h2   026-release-1.6-trials        final       +15.7     0         +10.4                     61,064            77ebb90+
   b1   026-release-1.6-trials        final       +12.3     0         +7.4                                        77ebb90+
   r1   026-release-1.6-trials        final       +23.3     0         +4.9       0         0    60,934  54,801    ee6e9d9+
   r2   026-release-1.6-trials        final       +23.6     0         +1.6                      60,951            ee6e9d9+
   r3   026-release-1.6-trials        final       +15.0     0         +2.0                      60,763            ee6e9d9+
   r4   026-release-1.6-trials        final       +34.6     0         +4.9                                        ebf6292+
   r5   026-release-1.6-trials        final       -28.8               +11.4                                       ebf6292+
   r6   026-release-1.6-trials        final       +14.7     0         +11.1                                       ebf6292+
   r7   026-release-1.6-trials        final       +35.5     0         +11.1      0         0    60,307  54,685    1d30325
   r8   026-release-1.6-trials        final       +28.5     0         +12.9                                       9722fd1+
   r9   026-release-1.6-trials        final       +34.5     0         +12.6                                       9722fd1+
   r10  026-release-1.6-trials        final       +40.4     0         +13.1                                       9722fd1+
   r11  026-release-1.6-trials        final       +35.6     0         +11.0                                       064b1ef+
   027  027-release-1.6               GDS         +35.5     0         +11.1      0         0    60,307  54,685    1d30325
   A    028-taps4-outline-trials      global      +22.0     0         +11.6      0                        30,594    94a0f79+
   B    028-taps4-outline-trials      GDS         +53.4     0         +11.1      0         0    39,120  31,007    94a0f79+
   C    028-taps4-outline-trials      global      +15.6     0         +10.6      0                        30,776    013f37d+
   J    028-taps4-outline-trials      GDS         +42.5     0         +11.0      0         0    38,652  30,936    013f37d+
   029  029-release-1.7-dmap          GDS         +35.3     0         +9.7       0         0    60,743  54,690    013f37d
   030  030-release-1.7-taps4         GDS         +42.5     0         +11.0      0         0    38,652  30,936    54d9778
   m1   031-release-1.7.1             GDS         +35.8     0         +11.7      0         0    61,700  54,771    d16efb0+
   n1   031-release-1.7.1             GDS         +41.3     0         +12.6      0         0    38,800  30,911    d16efb0+
   m2   031-release-1.7.1             GDS         +35.4     0         +12.5      0         0    60,636  54,758    97e8086
   n2   031-release-1.7.1             GDS         +34.0     0         +11.8      0         0    38,415  30,878    97e8086
   m3   031-release-1.7.1             GDS         +35.2     0         +12.7      0         0    60,560  54,724    7629c8b
   n3   031-release-1.7.1             GDS         +51.7     0         +13.5      0         0    38,781  30,968    7629c8b
   m4   031-release-1.7.1             GDS         +35.6     0         +11.9      0         0    61,449  54,734    8cea1f2
   n4   031-release-1.7.1             GDS         +49.5     0         +13.4      0         0    38,798  30,970    8cea1f2
   031  031-release-1.7.1             GDS         +35.6     0         +11.9      0         0    61,449  54,734    8cea1f2
   032  031-release-1.7.1             GDS         +49.5     0         +13.4      0         0    38,798  30,970    8cea1f2
   ===  ============================  ==========  ========  ========  =========  ========  ===  ======  ========  =======

The flow's slacks of run 001 are those of plain extraction. From run 005 to
run 010 they are sign-off's reading as the layout tool foretells it, which
was 70 ps more pessimistic on setup than the sign-off command itself. From
run 011 on the tool aims at a sign-off by tables alone and reads setup
within 7 ps and hold within 0.2 ps of the command. Run 011 is commit
bf455e8's flow at high effort, with leaves of 40 loads on the scan enable
tree. Run 013 rebuilt run 012's layout from a clean checkout and signed it
off (SIGNOFF PASS); run 014 held its hand-off views against it. Run 015 is
release 1.0.1, whose flow keeps to OpenROAD's commands and rebuilt the same
layout byte for byte: ``final.def`` has the SHA-256
``71b90d09546996f35430ac55233eca4a5ddae1cb31e77f0e82c999ba711794d6`` after the
change, as run 013's had before it. Run 016 is release 1.1, the output
checksum as an ECO on that database; its slacks are the ECO script's reading
after the second round, and sign-off read +22.9 ps of setup and +11.8 ps of
hold. Rows t1 to t10 are release 1.2's trial layouts (run 017); a commit
with a ``+`` ran with the flow's next changes still uncommitted, as the
record describes them, and t8, which built t7's layout again, has no row.
From t1 on the cells are the standard cells that the ECO stage counts. Run
018 is release 1.2, t11's flow from a clean checkout, with the same
``final.def`` (SHA-256 ``909bca93...daab0d2``); sign-off read +41.0 ps of
setup and +10.9 ps of hold. Rows u1 to u8 are release 1.3's
trials of the macro clock gates (run 019), which stopped at the clock tree
stage up to u8; u6 built u4's tree again and has no row, and u9's slacks
are the ECO stage's. Run 020 is release 1.3,
u9's flow from a clean checkout, with the same ``final.def`` (SHA-256
``2c1a3e10...``); sign-off read +32.5 ps of setup and +11.7 ps of hold. Run
021 built release 1.3's layout again from e7ba488, with the same
``final.def``, to run the changed testbench on its netlists.
Rows v1 to v7 are release 1.4's trials (run 022), with 1,230 (v1) or
1,200 spare cells among their cells; v4 built v3's tree again and has no
row, and v5 to v7 stopped at the clock tree stage. Run 023 is release
1.4, v3's flow from a clean checkout, with the same ``final.def``
(SHA-256 ``b5491c23...``); sign-off read +21.2 ps of setup and +9.6 ps of
hold. w1 is the trial after it that gave four clock gates a buffer level
(run 023), not kept.
Rows e1 to e6 are release 1.5's ECO trials on release 1.4's routed
database (run 024); their slacks are the ECO script's extraction of the
whole block, and their cells and area are release 1.4's, since a
metal-only ECO adds none. Run 025 is release 1.5, e6's script from a clean
checkout, with the same ``final.def`` (SHA-256 ``208a5081...``); sign-off
read +21.2 ps of setup and +9.9 ps of hold. Run 030 is release 1.7's ``dmap_taps4``, trial J's flow from a
clean checkout (``final.def`` SHA-256 ``515d3ebf...``); sign-off read +47.6
ps of setup and +11.0 ps of hold.
Rows f0 to r11 are release 1.6's trials on the folded RTL (run 026), each to
the final layout, with 1,200 spare cells among their cells. Overflow and
router markers were read for f0, h1, r1 and r7 only, and cells and area
where the trial's layout was still at hand; a blank was not read. Run
027 is release 1.6, r7's flow from a clean checkout, with the same
``final.def`` (SHA-256 ``77f58582...``); sign-off read +36.4 ps of setup
and +10.4 ps of hold.
Rows A, B, C and J are the derivative ``dmap_taps4``'s outline trials (run
028), built from the commit named with the settings of the trial on top;
trial A stopped at pin access in detailed routing. Their overflow against
the router's adjusted capacity was 4, 13, 1 and 8 tracks. Run 029 is release
1.7's ``dmap``, laid out again with the macro tap step (``final.def``
SHA-256 ``60fff5e9...``); sign-off read +40.5 ps of setup and +8.9 ps of
hold. Run 030 is release 1.7's ``dmap_taps4``, trial J's flow from a
clean checkout (``final.def`` SHA-256 ``515d3ebf...``); sign-off read +47.6
ps of setup and +11.0 ps of hold.
Rows m1 to m4 (``dmap``) and n1 to n4 (``dmap_taps4``) are release 1.7.1's
trials (record 031), each built stage by stage from its changed stage on;
m1 and n1 ran on d16efb0 with the changes that the record describes, uncommitted. Runs 031 and 032
are release 1.7.1's ``dmap`` and ``dmap_taps4`` from clean checkouts of
8cea1f2, with the same ``final.def`` as m4 and n4; sign-off read +37.3 and +55.8 ps of setup and +11.7 and +13.0 ps of hold.
