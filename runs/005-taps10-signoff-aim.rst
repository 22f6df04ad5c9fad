005: timing aimed at sign-off, first routed TAPS = 10
=====================================================

Every stage now times and repairs the layout as sign-off reads it, repair may
spend cell area on the period (cells fill under a tenth of the core), and the
layout tool runs at high effort. These are the hooks in ``tools/hooks``.
Global routing, which had started 86 ps short in run 004, ended 0.6 ps short,
the router left no marker, and the ECO stage closed the rest on extracted
wires::

   eco: before, setup -6.8 ps, hold -7.9 ps
   eco: after, setup 1.6 ps, hold 5.2 ps

Sign-off's slack, electrical and clocks groups then read::

   FAIL  electrical   12 of 13 items passed, 596 s
         fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, scan_out[2]
   PASS  slack        36 of 36 items passed, 597 s
   PASS  clocks       16 of 16 items passed, 1037 s
   figures: period_ns=0.74 setup_slack_ns=0.071824 hold_slack_ns=0.01122

Findings
--------

Placement had buffered every port, but later repair removed two of the
buffers again. Placement now keeps every port buffer out of repair's reach.

The macros' lead at the fast corner was 53 ps on average and 21.6 ps at the
worst (``u_vdec.g_line[8]``), below the 60 ps of the plan, although the taps had
been tuned before repair. Setup repair moves register clocks where a path
misses narrowly. The taps are now tuned again after repair, and the macro
branches are kept out of repair's reach.

The hold buffers came to 4,190 at the tree and 2,928 more at global routing,
about 7,100 against the plan's 3,000. At global routing only 66 endpoints
failed hold, so most of those buffers padded endpoints that met it narrowly.
The next run sets the hold margin just under 0, which ends that padding.

The sign-off aim now reads setup 70 ps worse than sign-off does, where the
flow's plain extraction had read it 49 ps better in run 001.

.. table::

   ==============================  ==============  ==============
   figure                          flow            sign-off
   ==============================  ==============  ==============
   setup slack, func SS            1.6 ps          71.8 ps
   hold slack, func FF             5.2 ps          11.2 ps
   hold slack, shift SS                            33.9 ps
   clock latency, SS               389 ps          338 ps
   clock skew                                      75 ps
   clk port skew, SS (limit 37)    31.3 ps         24.6 ps
   clock slew                                      28.6 ps
   macro lead, FF                  21.6 to 92.2
   hold buffers                    7,118
   router markers                  0
   cells, no fill or taps          73,285
   ==============================  ==============  ==============

The picture shows the placement after the tree. Not checked: layout, decks,
logic and function groups. Made from commits d87998c to 8a3c823.
