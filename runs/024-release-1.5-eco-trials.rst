024: release 1.5, trials of the frame-done ECO
==============================================

Release 1.5 adds STATUS[16] FRAME_DONE by a metal-only ECO on release 1.4's
routed database (``build/dmap/final.odb``, ``final.def`` SHA-256
``b5491c23...``), with the logic in spare cells (plan, Frame-done event).
Each trial ran ``eco/frame_done.tcl`` at eight threads: rewiring by query,
incremental global route, detailed route of the changed nets, extraction.
Slacks are the script's own report of the ECO's paths (extracted wires,
locked uncertainty); the worst paths of the whole block stayed release 1.4's
(+15.4 ps of setup at SS, +10.5 ps of hold at FF) in every trial but e1, e2
and e5, where an ECO path was the worst. Every trial routed with no router
marker and no wiring fault.

.. table:: ECO trials

   =====  ==================================================  =============  ===========  =========  ========
   trial  change                                              enable setup   answer hold  max slew   rerouted
                                                              at SS (ps)     at FF (ps)   (ps)       nets
   =====  ==================================================  =============  ===========  =========  ========
   e1     one inverter from the result gate's enable, gate    +10.4          +6.7         252
          on ``clknet_leaf_53_clk``, wires of all 20 changed
          nets taken off
   e2     three inverters on the way, gate on                 -40.3          +18.8        177
          ``clknet_leaf_54_clk``
   e3     one inverter, ``clknet_leaf_54_clk``                +26.4          +18.8        252        21
   e4     as e3, wires kept on the nets that only gain a      +27.6          +18.5        339        20
          load
   e5     as e4, one inverter halfway and one in the cluster  -11.5          +18.9        141
   e6     store from the result gate's AND terms, two         +80.5          +31.7        168        32
          inverters, the STATUS read in the cluster west
   =====  ==================================================  =============  ===========  =========  ========

e1 took the result gate's enable, which is the store or the core reset,
with one spare inverter beside it driving 337 um of wire to the cluster
under the APB pins. Its enable path had +10.4 ps at SS. The worst path
starts at the core reset's synchronizer, whose clock arrives at 381 ps, and
reaches the result gate through the reset tree 400 ps later, then loses 190
ps in the inverter with its wire and the OAI21 after it. Hold at the answer
register was +6.7 ps at FF, since the new register, on a leaf at 320 ps,
clocked 47 ps before the answer register.

e2 split the wire with inverters in ``spare_c25_r13`` and
``spare_c19_r15``. Every stop added its own delay and a detour, and the
path lost 70 ps. e3 went back to one inverter and moved the gate to
``clknet_leaf_54_clk`` (337 ps at the gate's pin), which put the register
at 362 ps, near the mean, and gave the enable 16 ps and the answer
register's hold 12 ps. The router also moved one neighbour (``net4239``) to
clear a rule fault, for 21 rerouted nets.

With the wires of every changed net taken off, e3 routed the clock leaf
anew, and its 100 sinks moved by up to 4.2 ps at SS. e4 takes the wires off
only the nets that lose a pin and lets the router add the new branches to
the rest: the leaf's old sinks then move only by the load of the new
branch (up to 4.0 ps at SS, 1.8 ps at FF), and the neighbour stayed as it
was. The clock figures of the routed layout (``make frame-done-clock-tree``)
moved by at most 0.21 ps.

The sign-off command's electrical check (partial run on e4) then failed the
far end of the long wire::

    FAIL  electrical
            fail slew/func/SS: 2 pins over; worst spare_c10_r16_nor_0/A 0.3387 ns (at most 0.32),
                 spare_c10_r16_oai/B 0.3386 ns (at most 0.32)

e5 put one inverter halfway (``spare_c21_r13``) and one in the cluster,
which brought the slew under the limit but missed the enable's setup by
11.5 ps, because the core reset's late arrival is in the signal carried.
e6 forms the store alone from the three AND terms of the result gate's
AO32 (NAND2, inverter and NOR2 in ``spare_c30_r09``) and carries it with
the two inverters. The core reset now joins at the cluster from a nearby
net of its tree, and the enable path starts at the APB command registers:
+80.5 ps at SS. The cluster's select makes the next state (an AND), so the
STATUS read moved to the NAND2, NOR2 and select of ``spare_c08_r16``, 14 um
from the answer register, and its hold rose to +31.7 ps. e6 changes 32
nets and the router moved none besides them. Two builds of e6 gave the
same ``final.def`` (SHA-256 ``208a5081...``), as did two of e4 (``7acee12d...``).

What was not checked on the trials: the sign-off command ran on e3 (frozen
alone) and e4 (size to corners, cut short when e5 started); the function
checks ran on the patched sources separately.
