027: release 1.6, FRAME_DONE in the RTL, laid out anew, signed off
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
1d30325 beside the locked limits and the locked testbench and cases: it
synthesized the RTL, ran the flow to GDS, wrote the views, ran the whole
sign-off command on ``signoff/dmap.toml`` and then the project's own
measurements and the four-state bench runs on both netlists. The three
power simulations ran beside the sign-off command in the same build, from
the same make rules, once the GDS existed. The layout is trial r7's (run
026): ``final.def`` has the SHA-256 ``77f58582203859a1...`` in both, the
trial built stage by stage in a worktree and the release from nothing, and
again in the CI run of 6319791 beside it, from another clean clone.

.. image:: 027-release-1.6.png
   :width: 100%

The picture is the routed block before fill with each macro's clock gate,
tap buffer and pin buffer highlighted in green (``make
picture-macro-clocks``, 0.25 um a pixel), scaled to 1,000 pixels wide with
64 colours, the highlights widened to stay visible. The pin buffers stand
at the macros' clock pins; the gates with their tap buffers stand in the
channels between the line stores and beside the banks, up to 160 um from
their macros.

What changed
------------

- STATUS[16] FRAME_DONE is in the RTL, the testbench, the model and the
  cases (77ebb90); its gate takes the register file's test enable, since
  the register is a scan flop now.
- Each macro's gate stands ahead of its tap buffer, with a pin buffer
  beside the macro (review row I1).
- The ECO stage removes hold buffers that the extraction shows needless,
  balances the clock leaves, mends short macro leads with SLVT cells and
  aims setup at 35 ps; hold repair may take the kit's delay cells; the scan
  chains run from the latest clock leaf to the earliest, and scan inputs
  on kept nets get a buffer of their own (run 026).

Sign-off
--------

The whole sign-off command passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  bench        16 of 16 items passed, 920 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 1598 s
   PASS  electrical   13 of 13 items passed, 1660 s
   PASS  slack        33 of 33 items passed, 1662 s
   PASS  clocks       16 of 16 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 2415 s
   PASS  gatesim      24 of 24 items passed, 2655 s
   PASS  mutants      2 of 2 items passed, 4080 s
   PASS  drc          3 of 3 items passed, 4082 s
           note: 76705 markers lie in 16 rules that stock blocks break too, and are not judged
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded its figures under ``dmap`` in ``runs/signoff.csv``, in place
of release 1.4's. Some of its figures::

   setup_slack_ns=0.036388 hold_slack_ns=0.010411 power_mw=98.726
   clock_skew_ns 0.033634  clock_latency_ns 0.42153  port_skew_ns 0.016806
   clock_slew_ps 38.009    ir_drop_pct 1.749        drc_violations 0
   mutants_percent 96.67   control_mutants_percent 95.0
   lines_percent 100.0     branches_percent 100.0

The worst setup path at SS runs from ``u_vdec.operand_coef[1][4]`` to
``u_vdec.low_part[1][2][18]`` (+36.4 ps), and the worst hold at FF from
``apb_pwdata[29]`` to ``u_apb.request_data_q[29]`` (+10.4 ps). The same
two mutants survive as in every release.

The project's measurements::

   scan_shift: PASS 16 chains of 588 to 589 flops, 9423 in all, each read back at scan_out, 18 macros quiet, idle after the resets
   clock_gating: PASS 97.3% of flops gated (9177 of 9435, limit 95%)
   slvt_share: PASS 22.1% SLVT (13079 of 59089 standard cells, limit 35%)
   clock_tree: PASS register spread at most 34.91 ps (limit 40), macro lead at FF at least 62.83 ps (limit 60)
   hold_buffers: 2612 in all
   power_idle: PASS 8.3% of 120p (limit 15%, within the planned 10%)
   power_60p: PASS 54.7% of 120p (limit 60%)
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.58 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9
   netlist_bench: PASS 24 of 24 runs

``make clock-tree`` reads the register spread at SS 1.3 ps above sign-off's
clock skew (34.91 against 33.63 ps; on trial f0 it read 1.0 ps below,
36.81 against 37.84 ps). The ECO's log gives the spread before its balance,
on the same kind of extraction: 38.8 ps, and 34.9 ps after it.

Before and after
----------------

.. table:: Releases 1.4, 1.5 and 1.6

   ========================================  ==============  ==============  ==============
   figure                                    1.4 (run 023)   1.5 (run 025)   1.6 (run 027)
   ========================================  ==============  ==============  ==============
   setup at SS; hold at FF (sign-off, ps)    +21.2; +9.6     +21.2; +9.9     +36.4; +10.4
   clock skew (sign-off, ps)                 40.24           40.24           33.63
   mean insertion at SS (sign-off, ps)       354.1           354.1           421.5
   port skew, func SS (ps)                   12.3            12.3            16.4
   register spread at SS, tree report (ps)   19.9            19.9            16.5
   least macro lead at FF, routed (ps)       58.8            58.8            62.8
   standard cells idle; 60p (of 120p)        10.4%; 55.8%    10.4%; 55.8%    8.3%; 54.7%
   standard cells at 120p (mW)               28.50           28.50           29.10
   whole block idle; 60p (of 120p)           9.0%; 54.7%     9.0%; 54.7%     8.0%; 54.2%
   sign-off workload power (mW)              98.1            98.1            98.7
   hold buffers                              3,489           3,489           2,612
   layout growth without the spares          19.9%           19.9%           20.0%
   SLVT share                                28.7%           28.7%           22.1%
   IR drop                                   1.21%           1.21%           1.75%
   ========================================  ==============  ==============  ==============

The IR drop rose to 1.75% at one point, the row ends east of bank 2 beside a
copy of the tree that feeds the macro taps, while the average drop stayed at
1.85 mV; the limit is 3%. The mean insertion delay grew by 67 ps: the folded
RTL's first tree was already 48 ps deeper (trial f0), and the balance slows
the early leaf groups. The port budgets count from the mean arrival, so they
do not move with it. The views put clock to ``m_axis_tdata[0]`` at 603.8 ps
at SS, late, against 479.3 ps in release 1.4 and the 593 ps that releases
1.2 to 1.4 held it to: its register is clocked 77 ps later, and its output
inverter stands 36 um away. It is not among release 1.6's targets and is
listed in ``tb/pending``.

Not checked here
----------------

The scan enable tree reaches 5,501 of its 9,543 loads directly and the rest
through 565 delay cells that placement's repair put on the net before the
tree was built (run 026, after r7); sign-off's electrical check and the scan
shift simulation pass, but no check of the project's holds the tree to its
plan. Legalizing can part a macro's gate from its tap buffer (trial r8); the
release's pairs were not measured apart from the leads that they give. The
power figures leave glitch power out, and the macros' power is an estimate.
