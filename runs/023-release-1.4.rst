023: release 1.4, spare cells, macros held off in shift, signed off
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
360b888 beside the locked limits and the locked testbench: it synthesized
the RTL, ran the flow to GDS, wrote the views, ran the whole sign-off
command on ``signoff/dmap.toml`` and then the project's own measurements
and the four-state bench runs on both netlists. The three power simulations
ran beside the sign-off command in the same build, from the same make
rules, once the GDS existed. The layout is trial v3's (run 022):
``final.def`` has the SHA-256 ``b5491c232d74f3de...`` in both, so the
routed database rebuilds from a clean checkout, as the next release's
metal-only ECO needs.

.. image:: 023-release-1.4.png
   :width: 100%

The picture is the routed block before fill with every spare cell
highlighted in green (``make picture-spares``, 0.25 um a pixel), scaled to
1,000 pixels wide with 64 colours for the repository. The clusters along
the west edge stand as columns.

What changed
------------

- Each macro wrapper holds its macro's chip enable and its gate's enable
  low while ``scan_en`` is high (review row F2). The scan shift simulation
  counts every macro's clock edges and enabled cycles in shift and requires
  none; on release 1.3's layout it counts 232 to 776 of each per macro.
- 80 clusters of 15 spare cells stand on a grid over the core, placed and
  fixed at the floorplan, every input tied inside the cluster (plan, Spare
  cells; review rows F1, G1 to G4). The floorplan removes the short rows
  between back-to-back macros. ``make spares`` checks them, and
  ``doc/spare_cells.csv`` lists them for the ECO.
- The macro taps hang on copies of the tree buffers and are chosen at both
  corners against each macro's own registers (run 022; review row F3).
- The macro models take the period for their stale-read check from
  ``+period_ns`` (review row G5). This came after the release commit; the
  release run's four-state runs used the learned period.

Sign-off
--------

The whole sign-off command passed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 601 s
   PASS  slack        33 of 33 items passed, 1039 s
   PASS  clocks       16 of 16 items passed, 1666 s
   PASS  power        4 of 4 items passed, 2324 s
   PASS  ir           2 of 2 items passed, 2742 s
   PASS  gatesim      24 of 24 items passed, 3392 s
   PASS  drc          3 of 3 items passed, 5013 s
   PASS  mutants      2 of 2 items passed, 5076 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded its figures under ``dmap`` in ``runs/signoff.csv``, in place
of release 1.3's. Some of its items::

   setup/func/SS 0.021174 ns (at least 0), u_gamut.product_11[1][13]$_DFF_P_/QN to u_gamut.rgb_pixel[21]$_DFF_P_/D
   hold/func/FF 0.009614 ns (at least 0), apb_paddr[3] to u_apb.request_address_q[3]$_DFF_P_/D
   port_skew/func/SS/clk 0.012319 ns (at most 0.037), u_egress.m_axis_tlast$_SDFFE_PP0P_/CLK at 0.3418, mean 0.3541; 0 of 62 port registers over
   slew/func/TT 32.387 ps (at most 60), u_checksum.checksum_q[16]$_SDFF_PP0_/CLK; 0 of 9435 pins over
   power total 98.13 mW on the run test=workload, mode func, corner TT
   ir drop/VDD 1.2069 % (at most 3), 8.45 mV at _074050_ (101.574, 122.85)
   mutants all 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: 72604 markers lie in 16 rules that stock blocks break too, and are not judged

No check of the command flagged a spare. The project's own measurements
then passed::

   scan_shift: PASS 16 chains of 588 to 589 flops, 9422 in all, each read back at scan_out, 18 macros quiet
   scan_balance: PASS 16 chains of 588 to 589 flops (spread 0.2%, limit 5%), 9422 scan flops
   clock_gating_spares: 160 spare flops left out (clock tied low, not on the tree), with them 95.6% of flops gated (9176 of 9594), within the 95% limit
   clock_gating: PASS 97.3% of flops gated (9176 of 9434, limit 95%)
   slvt_share_spares: 1200 spare cells left out (1200 LVT, 0 RVT, 0 SLVT), with them 28.1% SLVT (16858 of 60008)
   slvt_share: PASS 28.7% SLVT (16858 of 58808 standard cells, limit 35%)
   spares: PASS 80 clusters of 15 cells, 1200 of 60008 placed standard cells (2.0%), 175.0 of 9246.6 um2 (1.9%), farthest site 29.38 um from a centre (reach 30.0 um)
   power_idle: PASS 10.4% of 120p (limit 15%, over the planned 10%)
   power_60p: PASS 55.8% of 120p (limit 60%)
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.47 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9
   netlist_bench: PASS 24 of 24 runs

``make ci`` in a clean clone of f5875e5, whose flow and RTL are the
release's, passed 29 of 29 targets in 2,258 s, beside the
sign-off run: among them the lock and early checks, ``spares`` and
``spares-bad``, ``scan-shift``, ``scan-shift-bad`` and
``scan-shift-bad-macro``.

Power
-----

The standard cells take 2.968, 15.890 and 28.498 mW at idle, 60p and 120p
(10.4% and 55.8% of 120p; release 1.3: 2.518, 16.068 and 29.286 mW), and
the macros 2.320, 16.414 and 30.508 mW (estimates), each kind's clock rate
equal to its access rate as before. The whole block comes to 5.288, 32.304
and 59.007 mW, so idle is 9.0% and 60p 54.7% of 120p. The clock group
takes 2.27 mW of the idle figure. The taps' copies of the tree (7 BUFx16f)
and the 18 BUFx16f tap buffers, which drive wires of up to 160 um to the
macros' gates, switch in every cycle whether or not a macro is accessed,
and they took standard-cell idle over the plan's 10% (the specification's
15% holds). The 1,200 spares leak 1.851 uW at TT, inside the
standard-cell figures (0.160 mW of leakage at idle).

Before and after
----------------

.. table:: Release 1.4 against release 1.3 and the targets

   ===============================================  ==================  ==================  =====================
   figure                                           release 1.3 (020)   release 1.4 (023)   release 1.4 target
   ===============================================  ==================  ==================  =====================
   whole block, idle and 60p share of 120p          8.1% and 54.3%      9.0% and 54.7%      at most 15% and 60%
   standard cells, idle and 60p share of 120p       8.6% and 54.9%      10.4% and 55.8%     at most 15% and 60%;
                                                                                            idle 10% (missed)
   gated flops without and with the spare flops     97.3%               97.3% and 95.6%     at least 95%
   macro clock pins behind a gate                   18 of 18            18 of 18            18 of 18
   sign-off workload power                          98.9 mW             98.1 mW             at most 115 mW
   setup at SS, hold at FF (sign-off)               +32.5 and +11.7 ps  +21.2 and +9.6 ps   positive
   sign-off clock skew                              34.0 ps             40.2 ps             at most 40 ps
                                                                                            (missed)
   register spread at SS (flow's tree report)       23.8 ps             19.9 ps             at most 20 ps
   macro lead at SS; at FF (flow's tree report)     104.5 to 149.2;     128.7 to 160.2;     about 100; at least
                                                    52.8 to 71.4 ps     59.9 to 75.5 ps     60 ps (bank 0 missed)
   port skew, func at SS                            6.5 ps              12.3 ps             at most 20.7 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late    546.6 ps            479.3 ps            at most 593 ps
   mean insertion at SS (sign-off)                  381 ps              354 ps
   scan chain spread                                0.2%                0.2%                at most 1%
   SLVT share                                       33.9%               28.7% (28.1% with   at most 35%
                                                                        the spares)
   IR drop                                          1.25%               1.21%               at most 3%
   latency; throughput                              7 lines + 59;       the same            unchanged
                                                    1,351.4 Mpixel/s
   sites within 30 um of a spare cluster            no spares           every site (29.38   every site
                                                                        um at most)
   spares tied, unloaded, fixed, off chains, tree   no spares           80 of 80 clusters   every spare
   macro clock edges and enables in shift           232 to 776 each     none                none
   ``final.def`` from a clean checkout              the same            the same            the same SHA-256
   synthesized and placed cells                     48,956; 58,706      49,049; 60,008      
                                                                        (1,200 spares)
   hold buffers; clock buffers                      2,834; 982          3,489; 913
   layout growth over synthesis                     20.0%               19.9% without the
                                                                        spares, 22.4% with
   ===============================================  ==================  ==================  =====================

Setup at SS lost 11.3 ps against release 1.3: the worst path is now in the
gamut mapper's interpolation (``product_11`` into ``rgb_pixel``), and no
spare or tap sits on it. Hold at FF lost 2.1 ps, on an APB input path.
Hold repair put in 3,489 buffers (``make growth``; release 1.3: 2,834),
above the plan's 3,000, most of them after the tree stage's 975.

Sign-off's clock skew
---------------------

Sign-off reads the registers' clock arrivals at SS from its own extraction,
from 334.0 ps (``u_vdec.tag3``) to 374.2 ps
(``u_regs.resp_read_data_q[0]``): 40.24 ps, 0.24 ps over the target that
releases 1.2 and 1.3 set. The early group is u_vdec's five tag registers,
whose gate drives them with no buffer; four gates of the design are built
so (the two tag gates, the horizontal decimator's control gate and the
checksum's ingress gate). The late ones are the register file's hcoef[6]
group and one response register. The flow's placement estimate puts the
same groups 8 ps early and 12 ps late, which is why its spread meets 20 ps
while sign-off's misses 40 ps. A trial (w1) gave each of the four gates one
BUFx4 at its registers' centre before the tree was repaired: the flow's tree
report then read 34.8 ps at SS, and the flow's own extraction read 46.1
ps, with the horizontal decimator's control registers 25 ps after the mean. It was not kept, and the item stands in ``tb/pending`` as
``release_clock_skew``.

Not checked or open
-------------------

- Sign-off's clock skew (40.24 ps) misses release 1.3's 40 ps target, the
  standard cells' idle share (10.4%) misses the plan's 10% for idle, and
  bank 0 leads by 59.9 ps at FF against the plan's 60 ps; ``tb/pending``
  lists all three with their causes. The specification's own targets hold.
- The mutant draw leaves the two survivors that every release had (run
  013 gives why neither can change an output). No mutant fell on the new
  term of a macro wrapper; the scan shift simulation covers it instead.
- The sign-off command's rtl check compared the netlist with ``scan_en``
  at 0 only, and left 1,370 of 30,038 compare points to random cycles; the
  hold in shift is checked by the scan shift simulation alone. DRC ran on
  177 of the die's 882 windows.
- The macros' power and timing rest on typical-only abstract views, and
  glitch power is left out.
- No metal-only ECO has yet taken a spare; the integration notes say how
  one must.
