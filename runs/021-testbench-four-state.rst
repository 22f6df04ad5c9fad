021: the testbench's compares made four-state, on release 1.3
==============================================================

The testbench compared each output transfer with ``!=`` and took an
unknown ``m_axis_tvalid`` as no transfer, so an unknown pixel passed in a
four-state simulation and a stale macro read showed only at the next read
of OUT_CHECKSUM (review rows T1 to T3). Commit b8fbbe4 changes the
testbench alone. No RTL, constraint or flow script changed, and release
1.3's layout was rebuilt from a clean checkout of e7ba488 with ``make gds``:
``final.def`` has run 020's SHA-256, ``2c1a3e10dc1e0832...``, so the
picture of run 020 stands for it.

What changed
------------

- Each transfer's 22 bits are compared with the model by ``!==``. Before
  that, any unknown bit of TUSER, TLAST or TDATA on a transfer fails the
  run with the cycle and the frame, line and column of the transfer that
  was expected.
- Outside a core reset, ``m_axis_tvalid`` must be known in every cycle. The
  checks that the output holds while TVALID is low and during a core reset
  compare with ``!==``.
- Every completed APB transfer must carry a known PSLVERR and 32 known bits
  of PRDATA, writes and refused accesses included, and PREADY must be known
  in the access phase. The bench's ``bit`` variables had turned an unknown
  PSLVERR into 0. The reset sweep compares with ``!==``.
- The four-state check after reset (``tb/dmap_xcheck_tb.sv``) requires
  PRDATA known after writes as well as reads.

The runs, their cases, the register reads and the figures are unchanged
(``make cases-check`` passes). The Verilator run ``workload`` took 8.7 and
9.6 s with the changed bench against 8.2 and 10.2 s with release 1.3's, on
the same loaded machine, so the added checks cost no time that can be told
from the noise.

Damaged copies
--------------

``make sim-stale-read`` (a vertical decimator that takes most of its
second-half taps a cycle after the read) now fails at the first transfer::

   unknown bits in a transfer at cycle 8984: m_axis_tuser 1, m_axis_tlast 0, m_axis_tdata xxxxx;
   the expected transfer is frame 0 line 0 column 0 (transfer 0)

With release 1.3's bench the same copy failed only at scenario line 288,
the OUT_CHECKSUM read (``OUT_CHECKSUM xxxxxxxx``), and the target now
rejects that.

``make sim-valid-unknown`` applies ``tests/cases/bad_valid_reset.patch``,
which leaves detail recovery's output valid register without its reset.
The run ``timeout_last_slot`` fails on it::

   m_axis_tvalid is x at cycle 121, outside a core reset; the next expected transfer is
   frame 0 line 0 column 0 (transfer 0)

Release 1.3's bench passed the same copy in that run, and the target fails
with it ("the damaged copy passes").

The unknown TVALID comes in the cycles just after the first reset, before
any frame, not in mid-frame. We looked for a copy whose TVALID goes unknown
in mid-frame and found none among single left-out resets. Of 24 resets in
the control paths of the ingress, the horizontal and vertical decimators,
the matrix and detail recovery, each left out alone in the run
``timeout_last_slot``, 19 passed both benches and 5 failed both: three
gave no output, one wrong pixels and one unknown pixels, which the changed
bench finds at the first transfer and release 1.3's only at the checksum
read. None made TVALID unknown: every valid register reloads from a reset
one, the vertical decimator's row registers reload at each line start, and
the matrix's and detail recovery's present flags hide the unknown tags of a
column that was never held. Dropping either present flag from its release
term also passed both benches. Two more, the egress's rounding-stage valid
and detail recovery's output valid, gave the unknown TVALID after reset; the
latter is the committed copy. These copies were made and run by hand for
this search, and only the committed one is kept.

Runs
----

The twelve runs of ``design.json`` passed in four views. Times are wall
seconds on a machine that was running the sign-off command at 8 jobs
beside them; the netlist runs are four-state from power-up unknowns, with
the kit's RVT cell models for every threshold and no delays
(``make netlist-bench`` on the rebuilt layout).

.. table::

   ========================  ===========  ============  ===============  =============
   run                       RTL,         RTL,          synthesized      routed
                             Verilator    four-state    netlist          netlist
   ========================  ===========  ============  ===============  =============
   ``workload``              10.5         3             35               29
   ``p60``                   8.8          4             29               41
   ``table``                 4.8          1             6                5
   ``program``               5.7          3             20               23
   ``errors``                3.0          2             7                8
   ``stop``                  8.6          2             7                9
   ``timeout_last_slot``     0.5          1             3                4
   ``reset_core``            4.3          1             6                6
   ``reset_core_hblank``     0.5          2             2                2
   ``reset_apb``             3.2          1             5                6
   ``reset_both``            2.9          2             5                6
   ``reset_sweep``           1.5          1             2                3
   ========================  ===========  ============  ===============  =============

The four-state runs have the macro models' stale-read check on.
``make netlist-bench-bad`` fails the run ``workload`` on a synthesized
netlist whose first XOR2 gate (``_057256_``) is an XNOR2 ("output differs
from the model").

No netlist run failed on an unknown pixel or an unknown TVALID, so there is
no finding to list.

Sign-off's function checks
--------------------------

``signoff run signoff/dmap.toml --only design,bench,coverage,mutants,gatesim
-j 8`` in the clean checkout of e7ba488 with the changed testbench copied in
(SIGNOFF PARTIAL, as ``--only`` gives)::

   PASS  design       14 of 14 items passed, 41 s
   PASS  bench        16 of 16 items passed, 80 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  mutants      2 of 2 items passed, 912 s

Coverage is 100% of 1,177 lines and 100% of 316 branches, and the mutants
29 of 30 and 19 of 20, as in release 1.3. The two survivors are the same as
in every release (``u_matrix.filter_cb[1]`` inverted, and the matrix's
valid reset stuck), and no mutant that survived before is caught now: the
command runs the mutants in Verilator, in two states, where no value is
unknown, so the four-state compares cannot change a verdict there.
Gatesim, also in Verilator, passed every run on both netlists from three
random starts and from all ones; the runs from the first random start took
2.4 to 31.6 s of CPU on the synthesized netlist and 7.0 to 110.4 s on the
routed one. The bench's 43 s is over the 40 s that the command asks of the
twelve runs, on the loaded machine; release 1.3's README gave about 27 s
for its bench.

CI
--

``.ci/run`` with an empty HOME passed 21 of 21 targets in a clean clone of
21c035d in 24 minutes (1,442 s), with the lock and the early checks left
out as below. From 688423a on, ``make ci`` also runs ``netlist-bench`` and
``netlist-bench-bad`` on the layout that it builds; in a clean clone of
688423a it passed 23 of 23 targets in 29 minutes (1,762 s), the netlist
runs taking 213 s, on a synthesized netlist and routed database with the
same SHA-256 as this record's rebuild. An earlier clean-clone run of 2ed328e passed its first 19
targets and stopped at ``equiv-layout`` when the build disk filled; old
build folders were removed before the run of 21c035d.

What was not run
----------------

- The lock check fails and was not run in this record's sign-off command:
  the testbench differs from its locked copy until the lock takes it.
  ``make signoff-lock`` shows the failure (``2 of 49 locked files are
  missing or changed: tb/dmap_tb.sv, tb/dmap_xcheck_tb.sv``). The command
  refuses a pending row for the lock ("the lock can't be left open"), in
  the early list too, so ``make ci`` runs its function checks without lock
  and leaves out ``make early``, whose ``--early`` run always includes lock
  and failed on it in a clean clone of 12387fa (the constraint checks in
  that run passed: placement, constrained, exceptions and sdc).
  ``tb/pending`` lists the item under the project's own key
  ``lock_testbench``.
- The layout, timing, power and physical checks were not run again, since
  the layout is run 020's.
- The stale-read check of a clock period without an edge still runs only in
  the four-state simulator.
