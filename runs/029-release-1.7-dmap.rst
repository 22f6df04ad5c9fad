029: release 1.7, dmap laid out again with each macro's gate beside its tap buffer
==================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
013f37d beside the locked limits, testbench and cases: it synthesized the
RTL, ran the flow to GDS, wrote the views, ran the whole sign-off command on
``signoff/dmap.toml`` and then the project's own measurements and the
four-state bench runs on both netlists. The three power simulations ran
beside it in the same build once the GDS existed. ``final.def`` has the
SHA-256 ``60fff5e9ee4a5af1...``, the same as in trials dmap-b and dmap-c,
which rebuilt the layout stage by stage before and after the flow's changes
for the derivative.

.. image:: 029-release-1.7-dmap.png
   :width: 100%

The picture is the routed block before fill with each macro's clock gate,
tap buffer and pin buffer highlighted in green (``make
picture-macro-clocks``), scaled to 1,000 pixels wide.

What changed
------------

Release 1.6's layout left the gate of line store 8 52 um from its tap
buffer: the tap point fell over the macro, and legalizing put the gate on
the macro's west side and the buffer on its east side, so the wire between
them ran ungated. The tree stage now moves a parted tap buffer back beside
its gate after its last legalization, and the tree, global route and ECO
stages fail when a pair stands more than 8 um apart (``flow/macro_taps.tcl``;
``make macro-taps`` on a layout and ``make macro-taps-bad`` on a copy with
one tap buffer moved 40 um, which fails as it must). In this layout the
step moved one buffer::

   macro taps: cts: macro_tap_17 moved back beside u_vdec.g_line\[8\].u_line.u_gate.u_icg, 52.0 um away
   macro taps: cts: every macro's gate within 4.0 um of its tap buffer, at most 8 um
   macro taps: eco: every macro's gate within 4.0 um of its tap buffer, at most 8 um

Everything else that changed in the flow for the derivative (settings per
block, the turned-macro grid, the register tree delay, delay cells for hold
only, the scan enable trace) keeps release 1.6's behaviour for ``dmap``:
its placed and tree DEFs rebuilt byte for byte before the tap step, and
``final.def`` was the same with and without those changes.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5058 s
   PASS  drc          3 of 3 items passed, 5134 s
           note: 76166 markers lie in 16 rules that stock blocks break too, and are not judged
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Release 1.7's dmap against release 1.6 (run 027)

   ======================================  ===========================  ===========================
   figure                                  release 1.6                  release 1.7
   ======================================  ===========================  ===========================
   setup at SS (func); TT; FF              +36.4; +167.5; +205.4 ps     +40.5; +160.6; +201.4 ps
   hold at FF (func); TT; SS               +10.4; +20.6; +28.1 ps       +8.9; +20.6; +30.5 ps
   clock skew; mean insertion at SS        33.63 ps; 421.5 ps           31.32 ps; 424.5 ps
   clock slew; port skew                   38.0 ps; 16.4 ps             38.3 ps; 16.1 ps
   IR drop                                 1.75%                        1.70% (11.92 mV)
   power at TT, sign-off workload          98.7 mW                      98.6 mW
   DRC markers judged (stock)              0 (76,705)                   0 (76,166)
   coverage; mutants                       100%, 100%; 29/30, 19/20     100%, 100%; 29/30, 19/20
   register spread routed, SS (own)        34.9 ps                      34.95 ps (21.28 ps at FF)
   macro lead at FF, routed (own)          62.8 ps at least             62.19 ps at least
   gate to tap buffer                      52.0 um at most              4.0 um at most
   hold buffers                            2,612                        2,659
   standard cells idle; 60p of 120p        8.3%; 54.7%                  8.4%; 54.7% (2.426 and
                                                                        15.818 of 28.937 mW)
   whole block idle; 60p                   8.0%; 54.2%                  8.0%; 54.2%
   SLVT share                              22.1%                        19.4%
   growth without spares                   20.0%                        20.9% (49,276 to 59,561)
   Liberty clk to m_axis_tdata[0], SS      603.8 ps                     614.4 ps (rising)
   ======================================  ===========================  ===========================

The own measurements all passed: scan shift through 16 chains of 588 to
589 flops with the 18 macros quiet, 97.3% of flops gated, spares 80
clusters of 15 (farthest site 29.38 um), views within 0.58 ps of the
block's timing at 40 figures, and the bench on both netlists 24 of 24.

The ECO stage read setup +27.6 ps before its repair and +35.3 ps after,
removed 360 of 2,592 hold buffers, and took the register spread on the
extraction from 37.1 to 35.0 ps.

Not checked here: the whole sign-off ran once, on this layout alone; hold
at FF fell by 1.5 ps to +8.9 ps, above the flow's 7 ps margin, and was not
traced; the clock to ``m_axis_tdata[0]`` grew by 10.6 ps and stays listed
in ``tb/pending``.
