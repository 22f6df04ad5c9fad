014: hand-off views against the block
=====================================

``make views`` wrote the hand-off views of run 013's layout in the same build:
the routed database and its DEF, GDS, LEF, Liberty at SS and FF, the netlist,
SPEF for each corner and the SDC of both modes. ``make power-views`` added
the three power reports with their activity files and the summary.

``make views-check`` times each Liberty view as one instance in a wrapper,
and the block from its database and extracted wires, with the functional
constraints less the inputs' driving cell, one corner per session. Both
readings put zero delay on the port under test. The rising-edge figures, in
ps:

.. table:: Liberty view against the block's own timing (view / block)

   ===========================================  =================  =================
   figure                                       SS                 FF
   ===========================================  =================  =================
   setup at ``s_axis_tdata[0]`` (``clk``)       -190.12 / -190.12  -134.61 / -134.61
   hold at ``s_axis_tdata[0]``                  277.04 / 277.05    183.45 / 183.45
   setup at ``apb_pwdata[0]`` (``pclk``)        -40.81 / -40.81    -33.96 / -33.96
   hold at ``apb_pwdata[0]``                    94.86 / 94.86      63.35 / 63.35
   clock to ``m_axis_tdata[0]``, late           589.90 / 589.41    333.24 / 332.78
   clock to ``m_axis_tdata[0]``, early          517.26 / 517.28    292.94 / 292.94
   clock to ``apb_prdata[0]``, late             320.19 / 319.93    177.07 / 176.80
   ``clk`` latency, early / late                261.30 / 455.65    156.99 / 276.88
   ``pclk`` latency, early / late               169.13 / 208.56    99.81 / 124.56
   ===========================================  =================  =================

Every one of the 40 figures, falling edges included, lies within 0.49 ps of
the block's own reading, inside the check's tolerance of 3 ps::

   views_timing: PASS 40 figures at slow and fast within 3.0 ps of the block's own timing (largest 0.49 ps)
   views_lef: PASS outline 416.88 x 209.52 um, 180 pins on their planned sides and layers, supplies on M9

The largest differences are in the late clock-to-output, where the view
gives 0.5 ps more than the block. A test view written from run 010's
database, which kept the old aim with its switching-neighbour term, missed
by up to 7.3 ps there and by 10 ps on the video input's setup. That aim is
no longer in the flow (run 011). The hold figures of the video input are
large because they count from the block's ``clk`` pin, ahead of the 456 ps
of insertion at SS.

Not checked: the views' other arcs (the check compares four ports), and any
Liberty view at TT, which the hand-off does not include. Made from commit
d623879 on run 013's build.
