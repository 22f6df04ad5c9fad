030: release 1.7, the derivative dmap_taps4 signed off
======================================================

``make BLOCK=dmap_taps4 signoff SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 54d9778 beside the locked limits, testbench and cases: it
synthesized the RTL at TAPS = 4, ran the flow to GDS in the standing
outline, wrote the views, ran the whole sign-off command on
``signoff/dmap_taps4.toml`` and then the project's own measurements and the
four-state bench runs on both netlists. The three power simulations ran
beside it in the same build once the GDS existed. ``final.def`` has the
SHA-256 ``515d3ebf7f7313f6...``, the same as trial J of run 028, built stage
by stage in another folder.

.. image:: 030-release-1.7-taps4.png
   :width: 100%

The routed block before fill (``make BLOCK=dmap_taps4
picture-macro-clocks``, 0.25 um a pixel, scaled to 1,000 pixels), with each
macro's clock gate, tap buffer and pin buffer in green: two columns of
table banks west and centre, the interpolator's strip between them, the
line store's two standing pairs and the east band. The README shows it
beside ``dmap`` at one scale (``030-release-1.7-both.png``, made from the two
pictures with ImageMagick).

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3018 s
           note: survivor 2 (all): rtl/dmap_matrix.sv:357: u_matrix.filter_cb[1] inverted
           note: survivor 96 (control): rtl/dmap_matrix.sv:364: u_core_reset_clk.u_sync.stage2 stuck at 1
           note: survivor 108 (control): rtl/dmap_vdec.sv:78: the value after 'if (srst) begin' inverted
   PASS  drc          3 of 3 items passed, 2836 s
           note: 42659 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS dmap_taps4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: dmap_taps4 against its targets, beside dmap's release 1.7 (run 029)

   ======================================  ===========================  ===========================  ===========================
   figure                                  target                       dmap_taps4 (run 030)         dmap (run 029)
   ======================================  ===========================  ===========================  ===========================
   setup at SS (func); TT; FF              positive                     +47.6; +216.9; +246.1 ps     +40.5; +160.6; +201.4 ps
   hold at FF (func); TT; SS               positive                     +11.0; +19.8; +33.2 ps       +8.9; +20.6; +30.5 ps
   clock skew; clock slew                  at most 40 ps                31.5 ps; 35.6 ps             31.3 ps; 38.3 ps
   port skew                               at most 20.7 ps              13.9 ps                      16.1 ps
   IR drop                                 at most 3%                   1.41% (9.87 mV)              1.70%
   die area; aspect                        at most 49,500 um2; 2:1      49,314 um2; 1.59:1           87,345 um2; 1.99:1
   utilization at the floorplan            62% within half a point      62.3%                        62.1% (frozen outline)
   DRC judged (stock); LVS; equivalence    0; pass; pass                0 (42,659); pass; pass       0 (76,166); pass; pass
   throughput; latency                     1,188 Mpixel/s; 4 lines +    1,351.4; 4 lines + 53        1,351.4; 7 lines + 59
                                           64 cycles (7 for dmap)       cycles (11 to spare)         cycles
   coverage; mutants                       90% (aim 100%); 85%, 70%     100%, 100%; 29/30, 18/20     100%, 100%; 29/30, 19/20
                                           (aim 29/30, 19/20)
   gate simulation; bench on netlists      all runs                     24 of 24; 24 of 24           24 of 24; 24 of 24
   sign-off workload power                 at most 80 mW                76.1 mW (57.0 mW macros)     98.6 mW
   standard cells idle; 60p of 120p        15% (plan 10%); 60%          10.9%; 56.0%                 8.4%; 54.7%
   whole block idle; 60p                                                7.9%; 54.2%                  8.0%; 54.2%
   gated flops; macros behind a gate       95%; 12 of 12                96.1%; 12 of 12              97.3%; 18 of 18
   SLVT share                              at most 35%                  17.1%                        19.4%
   register spread, tree report; routed    20 ps; 40 ps (own)           18.4 ps; 31.71 ps            16.5 ps; 34.95 ps
   macro lead at FF, routed (own)          at least 60 ps               62.10 ps (bank 4) to 80.99   62.19 ps
   gate to tap buffer                      together                     3.0 um at most               4.0 um at most
   hold buffers                            2,000 (aim)                  1,926                        2,659
   growth over synthesis, no spares        about 20%                    19.5% (31,803 to 38,004)     20.9%
   scan chains; macros in shift            16 within 5%; quiet          16 of 398 to 399; quiet      16 of 588 to 589; quiet
   spare cells                             30 um reach                  44 x 15, 29.70 um            80 x 15, 29.38 um
   views against the block                 agree                        40 figures within 0.47 ps    within 0.58 ps
   rebuilt final.def                       the same from two builds     515d3ebf... (trial J, run    60fff5e9... (dmap-b, dmap-c,
                                                                        030)                         run 029)
   ======================================  ===========================  ===========================  ===========================

Closure by class
----------------

The flow's final timing (extracted wires at SS) leaves the worst setup paths
in the vertical filter's hand-over to the matrix (+42.5 ps,
``u_vdec.vcol_pixel[37]`` to ``u_matrix.cr_carry[20]``) and in the gamut
mapper's lerp stages (+48.9 and +53.2 ps); the table read, from every bank
to its interpolator register, kept 267 ps at global route (run 028, trial
J). The ECO stage read setup +42.5 ps before and after its repair, removed
887 of 2,284 hold buffers, and took the register spread on the extraction
from 29.9 to 32.2 ps, so its leaf balance did not help this tree; sign-off's
skew (31.5 ps) and ``make clock-tree`` (31.7 ps) agree.

.. table:: Hold buffers by endpoint class (``make hold-buffers``)

   =======================================  =======
   class                                    buffers
   =======================================  =======
   register to register (549 in the gamut   950
   mapper, 124 detail, 115 horizontal, 106
   vertical decimator)
   from macro outputs                       469
   scan paths                               339
   port inputs (81 on ``s_axis_tdata``)     150
   macro inputs                             18
   in all                                   1,926
   =======================================  =======

Reads from the macros take 469, 24%, against 106 of 2,659 in ``dmap``,
with leads at FF of the same size (62 to 81 against 62 to 76 ps); the
cause was not traced. The read data's hold at FF rests on the typical-only
SRAM view (review row D7).

What missed, and why
--------------------

- **Aspect, 1.59:1 against about 2:1.** No outline near 2:1 holds the line
  macros upright, and the router finds no access point on a turned macro's
  pins (run 028, trials A and A'). Three arrangements were judged at
  placement and global route; the standing one routes and meets every
  other target. Listed in ``tb/pending``.
- **Idle, 10.9% against the plan's 10%** (within the specification's 15%).
  In a placement estimate of this layout's idle power (2.1 mW), about 1.3
  mW is the clock tree above the gates and 0.24 mW the copies of the tree
  that feed the macros' taps, both toggling at the full rate with no load.
  They cost about what they cost in ``dmap``, while the 120p figure is two
  thirds of ``dmap``'s (19.1 against 28.9 mW). No attempt was made to lower
  them in this release.
- **Mutants, 18 of 20 in control against the aim of 19.** The new survivor,
  108, inverts the reset value of the vertical decimator's ``source``
  pointers, which the first row of every frame writes before any read; the
  argument is written in the cases README (Not covered) and is reasoning,
  not a proof.
- **Bench time.** The derivative's twelve runs stayed under the sign-off
  command's 40 s in this run (no note); ``dmap``'s took 58 s in run 029, on
  a machine loaded with both releases.

The macro lead at FF is 2.1 ps above its limit at bank 4, the smallest
margin of the release; the ECO stage's floor (62 ps) sets it. With the 88
unused spare flops counted, 94.8% of flops would sit behind gates; the
check leaves them out, as for ``dmap``. Not run: a second whole sign-off;
an idle power figure from the layout's own extraction beside the release's
(the placement estimate above was read on the release database with the
release's idle activity).
