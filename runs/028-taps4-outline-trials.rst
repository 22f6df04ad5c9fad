028: the TAPS = 4 derivative, first synthesis and outline trials
================================================================

The derivative ``dmap_taps4`` was synthesized at TAPS = 4 and laid out in
four trials, each built stage by stage with ``make BLOCK=dmap_taps4`` in a
folder of its own (``RUN=build/t4/NAME``) from the commits of this run.
Trials A to C judged the outline at placement and global route, and trial J,
the standing outline with the clock changes that the reader asked for
(review rows D5 to D10), was read by the sign-off command's slack, clock
and electrical checks. Thread counts were 8, except trial A's tree and route
and trial C (4).

First synthesis
---------------

.. table:: First synthesis at TAPS = 4 against the plan

   ===============================  ============  ==========================================
   figure                           synthesis     plan's estimate
   ===============================  ============  ==========================================
   cells (registers)                31,815        about 27,000 (a third below TAPS = 8's
                                    (6,381)       42,258)
   standard cells, floorplan count  4,730 um2     about 4,000 um2
   macros                           12            12 (8 banks, 3 line macros, 1 detail)
   clock estimate                   missed by     not given
                                    10 ps
   ===============================  ============  ==========================================

The cells are 24.7% below TAPS = 8's first synthesis, not a third: 2,913
cells a tap against 49,294 cells at TAPS = 10 today, where the plan took
3,800. The register file, gamut mapper and formatter do not shrink with
TAPS. The plan's size and outline arithmetic were corrected from these
figures (plan, Derivative at TAPS = 4).

Outline trials
--------------

.. table:: Trials (global route after repair; overflow against the router's
   capacity less the 25% adjustment, none against the real tracks; table read
   slack at SS on the global-route database with placement wires)

   =====  ===================================  =========  =========  ==========  ===========  ===========  ==================
   trial  arrangement, core                    overflow   wire (mm)  table read  setup at     hold at      detailed route
                                                                     (ps)        global (ps)  global (ps)
   =====  ===================================  =========  =========  ==========  ===========  ===========  ==================
   A      mixed, 307.80 x 153.90 um (2.0)      4          398        +187.1      +22.0        +11.6        no access point on
                                                                                                           860 macro pins
   B      standing, bank columns either side   13         530        +250.1      +45.3        +9.5         0 violations
          of the interpolator, 274.10 x
          172.80 um (1.59)
   C      standing, both bank columns west     1          475        +224.8      +15.6        +10.6        not run
          (review row D3), 274.10 x 172.80 um
   J      B with four cells ahead of the       8          531        +267.4      +36.2        +9.3         0 violations
          register tree
   =====  ===================================  =========  =========  ==========  ===========  ===========  ==================

.. image:: 028-taps4-outline-trials-a.png
   :width: 100%

Trial A placed review row D2's mixed arrangement (above: after placement,
0.25 um a pixel, scaled to 1,000 pixels). It placed and routed globally
well, with 4 tracks of overflow on M6 over bank 2's pin edge, but the router
stopped at pin access: ``[ERROR DRT-0073] No access point for
u_gamut.u_bank6.u_ram/rd_out[0] (fakeram_256x128). 860 pins have none``,
every pin of the two turned banks and the four turned line macros. Both
macros have their pins on the west edge under an M4 obstruction that covers
the whole macro. Turned, the pins lie on a horizontal edge, where no M4 wire
arrives along its direction and a via's M4 cover reaches into the
obstruction. Moving the turned macros onto the M5 and M4 tracks (trial A',
pin access alone) left all 860 pins without access, and the reader found
the same with the obstruction pulled back in a copy of the LEF (538, not a
fix, since sign-off holds the macros to the kit's LEF). Every outline near
2:1 needs turned line macros, so the 2:1 aspect is missed. The trial also
showed the grid reaching turned macros with only one to six vias a net
(rails under the M5 straps), which a second macro grid mends with a via
stack from M6 (327 to 868 vias a net); no layout uses it now.

Trial B stands every macro: two columns of banks, each a facing pair north
of a facing pair south, with the interpolator's strip between the columns,
and the line store's two standing pairs east of them. Each pair's channel
is shut at the core's edge and at the other row, so its read buses leave
over one bank of their own pair on M6, where the 13 tracks of overflow sat
(bank 2's pin edge); detailed routing finished with 0 violations. Trial C
put both columns west of the interpolator, as review row D3 feared: less
overflow and wire, since its interpolator stood beside the line store, but
30 ps less setup at global route. B is the outline: 62.3% at the floorplan,
die 278.42 x 177.12 um (49,314 um2), 1.59:1.

Clock
-----

Trial A's register tree was shallow (311 ps mean at SS, 156 ps at FF), and
no tap gave a macro more than 25 ps of lead at FF. In trials B and J cells
stand between the clock port and the register tree's root, which the
macros' taps bypass. The reader showed that paths into the macros' inputs
and into their gates' enables share none of that delay (review row D6), so
the chain was cut from six cells (B) to four (J):

.. table:: Macro lead over their own registers, tree stage after repair

   =====  ============================  ===========  ===========  ==========================
   trial  cells ahead of the register   lead at SS   lead at FF   register mean at SS
          tree                          (ps)         (ps)         (ps)
   =====  ============================  ===========  ===========  ==========================
   A      none                          26 to 57     6 to 25      311.4
   B      six BUFx4                     156 to 203   59 to 92     525.4
   J      four BUFx4                    139 to 169   65 to 80     473.6
   =====  ============================  ===========  ===========  ==========================

Every gate stood within 3.0 um of its tap buffer in trial J, at the tree,
global route and ECO stages (the flow's new check, at most 8 um).

.. image:: 028-taps4-outline-trials-j.png
   :width: 100%

Trial J routed with 0 violations (above: the routed block before fill).
The sign-off command's slack, clock and electrical checks on its final DEF
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 439 s
   PASS  slack        33 of 33 items passed, 440 s
   PASS  clocks       16 of 16 items passed, 798 s
   figures: period_ns=0.74 setup_slack_ns=0.047605 hold_slack_ns=0.010991

Clock skew 31.5 ps, clock slew 35.6 ps, port skew 13.9 ps, insertion 428
ps (trial B: setup +58.2 ps, hold +10.9 ps, skew 35.3 ps). The flow's tree
report read a register spread of 18.6 ps at SS; on the routed extraction
the ECO stage read 29.9 ps before its leaf balance and 32.2 ps after it,
so the balance did not help here. Trial J placed 38,652 cells besides its 12 macros (+21.5% over
synthesis, +19.5% without the 660 spares), with 1,926 hold buffers, and
16.8% SLVT. Its synthesized and routed netlists were proved equal to the
RTL at TAPS = 4 by the equivalence check (25 and 27 s).

Not run in these trials: the whole sign-off, power, scan and the views,
which the release run covers; detailed routing of trials A (pin access
failed) and C.
