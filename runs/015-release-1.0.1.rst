015: release 1.0.1, the flow kept to OpenROAD's commands
========================================================

Release 1.0.1 changes no layout. Three places in the flow used the layout
tool's own commands or options where the flow must keep to OpenROAD's: the
clock tree stage passed the builder's skew limit and its ``-latency_as_skew``
option to ``clock_tree_synthesis``, the two routed stages called a wiring
check that OpenROAD lacks, and the top Makefile read a message of the
synthesis tool from its log. These now stand in ``tools/``: a hook adds the
tree options (``clock_tree``), a hook runs the wiring check and stops the
stage on a fault (``route_check``), and ``tools.mk`` holds the grep of the
synthesis summary. Without the hooks the stages run OpenROAD's tree builder
and router alone. The Liberty view session also dropped ``-corner``, which
OpenROAD's ``write_timing_model`` does not take; that session loads one
corner only.

The run records quoted messages by their codes. The codes quoted from OpenROAD
(the repair's hold, slew and buffer counts in runs 002, 004 and 009) have
their texts in OpenROAD's program and stay. The tree builder's lines in run
003 and the repair's lines in run 004 came from the layout tool alone and are
now plain words. The README's size row names the source of each cell count.

The layout was then rebuilt twice, in the working build and from a clean
checkout of commit d35b50f beside the locked limits, with ``make signoff``:

.. table:: Release 1.0 against release 1.0.1

   ===========================  ====================================  ====================================
   file                         release 1.0 (run 013)                 release 1.0.1 (this run)
   ===========================  ====================================  ====================================
   ``final.def``, SHA-256       ``71b90d09...2bbce2515``              ``71b90d09...2bbce2515``
   ``final.gds``                                                      equal but for the dates in its
                                                                      library and cell headers
   Liberty, LEF and netlist                                           equal byte for byte
   views
   ===========================  ====================================  ====================================

The whole sign-off command passed on the rebuilt layout, every figure within
2% of the record::

   PASS  slack        36 of 36 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 4167 s
   PASS  drc          3 of 3 items passed, 4324 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.03042 hold_slack_ns=0.011873 ... power_mw=134.62

The full ``final.def`` hash is
``71b90d09546996f35430ac55233eca4a5ddae1cb31e77f0e82c999ba711794d6`` in both.
The GDS was compared record by record with the dates cleared, since the GDS
writer stamps the time of writing into it.
