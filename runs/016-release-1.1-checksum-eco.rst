016: release 1.1, the output checksum as an ECO on release 1.0
==============================================================

Release 1.1 adds OUT_CHECKSUM and OUT_FRAMES (interface description, Output
checksum) to release 1.0's routed database. ``make checksum-signoff
SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 5631bb8 beside
the locked limits: it rebuilt release 1.0 (the same ``final.def`` as run
015), applied the two patches in ``eco/`` to a copy, synthesized it, ran
``flow/eco_checksum.tcl`` on release 1.0's final database, wrote the views,
ran the whole sign-off command on ``signoff/dmap_checksum.toml`` and then the
project's own measurements with the changed bench.

.. image:: 016-release-1.1-checksum-eco.png
   :width: 100%

The ECO's cells are the red marks: the checksum unit in the channel west of
the detail macro, beside the output registers, the read path in the register
file at the north-west, and buffers along the long nets between them.

How the ECO is made
-------------------

No tool computes a functional patch, so ``flow/eco_cones.py`` compares the
changed netlist with release 1.0's: the registers and clock gates that 1.0
lacks are new (96 flops and 4 gates, all of ``u_checksum``), and their fan-in
cones are followed back to registers, gates and ports. A cone ends at a
release register by its name; synthesis appends the kind of flop that it
inferred, which changed on 942 registers that the change never touched, so
names are matched without that suffix. The read path of the two registers is
not copied: the ECO ORs their bits into the response registers' D pins and
clears the refusal that a hole in the map gave before, in 106 gates written
in the script. Equivalence with the changed RTL's netlist proves both.

The script holds every release cell locked and unchanged. The unit's cells
start at the output registers and the read path's at the register file, and
detailed placement spreads them into the free sites nearby, after the
release's fill has come out. Each new gate joins a leaf net of the tree
near it, but not one that clocks a port register, and drives its flops
through a buffer at the gate and one for each cluster of at most ten. The new
flops enter the nearest chains with room (chains 11 to 15, 4 to 23 each).
Every release net that feeds the new logic does so through one small buffer
at its driver. Two rounds of repair and routing follow, the first on the
placement and the second on the extracted ECO, each sizing and buffering
only the new logic and routing only the nets that it touched. The release's
fill then goes back where no new cell stands.

.. table:: Cells of the ECO

   ============================================  =====
   cells                                         count
   ============================================  =====
   cones of the new registers, registers incl.   489
   read path                                     106
   clock buffers of the new gated branches       19
   scan enable buffers                           12
   taps on release nets                          40
   repair: buffers on long nets                  162
   repair: hold buffers                          140
   ============================================  =====

Sign-off
--------

The whole sign-off command passed every check, ``frozen`` and the ECO's
eight goals among them, and the run recorded its figures under
``dmap-checksum`` in ``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 327 s
         note: clock_tree: frozen.except allows 119 changes
   PASS  equiv        6 of 6 items passed, 2833 s
   PASS  mutants      2 of 2 items passed, 4024 s
   PASS  drc          3 of 3 items passed, 4214 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dmap-checksum: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The draw put one mutant in the checksum unit (``cut_previous_q`` stuck at 0),
which the ``stop`` run caught; the two survivors are release 1.0's. A second
draw, ``--only mutants --seed 2`` on the same build, put four in the unit
(the CRC's XOR, the output parity, the line end), all caught, and left three
survivors in release 1.0's logic that the first draw had not picked: the APB
reset's synchronizer into ``clk`` stuck low, the detail store's write enable
ignoring flush lines, and bit 12 of the ingress's row count.

Figures against release 1.0, from the sign-off command (run 015 for 1.0):

.. table:: Sign-off figures

   =================================  =======================  =======================
   figure                             release 1.0              release 1.1
   =================================  =======================  =======================
   setup, func SS / TT / FF (ps)      +30.4 / +186.8 / +223.6  +22.9 / +176.1 / +214.8
   setup, shift SS / TT / FF (ps)     +578.0 / +632.9 /        +578.0 / +632.9 /
                                      +662.5                   +662.5
   hold, func and shift SS (ps)       +34.0                    +34.0
   hold, func and shift TT (ps)       +19.4                    +19.4
   hold, func and shift FF (ps)       +11.9                    +11.8
   port skew, func SS (ps)            20.7                     20.1
   clock skew (ps)                    36.2                     60.7
   mean insertion, SS (ps)            447.2                    450.9
   clock slew, TT (ps)                34.3                     34.3
   cells added / moved / removed                               968 / 0 / 0
   cells resized / nets routed again                           0 / 1,270
   placed standard cells              58,154                   59,122
   cell area (um2)                    8,838.8                  8,963.3
   wire length (um)                   627,810                  660,963
   IR drop                            1.36% (9.5 mV)           1.36% (9.5 mV)
   power, workload (mW)               134.6                    134.8
   DRC markers judged (stock)         0 (74,072)               0 (75,146)
   =================================  =======================  =======================

The worst setup path of release 1.1 at SS is new: the CRC's update into
OUT_CHECKSUM, from the output registers through the seed select and an XOR
tree of eight levels, at +22.9 ps. Release 1.0's own paths moved too, since
the new gates load the tree's leaves and shift clock arrivals by a few ps:
the worst of them, in the horizontal decimator's coefficient products, has
+23.3 ps, where release 1.0's worst path had +30.4 ps. The output
registers' clock to output in the Liberty view moved from 589.9 to 602.7 ps
late and from 517.3 to 528.0 ps early at SS.

The project's own measurements on the ECO layout::

   scan_shift: PASS 16 chains of 580 to 604 flops, 9388 in all, each read back at scan_out
   scan_balance: PASS 16 chains of 580 to 604 flops (spread 4.1%, limit 5%), 9388 scan flops
   clock_gating: PASS 97.3% of flops gated (9143 of 9400, limit 95%)
   slvt_share: PASS 15.4% SLVT (9123 of 59122 standard cells, limit 35%)
   power: 2.547 mW idle, 15.040 mW 60p, 27.285 mW 120p at TT, parasitics extracted, build/signoff/dmap-checksum/parasitics/TT.spef
   power_idle: PASS 9.3% of 120p (limit 15%, within the planned 10%)
   power_60p: PASS 55.1% of 120p (limit 60%)
   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.50 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9

The three power simulations ran beside the sign-off command in the same
build, from the same make rules, and the measurement step after it found
their activity files up to date. The changed model, cases, bench and unit
benches passed in the patched copy (``make checksum-verify``), and a register
file with one line changed was seen to fail its comparison with the model.

What was tried first
--------------------

The first whole run, on commit a59247f, also gave SIGNOFF PASS (29 checks,
``frozen`` and the goals passing), but it moved the output ports: at SS
``m_axis_tdata[0]`` left 26.8 ps later than in release 1.0 in the flow's
reading, and the Liberty view's clock to output grew from 589.9 to
616.8 ps. Its taps stood at their loads, so each output register drove a long
wire to its tap, and its new gates loaded the leaf that clocks the output
registers. Taps at their drivers and no new gate on a port register's leaf
(commit 5631bb8) bring the move down to 12.7 ps in the flow's reading, 4.1 ps
of it in the tree above the leaves and the rest the tap's load.

Earlier trials on the way, each read in the flow:

- Repair on the placement's estimates stopped at zero slack, and routing the
  touched nets then cost up to 6 ps, so repair aims 15 ps past zero
  (``ECO_SETUP_MARGIN``).
- Cells placed at the mean of their neighbours drifted to the middle of the
  die, between the ingress, the register file and the output, and the CRC's
  XOR tree missed setup by 135 ps. The unit now starts at the output
  registers.
- New loads on the scan enable tree's full leaves reached 362 ps of slew
  against 320; the new pins now have buffers of their own.
- A register output's nearest copy was searched through new buffers too,
  which tied a cone buffer's input to its own output. The search now follows
  the release's buffers only.

The tree's spread is the one figure that the ECO moved and could not bring
back. The new flops' clock comes 17 to 30 ps after the latest of the release's
registers at SS, because a new gate sits on a leaf net, where the release's
own gates sit, and its branch then needs at least one more buffer level than
the registers that hang on leaves directly. Four other branches were tried:

.. table:: New gated branches (flow's reading at SS, ps)

   ==================================================  =============  ==============
   branch                                              new flops      release range
   ==================================================  =============  ==============
   gate, buffer at the gate, leaf buffers (kept)       510 to 523     454 to 493
   gate, leaf buffers only                             478 to 531     453 to 496
   gate cloned to 8 flops, on the nearest leaf         498 to 514     455 to 520
   cloned, one new gate on each leaf                   387 to 503     457 to 514
   cloned, two on a leaf, near the median arrival      440 to 529     457 to 524
   ==================================================  =============  ==============

Each clone variant either loaded the release's leaves, which made release
registers up to 31 ps later, or reached leaves far away or early in the tree;
the last also made repair add 2,486 cells. The kept branch leaves the release's
registers where they were.

Not checked or open
-------------------

- The tree's spread grew from 36.2 to 60.7 ps (sign-off's clock skew),
  as above. The port skew did not grow.
- The second mutant draw's three survivors in release 1.0's logic have no
  better test yet.
- The output ports' clock to output moved by about 13 ps (see above); the
  port budgets and every slack still pass.
- The tie of a timeout with a frame's last slot (review row C5) is not run at
  the top level, nor OUT_FRAMES wrapping past 0xFFFF.
- The bench's ten runs took about 30.4 s before and after the change (the
  median of six rounds each on a loaded machine), so the change fitted
  within the noise; the budget of 30 s was already used up.
- The flow without its tool hooks was not run in OpenROAD itself.
