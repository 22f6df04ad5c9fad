004: chains restitched by clock leaf
====================================

After the tree, each chain now takes its clk flops again leaf by leaf: the
flops that share a clock leaf follow each other in a nearest-neighbour walk,
and the leaves follow in a walk of their own. A chain keeps its flops, so the
balance stays at 580 to 581. The hold margin went from 5 ps to 0.

The tree stage's hold buffers fell from 7,469 to 3,396, and its failing hold
endpoints from 3,165 to 757::

   scan: 9213 chain steps taken again leaf by leaf
   [INFO RSZ-0046] Found 757 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3249 hold buffers.

The worst of the remaining ones were the video inputs (-61.6 ps at
``u_ingress.input_data[21]``), whose budget of 0 ps minimum delay counts from
the mean clock arrival, and flop-to-flop data paths across gated branches.

Global routing then read setup far worse than the placement estimate: it
started 86 ps short and repair left it 27.9 ps short, with 2,833 more hold
buffers. The path was in the vertical decimator's adders, from
``u_vdec.pair_sum[1][1][7]`` to ``u_vdec.half_sum[1][23]`` with a slack of
-28.7 ps, so it needed a period of 768.7 ps.

The repair's log pointed at the cause: it stopped where a step gained less
area than it cost, while cells fill under a tenth of the core.
Run 005 lets repair spend area on the period.

.. table::

   ===================================  ===========  ===========
   figure                               run 002      run 004
   ===================================  ===========  ===========
   hold endpoints failing at the tree   3,165        757
   hold buffers at the tree             7,469        3,396
   setup slack after the tree           -9.9 ps      -17.2 ps
   setup slack after global routing                  -27.9 ps
   hold buffers at global routing                    2,833
   ===================================  ===========  ===========

Not checked: detailed routing and sign-off.
