013: whole sign-off from a clean checkout, SIGNOFF PASS
=======================================================

Two whole runs of ``make signoff`` were made from clean checkouts, each in a
build folder of its own.

The first was on run 010's flow (commit 04fd866, before runs 011 and 012),
so that every check that had not run since the ECO and SLVT stages got its
turn. The layout came out as run 010's. Every check passed but one::

   FAIL  record       18 of 19 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL dmap (not signed off): 27 passed; failed: record; not applicable: lock, ...

The record check holds the main figures to ``runs/signoff.csv``, which then
held no power figure, since no whole run had been recorded yet.
The checkout stood outside the project's folder, so the lock check found no
locked limits to compare (N/A). Of the project's own scripts, the scan shift
through every chain, the chain balance, the gated flops and the SLVT share
passed on that layout; the power runs were stopped, since the layout was
about to be replaced.

The second is this run: commit 6056382, with runs 011 and 012's flow, in a
checkout beside the locked limits, run as ``make signoff
SIGNOFF_FLAGS=--record``. The flow rebuilt run 012's layout byte for byte
(the same ``final.def``), and the sign-off command passed every check::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 568 s
   PASS  slack        36 of 36 items passed, 1278 s
   PASS  clocks       16 of 16 items passed, 1996 s
   PASS  ir           2 of 2 items passed, 2433 s
   PASS  gatesim      20 of 20 items passed, 2536 s
   PASS  mutants      2 of 2 items passed, 3999 s
   PASS  drc          3 of 3 items passed, 4034 s
         note: 74072 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts then ran in the same build, as ``make signoff``
runs them. To save time, the gate-level simulations of the scan shift and
the three power workloads had been started in the same build with ``make -j
4 power scan-shift`` while the sign-off command ran, so ``make signoff``'s
measurement step found them built and read the power again with sign-off's
typical parasitics::

   scan_shift: PASS 16 chains of 580 to 581 flops, 9292 in all, each read back at scan_out
   scan_balance: PASS 16 chains of 580 to 581 flops (spread 0.2%, limit 5%), 9292 scan flops
   clock_gating: PASS 97.2% of flops gated (9047 of 9304, limit 95%)
   slvt_share: PASS 15.5% SLVT (9027 of 58154 standard cells, limit 35%)
   power: 2.526 mW idle, 14.928 mW 60p, 27.083 mW 120p at TT, parasitics extracted, build/signoff/dmap/parasitics/TT.spef
   power_idle: PASS 9.3% of 120p (limit 15%, within the planned 10%)
   power_60p: PASS 55.1% of 120p (limit 60%)

.. table:: Main figures of the run

   =================================  ====================================
   figure                             value
   =================================  ====================================
   setup slack, func SS / TT / FF     30.4 / 186.8 / 223.6 ps
   setup slack, shift SS              578.0 ps
   hold slack, FF / TT / SS           11.9 / 19.4 / 34.0 ps
   port skew                          20.7 ps (limit 30 ps)
   mean register clock arrival        447.2 ps SS, 260.9 ps FF
   clock slew                         34.3 ps
   power at TT, workload              134.6 mW, of which 107.2 mW macros
   IR drop                            1.36% (9.5 mV)
   placed cells, utilization          58,154, 64.3%
   DRC, router markers                0 judged, 0
   bench, coverage                    10 of 10 runs; 100% lines and branches
   mutants                            29 of 30 and 19 of 20
   =================================  ====================================

The two mutant survivors are the same as before. Neither can change an
output: bit 1 of the filtered chroma is dropped by the egress, whose rounding
to 10 bits (``(v + 4) >> 3``) never carries out of bits 1 and 0, and the
matrix's valid, if its reset were lost, would differ only in the second cycle
of a reset, when detail recovery is held in reset and reads nothing.

At commit d623879, on the same build, ``make views measure views-check
power-views`` wrote the views and ran the measurements again with the
scripts that give the power parts (run 014 and the integration notes); the
verdicts and figures above did not change.

The release run, ``signoff run signoff/dmap.toml --release``, then ran on
the same build at commit d623879, with the release bars, under which nothing
may be open. It passed every check, and its figures lay within 2% of those
just recorded::

   PASS  mutants      2 of 2 items passed, 4206 s
   PASS  drc          3 of 3 items passed, 4312 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit d623879 and later changed only records, documents, the measurement
scripts and the view targets of the Makefile; the flow and its inputs are
those of 6056382. The layout picture is run 012's
(``012-taps10-normal-effort.png``).
