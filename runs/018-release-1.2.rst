018: release 1.2, the checksum in the RTL, laid out anew and signed off
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
e22dd25 beside the locked limits: it synthesized the RTL, ran the flow to
GDS, wrote the views, ran the whole sign-off command on
``signoff/dmap.toml`` and then the project's own measurements. The three
power simulations ran beside the sign-off command in the same build, from
the same make rules, once the GDS existed. The layout is trial t11's (run
017): ``final.def`` has the SHA-256
``909bca93b03876237a8823697affd158006a66726a2f2642467af7ff1daab0d2`` in
both.

.. image:: 018-release-1.2.png
   :width: 100%

The picture is the routed block before fill (``make picture``, 0.25 um a pixel), scaled to
1,000 pixels wide with 64 colours for the repository. The
egress and the checksum unit sit in the channel west of the detail macro
(easternmost), level with the output pins on the east edge.

What changed
------------

- The checksum unit moved from release 1.1's patch into the RTL, and now
  reads the egress's rounding stage: it keeps its own copy of the output
  register, in which each word is already reduced to its part of the next
  CRC, so the output registers drive their ports alone and the CRC loop is
  one parity tree and an XOR (plan, Output checksum; review rows D1 to D4).
- The framer takes the first pixel after a timeout as a line start, which
  raises NO_SOF, as the plan says; a new bench case found the miss.
- The floorplan keeps release 1.0's core, pins, macros and grid, and guides
  global placement with regions for the egress and the checksum unit. Port
  buffers are held beside their pins while cells are spread, the inverters
  before the output port buffers are x3, scan enable leaves split by span,
  and repair aims 10 ps past zero setup on the global routes and the routed
  database. Run 017 gives the trials behind each.

Sign-off
--------

The whole sign-off command passed::

   PASS  equiv        6 of 6 items passed, 972 s
   PASS  slack        36 of 36 items passed, 1463 s
   PASS  clocks       16 of 16 items passed, 2734 s
   PASS  ir           2 of 2 items passed, 2809 s
   PASS  gatesim      24 of 24 items passed, 3020 s
   PASS  mutants      2 of 2 items passed, 4802 s
   PASS  drc          3 of 3 items passed, 5040 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and recorded its figures under ``dmap`` in ``runs/signoff.csv``, in place
of release 1.0's (``record`` compares nothing on the run that writes them).
Some of its items::

   setup/func/SS 0.040952 ns (at least 0), u_vdec.vcol_pixel[14]$_DFF_P_/QN to u_matrix.cb_sum[9]$_DFF_P_/D
   hold/func/FF 0.0109 ns (at least 0), apb_paddr[3] to u_apb.request_address_q[3]$_DFF_P_/D
   port_skew/func/SS/clk 0.0051365 ns (at most 0.037), u_ingress.input_data[6]$_DFF_P_/CLK at 0.3852, mean 0.3903; 0 of 62 port registers over
   slew/func/TT 31.837 ps (at most 60), u_vdec.high_part[4][0][7]$_DFF_P_/CLK; 0 of 9436 pins over
   drop/VDD 1.7499 % (at most 3), 12.2 mV at clkbuf_0__010944_ (73.44, 81.27)
   coverage lines 100 % (at least 90), 1180 of 1180 covered
   mutants all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)

.. table:: Release 1.2 against releases 1.0 and 1.1 (sign-off unless named)

   ==============================================  ===============  ===============  ===============  ============
   figure                                          release 1.0      release 1.1      release 1.2      1.2 target
   ==============================================  ===============  ===============  ===============  ============
   setup, func SS / TT / FF (ps)                   +30.4 / +186.8   +22.9 / +176.1   +41.0 / +159.0   positive
                                                   / +223.6         / +214.8         / +196.4
   setup, shift SS (ps)                            +578.0           +578.0           +524.8
   hold, func and shift FF / TT / SS (ps)          +11.9 / +19.4    +11.8 / +19.4    +10.9 / +19.5    positive
                                                   / +34.0          / +34.0          / +34.1
   clock skew (ps)                                 36.2             60.7             32.7             at most 40
   register spread at SS, flow (ps)                16.6                              14.0             at most 20
   port skew, func SS (ps)                         20.7             20.1             5.1              at most 20.7
   mean insertion at SS (ps)                       447.2            450.9            390.3
   Liberty clock to ``m_axis_tdata[0]``, SS late   589.9            602.7            544.4            at most 593
   Liberty clock to ``m_axis_tdata[0]``, SS early  517.3            528.0            472.2
   scan chains (flops)                             580 to 581       580 to 604       588 to 589       spread 1%
                                                   (0.2%)           (4.1%)           (0.2%)
   clock slew, TT (ps)                             34.3             34.3             31.8
   synthesized cells                               49,872                            50,353
   placed standard cells                           58,154           59,122           58,967
   hold buffers                                    2,701            2,841            2,569
   SLVT share                                      15.5%            15.4%            26.4%
   gated flops                                     97.2%            97.3%            97.3%
   cell area (um2)                                 8,838.8          8,963.3          9,031.9
   wire length (um)                                627,810          660,963          647,757
   IR drop                                         1.36%            1.36%            1.75% (12.2 mV)
   power, workload (mW)                            134.6            134.8            135.6
   standard cells idle / 60p / 120p (mW)           2.53 / 14.93     2.55 / 15.04     2.84 / 15.61
                                                   / 27.08          / 27.29          / 28.09
   idle and 60p share of 120p                      9.3%, 55.1%      9.3%, 55.1%      10.1%, 55.6%
   DRC markers judged (stock)                      0 (74,072)       0 (75,146)       0 (74,358)
   ==============================================  ===============  ===============  ===============  ============

The worst setup paths at SS in sign-off's report, register to register:

.. table:: Worst setup paths, func SS

   ======================================  =====================================  ========
   from                                    to                                     slack
   ======================================  =====================================  ========
   ``u_vdec.vcol_pixel[14]``               ``u_matrix.cb_sum[9]``                 +41.0 ps
   ``u_hdec.product[1][1][6]``             ``u_hdec.group_sum[0][1][24]``         +44.8 ps
   ``u_matrix.held_tag[3]``                ``u_matrix.filter_cb[11]``             +44.9 ps
   ``u_hdec.coef[3][3]``                   ``u_hdec.low_part[3][1][17]``          +45.9 ps
   ``u_vdec.vcol_pixel[27]``               ``u_matrix.cr_carry[15]``              +45.9 ps
   ======================================  =====================================  ========

Every target of the release is met. Setup at SS is 10.6 ps better than
release 1.0's, because repair now aims 10 ps past zero after routing; the
worst path runs from the vertical decimator into the matrix's Cb sum, and
the checksum's CRC loop is not among the worst. Setup at TT and FF is lower
than before, where the paths that repair sped up at SS differ. Hold at FF
is 1.0 ps below release 1.0's: the worst end is now the APB input
``apb_paddr[3]`` into its request register, a port path with the minimum
input delay of 0, where release 1.0's worst was inside the block; the flow
repairs hold with its margin of 7 ps and reads +11.4 ps there. The IR drop
rose from 1.36% to 1.75%, at a clock buffer of the gamut band, since the
tree and the SLVT cells (26.4% against 15.5%, the price of the setup margin)
draw more there; it stays well inside 3%. Idle power is 10.1% of 120p, just
over the plan's own 10% and well inside the specification's 15%; the clock
tree and the larger SLVT share add to the idle figure.

The sign-off command's rtl check proved 28,666 of 30,023 compare points and
left 1,357 to 20,000 random cycles, among them the checksum's CRC and stored
checksum, whose XOR network synthesis restructured; the equivalence check
of the layout netlist with the synthesized one is a full proof.

The project's own measurements on this layout::

   scan_shift: PASS 16 chains of 588 to 589 flops, 9423 in all, each read back at scan_out
   scan_balance: PASS 16 chains of 588 to 589 flops (spread 0.2%, limit 5%), 9423 scan flops
   clock_gating: PASS 97.3% of flops gated (9177 of 9435, limit 95%)
   slvt_share: PASS 26.4% SLVT (15566 of 58967 standard cells, limit 35%)
   power: 2.837 mW idle, 15.610 mW 60p, 28.086 mW 120p at TT, parasitics extracted, build/signoff/dmap/parasitics/TT.spef
   power_idle: PASS 10.1% of 120p (limit 15%, over the planned 10%)
   power_60p: PASS 55.6% of 120p (limit 60%)
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.49 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9

The floorplan check on the placed layout (``make check``) passed every item,
``output_registers`` among them (23 video outputs, each driven by its
register alone). ``make ci`` passed 20 of 20 targets in a clean clone of
7d6ee19, whose bench has the third draw's two new catches, in 34 minutes
beside this run.

Mutant draws
------------

The default draw (the sign-off run above) left the two survivors that
releases 1.0 and 1.1 had: bit 1 of the filtered chroma, which the egress's
rounding to 10 bits never passes, and the matrix's valid kept through a
reset while detail recovery is held in reset (run 013 gives the reasoning).

The second draw (``--seed 2``, run 016) had left three survivors in release
1.0's logic. Each was applied by hand to a copy of the RTL, and all twelve
runs pass with each; none can be told apart at the ports under the
interface description:

- The APB reset's synchronizer into ``clk`` stuck low. ``presetn`` also
  clears the request level in ``pclk`` two or three cycles after it falls,
  and the ``clk`` side's request-drop terms then do what the reset term did.
  The mutant differs only for a write taken in the cycles in which
  ``presetn`` had fallen at the pin but not yet reached the ``pclk`` logic:
  it lands in the mutant and is dropped in the design. The interface
  description (Resets, ``presetn``) lets a transfer in progress at the reset
  take effect wholly or not at all, so both are allowed. A probe of the reset
  sweep found 13 such write steps at a 10 ns ``pclk`` and 2 at 1.5 ns, and
  every other step the same.
- The detail store's write enable ignoring flush lines. Only the pad line
  gains writes, at columns below W/2, and its own output does not read them.
  The next read of the store belongs to HD line 1 of a later frame, and that
  frame's line 0 has by then written every column that line 1 reads, after a
  cut or a core reset too. The ``workload`` run made 1,920 such writes and a
  probe of widths, cuts and a reset 344, with the model's output in both.
- Bit 12 of the ingress's row count increment stuck at 0. HEIGHT is at most
  4,096, so while a frame is open the count is at most HEIGHT - 1 = 4,095,
  whose bit 12 is 0. Bit 12 is set only by the closing row end of a
  4,096-row frame, and nothing reads the count before the next opening or
  core reset overwrites it. Two 16 x 4,096 frames gave the same output and
  registers with and without the mutant.

The third draw (``--only mutants --seed 3`` on commit 631ba4a, which has
release 1.2's RTL) caught 27 of 30 and 19 of 20, and left four survivors.
Each was applied by hand as the check's mutated netlist builds it:

- Bit 14 of the ingress's line count inverted. The inversion acts in every
  cycle, so the count reads 0x4000 too high whenever it is odd, and the
  bench's line periods were all even. The ``table`` run's frame while
  running now has a period of 97 cycles, and the mutant fails it:
  ``APB read 014: 00004061 under mask 0000ffff, expected 00000061``.
- A bit of the matrix's luma carry-save rows stuck. It adds one to the luma
  sum when blue is even, which changes Y' only where the sum is 16,383
  modulo 16,384, about one HD pixel in 32,768; no frame of six runs had one.
  Seed 88 puts such a pixel at (3, 0) of the ``table`` run's frame, and the
  mutant fails it: ``mismatch in frame 0 line 0 column 2: expected 044ea4,
  received 044ea3``. This check rests on that one pixel.
- Detail recovery's ``second_line`` stuck at 0. It is read only through a
  select that takes ``top_line`` instead wherever the column carries the
  start-of-line tag, and the value it feeds is used only on such columns, so
  the register reaches nothing. It is unused logic in the design.
- The horizontal decimator's ``even_taps`` stuck at 1 in its first event.
  The extra events are the first slots of a line, which carry odd = 0 and so
  never open the output stage; they only restart ``column_sum``, which is
  read by the second event of a tap pair, and no extra event falls between
  the two events of a pair. A probe printed the decimator's and detail
  recovery's outputs for six runs, the same in every cycle with and without
  this mutant and the one above.

The same draw run again with the changed bench (commit d789705) caught both,
29 of 30 and 19 of 20, and left only the two that cannot be told apart::

   PASS  mutants      2 of 2 items passed, 454 s
         note: survivor 23 (all): rtl/dmap_detail.sv:58: the value after 'if (srst) begin' stuck at 0, in the logic of u_detail.second_line
         note: survivor 99 (control): rtl/dmap_hdec.sv:95: u_hdec.even_taps stuck at 1 in 'even_taps || odd_taps', in the logic of u_hdec.event1

Bench
-----

The bench has twelve runs. ``timeout_last_slot`` holds the last pixel of
row 15 back to the cycle in which the timeout would fire (taken, the frame
counts), stops the source one pixel short so that the timeout fires in that
cycle, sends the last pixel one cycle after the timeout, and puts an early
start of frame in place of the last pixel; the cut frames send all their HD
lines and change neither output register (review row C5), and the pixel
after the timeout raises NO_SOF. That case failed on the design at first::

   APB read 00c: 00002400 under mask 0000ff00, expected 0000a400
   at 16606.373 ns, scenario line 399
   BENCH FAIL

The framer took a line start only after a TLAST or reset, where the plan
also names a timeout; commit 631ba4a mends it, and the run passes since.
``reset_core_hblank`` moves every register away from its reset value, drops
``rst_n`` alone in the blanking after row 10 while the output holds a TLAST
and the APB is quiet, and checks that the access set up in the first
``pclk`` cycle after the release ends at once with PSLVERR, PRDATA 0 and no
wait state, then the reset values, the kept table and a new counted frame.
The no-wait-state rule now holds for every access right after a core reset
alone; a copy of the design that refuses one cycle late passed the older
runs and fails it. OUT_FRAMES wrapping past 0xFFFF needs 65,536 frames,
about 75 million cycles at the smallest frame, far beyond the bench's
budget, so it runs in the checksum unit's bench, which a copy of the unit
with a count that stops at 0xFFFF fails.

The ten earlier runs were made cheaper without changing a single input in
any cycle: idle stretches are one wait, with TDATA's noise from a process of
its own, and APB waits end on an event. Per-edge hashes of the video and APB
inputs are the same before and after. By valgrind's instruction counts the
bench went from 104.4 to 98.9 billion instructions for the ten, and the
twelve take 99.0 billion with the new runs (0.6 and 1.0 billion) and the
``table`` run's new frame; CPU time is about 27 s (median of five rounds on
a loaded machine) against the budget of 30 s in ``design.json``, which
stays as it was.

Release 1.1 rebuilt
-------------------

Release 1.1's ECO layout was rebuilt from a worktree of its commit::

   git worktree add ../dmap-1.1 5631bb8 && cd ../dmap-1.1 && make checksum-layout

It rebuilt release 1.0's ``final.def`` (SHA-256 ``71b90d09...711794d6``) and
then the ECO's ``build/eco/final.def`` with the SHA-256
``764c228028311f1ec79d80b4c98a6e7ac61759f0423e80fb1a791f617c71dc08``, the
same as run 016's clean build.

Not checked or open
-------------------

- The tree's late latency moved by up to 48 ps between layouts of the same
  flow (run 017). This layout's 417.5 ps gives 544.4 ps from clock to
  output; the longest tree seen would give about 592 ps, just inside the
  target of 593 ps.
- The regions guide global placement only; the final database has none, and
  nothing but the output register check holds the units to their places.
- Two of the third draw's survivors cannot be told apart at the ports, and
  ``second_line`` is unused logic, left in the frozen RTL. One of the two new
  catches rests on a single pixel, which a change of the ``table`` run's
  table or settings would lose without a failing check.
- The sign-off command's rtl check left 1,357 compare points, the CRC's
  among them, to random cycles; DRC ran on 177 of the die's 882 windows.
- The macros' power is an estimate (107.2 mW of the 135.6 mW, their Liberty
  views plus the specification's 39 mW), and glitch power is left out.
- The ingress's own unit bench does not check NO_SOF after a timeout; the
  top-level ``timeout_last_slot`` run does. That the input is ignored for
  four cycles after ``rst_n`` rises cannot be seen at the ports, since RUN is
  0 after a core reset.
- Release 1.1's ECO targets left CI with its files; its layout was rebuilt
  once from its commit, as above, and not signed off again.
