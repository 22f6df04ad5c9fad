Design review
=============

The plan was read three ways before any design work: ordinary operation;
limits, errors and mode changes; and budgets. A second reading later worked
through the table port, resets and stops. Each row gives the failing case
that was shown, its severity, the fix now in the specification, and the test
or run that covers it. Rows whose test does not exist yet say so.

.. table:: Findings

   ====  ======================================  ========  ==============================================  =================================
   id    failing case                            severity  fix                                             covered by
   ====  ======================================  ========  ==============================================  =================================
   R1    A 60p source sent at its pixel rate     high      Lines are gap-free (TVALID held from the first  bench runs ``workload`` and
         spreads the horizontal look-ahead over            pixel to TLAST), blanking of any length         ``p60`` (same latency in lines
         about 27 cycles; with a 45-cycle                  between lines. A gap is an input error          plus cycles); ``errors`` (gap
         pipeline that is 72 cycles over the               (STATUS.GAP) and the line is still processed    inside a line, output compared)
         lines, above 64, and the latency moves            correctly.
         with the gap pattern.
   R2    The source stops at line 1,000 and      high      A frame also ends after two line periods        bench run ``stop``
         software clears RUN to load a table:              without a pixel; the partial line is completed
         the frame never finishes, IDLE stays 0            by fill and flushed; frame size is latched at
         and every table write is refused. A               the start of frame; configuration writes are
         HEIGHT write mid-frame could stop the             refused while not idle.
         last-line compare from matching.
   R3    Control registers reset synchronously,  high      Both clocks run during reset; every register    bench runs ``reset_core``,
         but their clock gates are enabled by              that resets is ungated or behind a gate whose   ``reset_both``; four-state check
         valid or write strobes, which are low             enable includes the synchronized reset;         after reset
         in reset, so RUN and counters keep                ``m_axis_tvalid`` is 0 within four cycles.
         their values through a core reset.
   R4    The right-edge look-ahead passes        medium    The ingress replicates only for the horizontal  bench run ``program`` (widths
         columns W/2 and W/2+1 through the line            filter; vertical taps, chroma filter and 3x3    4096 and 16, model compare)
         stores; at W = 4096 they wrap to                  window clamp with tap multiplexers; only
         addresses 0 and 1 and overwrite the               columns below W/2 are written or read.
         line just written.
   R5    W = 4094 gives 2,047 HD pixels, so the  medium    WIDTH is a multiple of 4 from 16 to 4096;       bench run ``program`` (refused
         last pixel has Cb without Cr and the              other values are refused with PSLVERR.          FRAME_SIZE writes)
         next line starts with Cb again.
   R6    Banks clocked 50 ps early at SS have    medium    All 16 macros on an early branch, at least 60   clock-tree reports of layout runs
         about 30 ps at FF against 58 ps of                ps ahead at FF; about 3,000 hold buffers        011 and 012 (18 macros at TAPS =
         hold; 2,400 to 7,700 hold buffers that            budgeted in the macro channels.                 10, 61.9 to 76.6 ps ahead at FF;
         no budget held.                                                                                   2,701 hold buffers in run 012)
   R7    84,000 cells plus repair, scan, hold    medium    TAPS is set at the first synthesis to bring     first synthesis: 42,258 cells at
         and tree growth reach 97,000 to                   synthesized cells nearest 84,000; layout        TAPS = 8, 49,890 at TAPS = 10;
         116,000 cells, against about 110,000              growth is held near 20% and tracked per run.    run table: cell counts per run;
         for one level in the sign-off command.                                                            run 012's record: 16.6% growth,
                                                                                                           by cause
   R8    TAPS = 10 (set by R7) adds two line     medium    The floorplan is derived again for five facing  layout run records; bench runs at
         macros (18 in all) and four pipeline              pairs of line macros; the vertical blanking     TAPS = 10 (latency 59 cycles
         taps: the line-store band widens, the             rule is T/2 + 3 = 8 line periods; the pipeline  beyond the lines, 5 to spare)
         vertical blanking need grows, and the             depth P = 45 stays below 60 - T = 50.
         latency budget for the pipeline falls
         to 50 cycles.
   S1    An APB table read-back during video     high      TABLE_READ is a configuration write and is      bench run ``table`` (TABLE_READ
         needs a bank port in a cycle that a               refused unless STATUS.IDLE is 1.                refused while running)
         pixel also needs: a wrong corner or
         wrong data, with no error.
   S2    Reset asserts asynchronously but        medium    Each reset enters each domain through a plain   design rule in the RTL; bench
         control flops take it at D; a reset               two-flop synchronizer, so both edges are        runs ``reset_core`` and
         edge just before a clock edge can make            synchronous; ``m_axis_tvalid`` is 0 within      ``reset_both`` check the four
         ``m_axis_tvalid`` metastable while the            four cycles instead of two.                     cycles
         sink samples it.
   S3    The source dies in line 0, before any   medium    The line period is preset to 65,535 at each     bench run ``stop`` (input cut in
         line period was measured: the timeout             start of frame and measured from the second     line 0)
         never fires, or the flush lines start             line on.
         on top of each other.
   S4    Source loss with RUN still 1 leaves an  medium    The timeout runs whenever a frame is open,      bench runs ``stop`` and
         output line open, and the next start              whatever RUN is; a start of frame that comes    ``errors`` (early start of frame)
         of frame is undefined.                            while a frame is open closes that frame, which
                                                           is flushed, and the new frame is skipped.
   S5    A table write accepted after RUN is     medium    IDLE falls in the cycle in which RUN is         bench run ``table`` (writes after
         set but before the first pixel can                written, so every table access after it is      RUN refused)
         collide with video in a bank.                     refused.
   ====  ======================================  ========  ==============================================  =================================

The readings found these sound: table addressing (at most 243 words, entry
(16, 16, 16) in bank 0, word 242, slot 2), the per-axis corner swaps, the
line store slots and ring order, the detail word, the blanking needs, the
table read cycle (about 400 ps of slack), pin counts per edge, the power
ratios (idle 5 to 10%, 60p at most 57.5%) and the macro area (38,332 um2).
IR drop is thin against 3% at about 1.5 W/mm2 in the gamut band and depends
on the bump pitch, which the integration notes state.

Release 1.1: output checksum
----------------------------

The change that adds OUT_CHECKSUM and OUT_FRAMES was read once more in the
same way, from the requirements, the changed plan and interface description
and the change itself, before its RTL. The reading worked frame ends, cuts,
resets, stops and the APB crossing through cycle by cycle.

.. table:: Findings on the output checksum

   ====  ======================================  ========  ==============================================  =================================
   id    failing case                            severity  fix                                             covered by
   ====  ======================================  ========  ==============================================  =================================
   C1    A complete frame N is followed by a     medium    Both events leave the ingress from registers    unit bench ``checksum`` (next
         TUSER in the first free cycle after               of one stage, so they keep the framer's order;  frame opened and cut before the
         its flush and a second TUSER at once:             an opening and a cut in one cycle give the cut  previous one's last line leaves)
         frame N+1 opens and is cut while N's              to the opening frame.
         last line is still leaving. If the cut
         reached the unit ahead of the opening,
         N would be taken as cut and never
         counted.
   C2    The unit adds about 95 flops. Added to  medium    The ECO puts each new flop ahead of the         scan shift simulation through
         one chain they break the 5% balance,              nearest flop of a chain with room, and no       every chain and the chain balance
         and left out they are untested.                   chain grows by more than 4% of the shortest.    script, on the ECO layout
                                                           The new gates take ``scan_en`` as their test
                                                           enable.
   C3    At 16 x 16 with the shortest line       low       The rule is stated without it: equal            none needed; the wrap needs
         period and vertical blanking, complete            OUT_FRAMES values prove a consistent pair if    65,535 frames between reads
         frames end about 800 cycles apart, so             the three reads take less than 65,535 frames.
         the claim of 1,000 cycles was wrong.
   C4    A read that meets a frame end had its   low       The outcome is given at the ports: an access    bench command
         outcome defined at the register file,             starting after the frame's last transfer        ``read_output_registers_after_frame``
         which the ports cannot show.                      returns the new values, one completing before   (the first access after a frame
                                                           it the old ones, one in between either, and     ends)
                                                           both registers always change together.
   C5    A timeout that fires in the cycle of    low       A frame for which the ingress raises TIMEOUT    unit bench ``checksum`` (cuts by
         the frame's last slot left it open                or EARLY_SOF is cut, whatever the cycle, and    timeout and early start of frame
         whether the frame was complete or cut.            the model follows the raised bit.               in the last two rows); bench run
                                                                                                           ``timeout_last_slot`` (the tie,
                                                                                                           release 1.2)
   C6    The worked example called its four      low       Reworded: chroma 512 as Cb, Cr, Cb, Cr.         model test of the example
         chroma samples Cb.
   ====  ======================================  ========  ==============================================  =================================

The reading found these sound: the CRC and both examples (recomputed), the
need for a cut flag (a loss in either of the last two rows still sends
HEIGHT/2 lines), the parity pairing (the output is never two frames
behind), skipped and refused frames (they open nothing), stops with and
without the source, the stability of HEIGHT until the store, every reset
case, the single-cycle store of both registers, the line count at 4096 x
4096, and that the unit feeds nothing back into the output path.

Release 1.2: checksum in the RTL
--------------------------------

When the checksum moved into the RTL, its input point, pipeline and place in
the floorplan changed from release 1.1, so the change to the plan (Output
checksum, Input and pipeline, and Floorplan) was read once more by a reader
with no part in it, from the requirements and the plan alone, before the
RTL. The reading worked the copy against the output register, the linear
CRC split, the loop's timing and the ingress events through cycle by cycle.

.. table:: Findings on the checksum in the RTL

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   D1    The pipeline table loaded the parity and  medium    The ingress events load the opening parity and  unit bench ``checksum`` (cuts and
         cut flags from the copy when its valid              both cut flags in whatever cycle they arrive,   openings while the output is
         is 1. A source lost in row HEIGHT-2 of a            behind a gate enabled by an event or the        idle); bench run for a timeout in
         3840 x 2160 frame times out while the               reset. Only the CRC, the line count and the     a frame's last slot
         output is idle, so the cut would be lost            output parity follow the copy's valid.
         and the cut frame counted.
   D2    The table had the valid bits load only    low       The valid bits load in every cycle. TUSER,      unit bench ``checksum`` (one
         when the rounding stage's valid is 1, so            TLAST and the word or its CRC part load when    transfer every second cycle,
         TVALID would never fall and every word              the rounding stage's valid is 1.                against the reference loop)
         would enter the CRC twice (0xD98F4126
         for the worked example).
   D3    Synthesis may merge the copy's valid,     low       Synthesis keeps every RTL register as its own   floorplan check
         TUSER and TLAST with the output                     flop. The floorplan check holds each m_axis_*   ``output_registers``, seen
         register's, which would load the port               output register to driving its port alone.      failing on a damaged placement
         registers again as in release 1.1, and
         equivalence would not see it.
   D4    The region was said to lie beside the     low       Reworded: the placer puts the egress in that    none needed; the floorplan log
         egress on the east edge, but the channel            channel (release 1.0), and the output           gives the region
         it names is west of the detail macro.               register's wires cross the detail macro on M5
                                                             to M7.
   ====  ========================================  ========  ==============================================  =================================

The reading found these sound: the CRC definition and both examples, the
split A c xor B d on random pairs, the constant A 0xFFFFFFFF = 0x0BE26ED0,
the heaviest rows (12 bits in A and in B), the cycle in which both registers
change, the copy against the port through resets in any cycle, gaps, first
words, back-to-back and cut frames and scan, the loop's depth (about four
XOR levels, a select and one XOR), the ingress events' crossing of the die
(about 300 to 400 ps of 630), the gated share and the chains' balance. It
noted that storing the word instead of B d gives the same loop depth for 12
fewer flops, which is true; B d is kept so that the loop has one XOR tree
instead of two in parallel.

Release 1.3: macro clock gates
------------------------------

Before the RTL of release 1.3, the plan's new macro clock gates, their
planned power and the release's targets were read once more by one reader
who had no part in them and had only the requirements and the plan. The
reading worked the stale-read check, the gate's enable and the macros' lead
against the early clock, the table read cycle, table access over APB,
resets and scan, and the power figures through case by case.

.. table:: Findings on the macro clock gates

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   E1    The enable table said the detail store    medium    The row now gives line 0 writes only, lines 1   bench (every run compares the
         does nothing on the top line and the pad            to Yh-1 read and then write, and the pad line   output); the gate follows the
         line. Line 0 writes every column, and               reads only. The gate is enabled by the store's  chip enable itself
         the pad line reads every column, so a               own chip enable, so it cannot differ from it.
         gate built from the table would lose
         line 0 and the bottom clamp.
   E2    The plan put the gates 60 to 74 ps ahead  medium    The lead is set and measured at the macros'     flow tree report (each macro's
         of the registers and the macros behind              clock pins, and the gates sit one gate delay    lead at SS and FF); sign-off hold
         them too, which cannot both hold. Were              earlier. The enable's setup budget loses that   at FF
         the gates given the lead, every macro               delay as well, with over 500 ps left.
         input's hold would lose the gate delay,
         some 1,500 to 3,000 pins at 7 ps margin.
   E3    The stale-read check made read data       low       The macro models now make read data unknown     ``make sim-stale-read`` (a copy
         unknown only after a cycle without                  after every cycle that is not a read, writes    that takes half the vertical taps
         access. The vertical store written in a             included. Every consumer takes its data in the  a cycle late fails with the check
         row and the detail store are read and               cycle after the read.                           and passes without it)
         then written at the same address, so a
         late read after the write still saw a
         word and was never flagged.
   E4    The targets gave release 1.2's latency    low       Corrected to 7 lines and 59 cycles.             bench ``workload``, ``p60``
         as 6 lines and 59 cycles; the plan's
         formula gives 7 lines at TAPS = 10.
   E5    The access rates assumed a window in the  low       The plan states the frames (3840 x 16) and the  power measurement (clock rate and
         middle of a tall frame. A 16-row frame's            windows, and takes its access rates from the    access rate per macro kind and
         window from row 0 reads the line stores             chip enables in release 1.2's simulation of     window)
         less (31.8 against 33.7 mW), and a whole            the same windows: 30.4 mW at 120p.
         frame period less again.
   E6    The 115 mW sign-off target was not        low       Derived: about 102 mW, and only if sign-off's   sign-off power figure; the
         derived, and rests on sign-off taking               power run takes the gated clock pins' activity  measurement gives clock rate
         the gated pins' activity from                       from simulation, which its description says.    beside access rate
         simulation.
   E7    A core reset was said to clear every      low       Both of the detail store's enable terms are     four-state bench runs
         chip enable register, but the detail                qualified by valid bits that reset (the         ``reset_core``,
         store has none. A term that held through            matrix's output valid and the entry valid), so  ``reset_core_hblank``; the idle
         a reset would leave its gate open, 3.8              the gate closes in reset. The plan says so.     window's clock rate 0
         mW at idle.
   ====  ========================================  ========  ==============================================  =================================

The reading found these sound: the enable's setup at SS (about 550 ps
after OCV and the gate delay) and hold at FF, the detail store's enable
from logic (a new value arrives while the gate's latch is closed), the table
read cycle (about 300 ps even with no lead), a table write against a core
reset before, between and after its two cycles, TABLE_READ, an APB reset
alone, a core reset during video, scan with the test enable tied low, and
the power arithmetic (3.635 mW a macro at full rate; 2.32, 18.0 and 33.7 mW;
5.16, 33.6 and 61.8 mW for the whole block, 8.4% and 54%). It left the
standard-cell idle figure of 9.5% unchecked, since the plan does not give
the gates' own clock power. The bounds of 48 and 3 mW stay as set beside the
10% band around the plan's figures.

Testbench: four-state compares
------------------------------

After release 1.3 the testbench itself was found to let unknown values
through. These rows are the cases and what now covers them; the change is
in the testbench alone, and no RTL, constraint or layout changed.

.. table:: Findings on the testbench

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   T1    An unknown pixel compared as equal. Each  medium    Every transfer is compared with ``!==``, and    ``make sim-stale-read`` (fails at
         transfer was compared with ``!=``, so a             any unknown bit of TUSER, TLAST or TDATA on a   transfer 0 of frame 0 with the
         transfer whose data was unknown passed,             transfer fails at once with its cycle, frame,   message of unknown bits)
         and a stale macro read showed only at               line and column.
         the next OUT_CHECKSUM read, in the runs
         that read it.
   T2    An unknown ``m_axis_tvalid`` was taken    medium    Outside a core reset TVALID must be known in    ``make sim-valid-unknown`` (the
         as no transfer, so a copy whose detail              every cycle; the output-stable checks while     same copy fails on the unknown
         recovery leaves its output valid without            VALID is low and during a reset use ``!==``.    TVALID)
         a reset passed the run
         ``timeout_last_slot``.
   T3    An unknown PSLVERR became 0 in the        low       Every completed APB transfer must carry a       four-state bench runs (``make
         bench's ``bit`` variables, and unknown              known PSLVERR and all 32 bits of PRDATA known,  sim-bench``), the four-state
         PRDATA bits under a read mask or in a               and PREADY must be known in the access phase;   check after reset
         write's PRDATA were not seen.                       the reset sweep compares with ``!==``.
   ====  ========================================  ========  ==============================================  =================================

Release 1.4: spare cells, macros in shift, register spread
----------------------------------------------------------

Release 1.3 left three faults, which release 1.4 closes. The second is an
RTL change; the first and third are in the flow.

.. table:: Findings on release 1.3

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   F1    A fix found after tape-out, such as one   medium    80 clusters of 15 spare cells, placed and       ``make spares`` (every site
         more term in a stage enable, needs a                fixed at the floorplan on a grid that puts      within 30 um, every input tied,
         cell. Release 1.3 has no spare cells, so            every placeable site within 30 um of one,       outputs unloaded, fixed, off the
         a metal-only ECO has nothing to use and             inputs tied inside the cluster (plan, Spare     chains and the tree); ``make
         every fix needs new base layers.                    cells).                                         spares-bad`` (a cluster removed,
                                                                                                             an input left floating)
   F2    In shift the chip enable registers, scan  medium    Each wrapper holds its macro's chip enable and  ``make scan-shift`` (each macro's
         flops, carry random data, and the                   its gate's enable low while ``scan_en`` is      clock edges and enabled cycles in
         macros' gates take no test enable. The              high. Capture and function are unchanged.       shift, none allowed); ``make
         scan shift simulation of release 1.3's                                                              scan-shift-bad-macro`` (one
         layout counts 232 to 776 clock edges,                                                               bank's hold undone, fails on that
         and as many enabled cycles, at each of                                                              bank)
         the 18 macros in 1,497 shift cycles.
   F3    The registers' clock arrivals spread      low       The cause was the macro taps, hung on tree      flow tree report, register spread
         23.8 ps at SS, over the 20 ps target,               buffers after the builder had balanced them     at SS (runs 022 and 023)
         and four changes of the tree builder's              (13 ps on the west half, whose groups were the
         settings did not close it. The outliers             late ones). The taps now hang on copies of the
         are a few gated branches: the gamut's               tree and are chosen at both corners against
         address gate early, the register file's             each macro's own registers (run 022): 19.9 ps
         response and the gamut's last stage                 at SS.
         late.
   ====  ========================================  ========  ==============================================  =================================

The plan's new Spare cells section and the macros' hold in shift were then
read by one reader who had no part in them and had only the requirements
and the plan, before the release layout. The reading worked a late ECO, the
reach rule at the core's edge, the cost of a spare on a path, the timing of
tied clock pins, the macros' simulation models and scan through case by
case.

.. table:: Findings on the spare cells and the hold in shift

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   G1    A new configuration bit taken from a      medium    The new flop's clock goes through its           ``make spare-list``
         spare flop was to be clocked from the               cluster's gate, whose clock is a net of clk     (``clock_net`` per cluster)
         nearest leaf net. 97% of the flops sit              above the gates; the spare list names the
         behind gates, so that leaf is almost                nearest such net for each cluster (integration
         always another register group's gated               notes, Spare cells).
         clock, and the new bit would load only
         when that group does.
   G2    Each spare flop's D pin and each spare    low       None needed: a tied clock pin gives no timing   sign-off ``constrained`` on the
         gate's enable had no clock, so a check              check, and the sign-off command's constrained   trial layout (run 022) and the
         of unconstrained endpoints might fail on            check passed with the spares in place.          release run
         some 320 pins.
   G3    A grid of 24 um started 6.6 um inside     low       The grid spans the core edge to edge, with      ``make spares`` (farthest site
         the core leaves points on the north edge            pitches of at most 25 um (24.27 and 22.80 um),  within 30 um)
         30.6 um from every grid point, so the               23.5 um from the grid alone.
         plan's claim that every point lies
         within the pitch was false.
   G4    A spare 30 um from the logic adds a gate  medium    The plan states the cost and that a fix on a    none; an estimate in the plan
         and two legs of wire, about 40 to 50 ps             path with less slack needs a spare beside its
         at SS, more than the 32.5 ps of the                 cells or a base-layer change.
         worst paths, which are the fixes that
         LVT was chosen for.
   G5    The macro models learn the clock period   low       The models take the period from                 ``make sim-bench``, ``make
         from their closest pair of edges. In                ``+period_ns``, which the four-state bench      sim-stale-read``; a model alone,
         frames of fewer than 22 rows, vertical              runs pass, and learn it only without one.       read once after a three-cycle
         line stores 1, 3 and 8 never get two                                                                gap, keeps its word with the
         edges one cycle apart, so their read                                                                learned period and loses it after
         data does not go unknown between                                                                    0.74 ns with the given one
         accesses and a late read of their taps
         passes.
   G6    The Macro clock gates section quoted      low       The figures are those of the release run; the   release run's tree report
         release 1.2's macro leads (60 to 74 ps              capture row names the detail store's read and
         at FF), though release 1.3 had 52.8 to              write terms.
         71.4 ps, and its capture row spoke of a
         chip enable register that the detail
         store does not have.
   G7    After a scan test every register holds    low       The plan, interface and integration notes ask   scan shift simulation (both
         shifted data, RUN and the APB handshake             for both resets at their minimum lengths, with  resets after the shift, then
         included, so the channel may never go               both clocks running, before the reload.         STATUS.IDLE read as 1); ``make
         idle and the table reload that the                                                                  scan-shift-bad-reset`` (without
         documents asked for is refused.                                                                     the resets STATUS reads 0000fe02)
   ====  ========================================  ========  ==============================================  =================================

Release 1.5: the frame-done ECO
-------------------------------

The plan's Frame-done event section, the interface description's Frame done
subsection and the integration notes' worked example were read by one reader
who had no part in them and had only the requirements and these documents,
after the ECO trials, while the release run was under way, so the layout had
been built before the reading; no finding touched it. The reading worked the
gate logic through every combination of store, reset, write and state, the
STATUS read path and the other registers that drive bit 16 of the answer,
the clock and hold at the answer register, the store's path and the reset as
a don't-care in its terms, the software sequence with a frame completing at
each of its steps, and the count of changed nets. It found the gate logic,
the read path, the sequence and the counts sound, and these faults in the
documents, all fixed there. The make targets named below are those of
commit 423cf46, where release 1.5 rebuilds.

.. table:: Findings on the frame-done ECO

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   H1    The plan said that a later clock leaf     medium    The Timing part of the plan now gives both      plan, Frame-done event; the ECO's
         for the new gate gives the answer                   limits: the answer register's hold bounds how   path report at SS and FF (run
         register more hold. The new register                early the gate may clock, the enable's hold     025)
         launches that path, so a later clock                and the answer path's setup how late.
         helps its hold and costs the answer
         path's setup and the hold at the gate's
         own enable and input, which no
         metal-only change can mend.
   H2    The new register's arrival was given as   low       All arrivals now come from one extraction: 362  ECO path report; ``make
         13 ps after a mean of 354 ps, which is 8            ps against a mean of 375 ps at SS; at FF the    frame-done-clock-tree``
         ps, and its 35 ps lead over the answer              answer register clocks 7 ps later at the same
         register could not lie inside a spread              derate, and the derate between early launch
         of 16 to 20 ps.                                     and late capture adds 28 ps.
   H3    The plan said that every old pin of a     low       The sentence is gone; the timing run judges     sign-off slack and clocks on the
         net that gains a branch keeps its                   every endpoint of the block.                    ECO layout
         timing, though the branch's load delays
         them (the clock leaf's sinks by up to 4
         ps).
   H4    The integration notes put an x2 spare's   low       The notes give the measured slews and say that  run 024, trials e4 to e6
         reach at about 190 um, while the plan's             delay, not slew, sets the spacing of the
         own figures give 168 ps of slew at 186              stops.
         um and 339 ps at 340 um, which puts the
         320 ps limit near 320 um.
   H5    The notes counted seven used cells in     low       Six.                                            ``make frame-done-spares`` (the
         the cluster under the APB pins; the                                                                 used spares listed)
         plan's table has six.
   H6    The notes said the 32 changed nets are    low       The notes give the release run's 32 and the     sign-off goals ``nets_rerouted``
         the only ones rerouted, while the bound             bound of 37 with its reason.
         allows 37.
   H7    A write of 1 that reaches the register    low       The interface description gives the rule at     register file unit bench (the
         file one cycle after the store clears               the APB, as for reads: a write of 1 that        store pulse against the write
         the bit, so the rule that a set in the              completes before the frame's last HD pixel      strobe, cycle by cycle); top
         same cycle as a clear wins cannot be                leaves the bit set, one that starts after it    bench at the ports
         told from the ports, where the order of             clears the bit, one in between may do either.
         the two is not defined.
   H8    Software that counts frames by the step   low       The interface description says that software    none; a software rule
         of OUT_FRAMES between passes reads                  starts its previous value at 0 after a core
         65,437 frames after a core reset between            reset.
         two passes.
   ====  ========================================  ========  ==============================================  =================================

Release 1.6: clock changes
--------------------------

The plan's release 1.6 changes to the macro clock branch, the clock tree's
judgement on the routed extraction, the hold repair and the scan order were
read by one reader who had no part in them and had only the requirements and
the plan, before the layout trial that judges them. The reading worked the
gate enable's setup and hold at SS and FF, scan shift and capture, resets,
table load, the lead floor, the balance against the repair that follows, the
scan order against the lockup latch and the chain balance, and the idle
estimate. It found the enable's hold, scan shift, resets, the table read
cycle, the macros' input hold, the chain balance and the idle estimate
(about 8.8% of 120p) sound, and these faults.

.. table:: Findings on the release 1.6 clock changes

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   I1    With the gate ahead of the tap buffer,    medium    A pin buffer (``BUFx4``) beside each macro      run 026, trial that judges the
         the macro's 25 fF clock pin sits at the             drives the clock pin, so the wire ends at a     change: enable slack at SS,
         far end of up to 160 um of wire (2.45               buffer input as before. The plan budgets the    clock pin slew in sign-off
         kOhm): about 40 ps more delay, an edge              enable with the gate's earlier clock.
         near 200 ps at the pin against a 60 ps
         limit, and an enable margin near 30 ps.
   I2    Balance and lead fix in one pass on one   medium    The balance resizes drivers one at a time and   run 026, ECO log and ``make
         extraction: a buffer under an early                 times each size with the changes before it;     clock-tree`` on the final layout
         group beside a macro lifts its lead                 the leads are read after the balance on the
         past 80 ps, and an upsized late group               same timing; no gate moves up the tree (SLVT
         can pull a macro's lead under 60 ps                 cells on its path instead), so no other
         with no stage left to mend it.                      macro's tap is loaded; the floor is 62 ps
                                                             against the 60 ps judged on the final layout.
   I3    An early group 8 to 9 ps off the mean     low       The balance resizes the driver and keeps a      run 026, ECO log
         gets a buffer of about 18 ps and ends               size only if it brings the group at least 1
         9 to 10 ps late.                                    ps nearer the mean.
   I4    The plan said scan hold misses where a    low       The sentence is corrected. Hops whose leaves    hold buffer classes (run 026)
         chain passes to an earlier leaf (it is              move after the ECO's balance are left to the
         a later one), and the ECO's balance                 ECO stage's hold repair, which is counted.
         moves leaves after the chains are
         stitched, so a hop can still capture
         later.
   I5    After the tree stage the driver of a      low       The lead fix walks the clock path from the      floorplan check (placement);
         macro's clock pin is no longer its                  macro pin up, whatever the cells are; the       ``make clock-tree``
         gate, so a step that looks for the gate             plan says that the floorplan check reads the
         there finds a buffer, and the                       gates beside their macros at placement, before
         floorplan text describes release 1.5.               the tree stage moves them.
   I6    ``make clock-tree``'s 40 ps limit         low       None in the check, since the limit is the       run 026 record: spread before
         passes trial f0's unbalanced 36.8 ps,               target. The ECO log gives the spread before     and after the balance
         so it cannot show that the balance                  and after the balance, and the run record
         worked.                                             shows both.
   ====  ========================================  ========  ==============================================  =================================

The TAPS = 4 derivative's part of the plan was read once against the budgets
and the geometry before any of its design work (D1 to D4). Its floorplan,
grid and clock decisions were then read by one reader with no part in them,
against the first outline trial, before the trial that judged them (D5 to
D10).

.. table:: Findings on the TAPS = 4 derivative

   ====  ========================================  ========  ==============================================  =================================
   id    failing case                              severity  fix                                             covered by
   ====  ========================================  ========  ==============================================  =================================
   D1    The bench's cases are TAPS = 10 data:     high      The derivative runs the same testbench on its   the derivative's twelve runs on
         fourteen of fifteen read TAPS and                   own case set at TAPS = 4, generated by the      the RTL and in gate simulation;
         expect 10, and all write 20 and 10                  same generators and model, named in its design  a TAPS = 10 build fails them
         coefficients, so every run, gate                    description; the TAPS = 10 cases stay.          (make bench-wrong-taps)
         simulation, coverage, mutants, power
         and both bench goals fail at TAPS = 4.
   D2    The plan ruled out 2:1 at 62% by          medium    The mixed arrangement is the first outline      run 028, trial A
         putting all eight banks in one row;                 trial, with pin access and the grid's via
         six standing banks, two turned banks                stack onto turned macros shown at global and
         and four turned line macros fit a                   detailed route; the standing 1.6:1 outline is
         305 x 152 um core at 1.98:1.                        the fallback.
   D3    With two rows of standing banks in a      medium    Every bank channel opens toward the             run 028, trials B and C (global
         170 um core each bank channel is shut               interpolator; should a trial overflow there,    route overflow and table read
         by the core edges and the next bank,                slot select and a register move into each       slack)
         so about 1,190 read and write wires                 channel (36 bits a bank, one cycle), an RTL
         must cross the east banks on M6.                    change for both blocks.
   D4    The sign-off command holds synthesized    low       None: the limit is the planned ceiling, and a   bench runs (TAPS register read)
         cells to 1.5 times the 56,000 ceiling,              build at the wrong TAPS fails the TAPS read of
         which a TAPS = 10 netlist (49,890)                  every TAPS = 4 case (D1).
         would pass.
   D5    No access point on any pin of a turned    high      The mixed arrangement is left, and every        run 028, trials A and A' (pin
         macro: 860 pins in trial A. Moving the              outline near 2:1 with it, since each needs      access), trial B (routed with 0
         turned macros onto the routing tracks               turned line macros: a core under 166.6 um       violations); the 2:1 aspect is a
         leaves 860; the pins lie under the                  cannot hold them upright. The standing          listed miss
         macro's own M4 obstruction, reachable               arrangement is used, at 1.59:1.
         only along M4 from the west edge.
   D6    Six cells between the clock port and      high      The chain is cut to the delay that the leads    run 028, trial J: setup at the
         the register tree share nothing with                need at FF and no more, the taps aim at the     gates' enables and the macros'
         the macros' branch, so paths into the               same targets as in dmap, and the plan states    inputs, macro leads at FF and SS
         macros' inputs and their gates'                     that these paths pay the chain.
         enables lose the whole added lead:
         with trial A's taps and repair,
         -135.6 ps at bank 2's gate enable and
         -104.9 ps at the detail macro's
         address.
   D7    With a 100 ps lead at FF the read data    medium    The lead at FF is held near the 60 to 80 ps     run 028, trial J; figures marked
         hold of the macros' outputs rests on                that the input hold needs, and the plan marks   as estimates
         the typical-only SRAM view (218 ps at               the read hold as an estimate on the typical
         every corner): a real FF access under               view.
         150 ps would fail.
   D8    The plan expects 2.1 to 2.4% of the 3%    medium    The integration notes give the derivative's     sign-off IR figure of the release
         static drop, leaving the chip's grid                share, measured at sign-off.                    run
         0.6 to 0.9%, and does not say so.
   D9    The chain moves the block's clock         low       The integration notes give the Liberty view's   hand-off views of the release run
         latency and clock-to-output (about 464              latency and clock-to-output.
         ps at SS in trial A's emulation).
   D10   Settings carried over from dmap do        low       None for the radius; the plan says that the     run 028 record
         nothing here: the tap radius (450 um)               scan enable tree meets no delay cell in the
         spans the die, and the scan enable tree             derivative's flow, so tracing through them is
         is built before any hold repair, so                 a guard.
         tracing delay cells finds none.
   ====  ========================================  ========  ==============================================  =================================
