001: first route at TAPS = 8
============================

The committed flow at TAPS = 8 (42,258 synthesized cells) was taken from its
first clock tree through global and detailed routing, fill and the GDS merge,
then through sign-off's slack, electrical and clocks groups. It was the first
look at how the router and sign-off read this block.

The route was easy. Global routing left no overflow against the real tracks
(683 tracks over the 25% derated capacity, all with free tracks), and the
router closed at 0 markers in its fifth iteration, 10 s of wall time. The
flow's own extraction read 58.6 ps of setup slack.

Sign-off read far less setup slack and failed on two items::

   FAIL  electrical   12 of 13 items passed, 529 s
         fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_psel, presetn, rst_n, scan_in[15], scan_out[4] and 1 more
   FAIL  slack        33 of 36 items passed, 529 s
         fail hold/shift/SS: -0.044358 ns (at least 0), scan_in[15] to u_detail.entry_address[6]$_DFF_P_/SI
   PASS  clocks       16 of 16 items passed, 870 s
   figures: period_ns=0.74 setup_slack_ns=0.009279 hold_slack_ns=-0.044358

Causes and fixes
----------------

The flow read its own extraction at face value, 49 ps more optimistic than
sign-off. From run 005 on, every stage times the layout as sign-off reads it
(the layout tool's sign-off aim, see ``tools/README.rst``).

No stage buffered the ports, so six ports met logic directly. Placement now
buffers every switching port right after the chains are stitched.

The layout constraints held ``scan_in`` at 0 by case analysis, so no stage saw
the hold path from a chain input to its first flop, which only the shift mode
times. ``constraints/dmap_flow.sdc`` now frees ``scan_in`` and gives it the
shift mode's minimum input delay.

.. table::

   ==========================  ==========  ==========
   figure                      flow        sign-off
   ==========================  ==========  ==========
   setup slack, func SS        58.6 ps     9.3 ps
   hold slack, func FF         -7.8 ps     3.7 ps
   hold slack, shift SS        (untimed)   -44.4 ps
   clock latency, SS                       351 ps
   clock skew                              45 ps
   port skew                               20.5 ps
   router markers              0
   cells, no fill or taps      51,289
   ==========================  ==========  ==========

Not checked: layout, decks, logic and function groups. The placement and
tree came from commit ae8a784; the routing stages were committed later in
936444f.
