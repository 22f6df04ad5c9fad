Gyeongsan-DMAP channel specification
=====================================

The ``dmap`` block turns one UHD HDR wide-gamut video stream into its HD SDR
simulcast. It maps the gamut through a 17x17x17 table with trilinear
interpolation, decimates 2:1 in both directions with programmable filters,
converts to BT.709 Y'CbCr 4:2:2, adds back cored, edge-adaptive luma detail
and sends 10-bit samples on a 20-bit AXI4-Stream output. The chip holds four
of these channels, one per UHD input. Each is a flat ASAP7 block closed at
1.35 GHz in the slow corner (SS, 0.63 V, 100 C) with 5% OCV.

This document is the specification. The ports, registers, error responses
and resets are given in the interface description (``doc/interface.rst``),
and the reference model in ``model/`` computes exactly what is written here.

Data flow
---------

Video enters at one 4:4:4 pixel per cycle of ``clk`` while a line is being
sent, and the datapath is a fixed pipeline that advances on the input valid.
Every stage has its own valid bit, and the valid pipeline is never gated, so
it alone decides the cycle in which each HD pixel leaves. One HD pixel leaves
for every four input pixels.

.. table:: Units, west to east

   =====================  ================  ===============================================  ===================  ============
   unit                   module            function                                         macros               cycles (plan)
   =====================  ================  ===============================================  ===================  ============
   ingress                ``dmap_ingress``  input register, framer, checks, edge and flush   \                    2
                                            slots
   gamut mapper           ``dmap_gamut``    bank addresses, table read, corner swaps,        8 x 256x128          12
                                            trilinear interpolation
   horizontal decimator   ``dmap_hdec``     2:1 polyphase FIR, 2 x TAPS taps                 \                    7
   vertical decimator     ``dmap_vdec``     2:1 FIR, TAPS taps over TAPS-1 stored lines      TAPS-1 x 2048x39     9
   matrix                 ``dmap_matrix``   R'G'B' to Y'CbCr, 4:2:2 chroma filter            \                    5
   detail recovery        ``dmap_detail``   3x3 luma window, edge-adaptive gain, coring      1 x 2048x39          8
   egress                 ``dmap_egress``   10-bit rounding, packing, output register        \                    2
   registers              ``dmap_apb``,     APB3 slave in ``pclk``, crossing, register file  \                    \
                          ``dmap_regs``     and table port in ``clk``
   =====================  ================  ===============================================  ===================  ============

TAPS is a parameter of ``dmap`` (4 to 10, even), set once from the first
synthesis and never overridden at the top. The first synthesis gave 42,258
cells at TAPS = 8 and 49,890 at TAPS = 10, so TAPS = 10, the setting nearest
the planned 84,000 cells, is the design's. It gives a 20-tap horizontal and a
10-tap vertical filter, and 8 + 9 + 1 = 18 macros. The macros are
``fakeram_256x128`` for the table banks and ``fakeram7_2048x39`` for the line
stores. Each sits behind a wrapper (``dmap_table_ram``, ``dmap_line_ram``),
as do the clock gates (``dmap_clock_gate``) and synchronizers
(``dmap_sync``, ``dmap_reset_sync``).

Slots
~~~~~

The ingress turns the input into a stream of *slots*, one per cycle at most.
A line of width W becomes W pixel slots followed by E = TAPS + 4 edge slots.
Pixel slot n carries input pixel n. Edge slots carry copies of pixel W-1 and
exist only so that the horizontal filter and the later look-ahead stages can
finish the line. The ingress sends the edge slots on the cycles right after
the line's last pixel slot. This is why the input must leave at least 32 idle
cycles after each TLAST.

After the last row of a frame the ingress also sends *flush lines*, of W + E
slots each, that carry no table read and no data. They push the last rows
through the vertical filter and detail recovery (see `Frames, rows and
flush`_).

Each slot, and later each HD column, carries a tag with its position:

.. table:: Slot and column tag

   ========  ==========================================================================
   bit       meaning
   ========  ==========================================================================
   sof       first slot of a frame (row 0, slot 0); after the vertical decimator, HD
             column 0 of HD line 0
   sol       first slot or HD column of a line
   last      last real pixel of the line (slot W-1, HD column W/2-1)
   pad       an edge slot, or an HD column at W/2 or beyond
   flush     the slot belongs to a flush line; after the vertical decimator, the
             column belongs to the pad line (HD line Yh, see below)
   ========  ==========================================================================

Arithmetic
----------

Components are unsigned integers. An input component is 12 bits (0 to 4095)
in narrow-range coding. From the horizontal decimator on, components are 13
bits with one fraction bit, so that a 13-bit value v stands for the 12-bit
code v/2. ``>>`` is an arithmetic shift (floor), ``clip(v, lo, hi)`` limits
v to the range, and every sum rounds half up by adding half an LSB before the
shift. Coefficients are 12-bit two's complement with 11 fraction bits, so
2048 stands for 1.0 and the range is -1.0 to +0.99951.

Gamut mapper
~~~~~~~~~~~~

Each input component c splits into a grid index ``i = c >> 8`` (0 to 15) and
a fraction ``f = c & 255``. The table holds entries T(r, g, b) for r, g, b
from 0 to 16, each an (R', G', B') triplet of 12-bit codes. Grid point 16
stands for code 4096.

Interpolation runs along b, then g, then r, each lerp rounding to 12 bits
and each level taking three pipeline cycles (swap and difference, product,
add)::

    lerp(a, b, f) = a + (((b - a) * f + 128) >> 8)

    Pb(dr, dg) = lerp(T(ir+dr, ig+dg, ib), T(ir+dr, ig+dg, ib+1), fb)
    Pg(dr)     = lerp(Pb(dr, 0), Pb(dr, 1), fg)
    out        = lerp(Pg(0), Pg(1), fr)

for each of the three output components. The result always lies between its
two operands, so no clip is needed. A grid-aligned input (all fractions 0)
returns the table entry exactly.

Table banks
~~~~~~~~~~~

Entry (r, g, b) lives in bank (r & 1, g & 1, b & 1) at bank coordinates
``jr = r >> 1``, ``jg = g >> 1``, ``jb = b >> 1`` (0 to 8). The bank word
address is ``jr * 27 + jg * 3 + jb / 3`` (at most 242) and ``jb % 3``
selects the 36-bit slot: slot s holds bits ``36s+35 : 36s`` of the 128-bit
word, packed as R' in [35:24], B' in [23:12] and G' in [11:0] like the input
port. Bits 127 to 108 are written as 0. The last entry, (16, 16, 16), is in
bank 0 at word 242, slot 2.

The eight corners of a cell fall in eight different banks, so all eight are
read in one cycle. With base index bits ``r0 = ir & 1``, ``g0``, ``b0``,
bank (pr, pg, pb) holds corner (dr, dg, db) = (pr ^ r0, pg ^ g0, pb ^ b0).
The permutation is therefore one 2:1 swap per axis, placed ahead of the lerp
along that axis. The read cycle holds the macro access (218 ps in the
macro's slow Liberty), the wire from the bank and the 3:1 slot select, and
ends in a register.

Software writes and reads the table through the register file only while the
channel is idle (interface description, Table access). A table write is a
read-modify-write of one bank word. Flush slots do not read the table, and the
banks' chip enables are driven only on real accesses.

Horizontal decimator
~~~~~~~~~~~~~~~~~~~~

For HD column x of a line of width W, with input components p (12 bits) and
coefficients h[0] to h[2T-1] (T = TAPS)::

    y[x] = clip((sum over k of h[k] * p[clamp(2x + k - T + 1, 0, W-1)] + 512) >> 10, 0, 8191)

The filter is centred between input pixels 2x and 2x+1. Pixels left of the
line repeat pixel 0 (the filter's delay line is filled with pixel 0 when slot
0 enters), and pixels right of it come from the edge slots. Column x is
computed once slot 2x + T has entered. The slots up to W + E - 1 give HD
columns 0 to W/2 + 1. Columns W/2 and W/2 + 1 are pad columns, which carry
no output but let the later stages finish the line.

The filter is polyphase: the even taps are summed when slot 2x + T - 1 has
entered and the odd taps when slot 2x + T has entered, so T multipliers per
component serve both phases. The oldest of the 2T window positions is never a
tap, so the delay line holds 2T - 1 pixels.

Vertical decimator
~~~~~~~~~~~~~~~~~~

The vertical decimator counts rows from the sof and sol tags. It stores every
real row (rows 0 to R-1 of a frame with R rows) in TAPS-1 line macros, row q
in macro ``q mod (TAPS-1)`` at address x, for columns x below W/2 only. A
word holds R' [38:26], B' [25:13] and G' [12:0]. Flush rows are never stored.

Row r is an output row when ``r >= T/2`` and ``r - T/2`` is even. It gives HD
line ``y = (r - T/2) / 2``::

    z[x] = clip((sum over k of v[k] * q[clamp(2y + k - T/2 + 1, 0, R-1)][x] + 1024) >> 11, 0, 8191)

with coefficients v[0] to v[T-1], centred between rows 2y and 2y+1. Rows
above the frame repeat row 0 and rows below it repeat row R-1. Both are
chosen by tap multiplexers from the stored rows and the current row, since a
row that was never received is never stored. With the current row r, the
stored rows are r-1 down to r-T+1, which is every row that a tap can need.

The frame has ``Yh = ceil(R/2)`` HD lines. HD line Yh, which comes from the
output row after the last real line's, is the *pad line*: it carries the flush
tag and lets detail recovery finish line Yh-1.

Each line macro gets one read slot and one write slot per HD column, since a
column arrives at most every second cycle. All TAPS-1 macros are read on
output rows only, and one macro is written on each real row.

Matrix
~~~~~~

R', G', B' are 13-bit values (narrow range: black 512, white 7520). The
conversion uses BT.709 weights, scaled for narrow-range chroma by 224/219,
with 14 fraction bits::

    Y'  = (  3483 R' + 11718 G' + 1183 B' + 8192) >> 14
    Cb  = ((-1920 R' -  6459 G' + 8379 B' + 8192) >> 14) + 4096
    Cr  = (( 8379 R' -  7611 G' -  768 B' + 8192) >> 14) + 4096

Y' needs no clip. Cb and Cr are clipped to 0 to 8191. The 4:2:2 filter works
at even HD columns x on both chroma components::

    C'(x) = (C[clamp(x-1)] + 2 C[x] + C[x+1] + 2) >> 2

where clamp keeps the column at 0 or more (x + 1 never passes W/2 - 1, since
W/2 is even). The chroma sample of column x is Cb'(x) for even x and
Cr'(x-1) for odd x, so Cb comes first in each line. Column x leaves the
matrix once column x + 1 has arrived.

Detail recovery
~~~~~~~~~~~~~~~

Detail recovery works on luma only. Its line macro holds, at address x, the
luma of the previous two HD lines and the chroma sample of the later one:
Y'(y-1) in [38:26], Y'(y) in [25:13] and C(y) in [12:0]. When HD line y+1
arrives, column x reads the word, and writes back Y'(y), Y'(y+1) and
C(y+1) in the next slot. Only columns below W/2 are read or written. HD line 0
reads nothing and writes Y'(0), Y'(0), C(0), which gives the top clamp. The
pad line reads but writes nothing, since the next frame starts with line 0.

For output pixel (x, y), with the window L[j][i] = Y'[clamp(y+j)][clamp(x+i)]
for j, i in -1, 0, 1, rows clamped to 0 to Yh-1 and columns to 0 to W/2-1::

    hp   = 8 L[0][0] - (sum of the eight neighbours)
    d    = (hp + 4) >> 3
    c    = d - CORE if d > CORE, d + CORE if d < -CORE, else 0
    e    = |L[0][1] - L[0][-1]| + |L[1][0] - L[-1][0]|
    g    = GAIN_EDGE if e >= EDGE_THR, else GAIN_FLAT
    Y'o  = clip(L[0][0] + ((g * c + 32) >> 6), 0, 8191)

GAIN_FLAT and GAIN_EDGE are unsigned 8-bit gains with 6 fraction bits (64
stands for 1.0), CORE is an unsigned 8-bit threshold and EDGE_THR an unsigned
14-bit threshold, all from the register file. The chroma sample passes
unchanged. Line y leaves while line y+1 is processed, and column x once column
x+1 has arrived, so line 0 produces no output and the pad line produces line
Yh-1.

Egress
~~~~~~

The 13-bit values become 10-bit narrow-range codes::

    Y10 = clip((Y'o + 4) >> 3, 4, 1019)
    C10 = clip((C   + 4) >> 3, 4, 1019)

``m_axis_tdata`` carries Y10 in [9:0] and C10 in [19:10]. TUSER marks HD
pixel (0, 0) of a frame and TLAST HD column W/2-1 of each line. The output
register sends one HD pixel every second cycle while a line is output.

Frames, rows and flush
----------------------

The ingress frames the input. A frame opens on a pixel with TUSER while no
frame is open, no flush is running and CTRL.RUN is 1. Its WIDTH and HEIGHT
are latched then. A line starts with the first pixel after a TLAST (or the
frame's first pixel), and it ends at its TLAST or after W pixels, whichever
comes first. The frame's rows are counted as they complete. It closes when
HEIGHT rows have been received, that is, in the cycle in which row HEIGHT-1
ends at the input (its TLAST or pixel W-1), before the fill and edge slots of
that row. It closes earlier on a timeout or an early start of frame, both
described under `Errors`_. The rows received when it closes,
R, are HEIGHT in normal operation.

Line period
~~~~~~~~~~~

The line period LP is the number of cycles between the first pixels of two
successive lines. It is preset to 65,535 when a frame opens and measured
again at the start of every later line of the frame, saturating at 65,535.
The flush period is ``FP = max(LP, W + 32)``.

Flush
~~~~~

Once a frame closes, the ingress sends flush lines until HD line Yh (the pad
line) has left the vertical decimator, that is rows R to ``T/2 + 2 Yh``:
T/2 + 1 flush lines when R is even, T/2 + 2 when R is odd. The first flush
line starts at the latest of three cycles: FP cycles after the first slot of
the last row, the cycle after that row's last edge slot, and the cycle after
the event that closed the frame (the end of row HEIGHT-1 at the input, the
early start of frame, or the timeout). Each further flush line starts FP cycles
after the one before. FP is the value when the frame closes. Flush slots carry
their position like real ones (sol on slot 0, last on slot W-1, pad on the
edge slots) and the flush tag on every slot, but never sof, and their pixel is
a don't-care. In normal video LP is at least W + 32, so FP = LP, and a
frame's flush produces its last HD lines at the same instants as real rows at
the measured period would have. The input must therefore leave (T/2 + 3) LP
cycles without TVALID from a frame's last TLAST to the next start of frame.

Latency
~~~~~~~

HD pixel (x, y) leaves a fixed time after input pixel (2x, 2y). It is
computed while input row 2y + T/2 + 2 is processed, at the moment the slot of
column x + 2 of that row, slot 2x + T + 4, has passed the pipeline. With a
constant line period LP and gap-free lines the latency is::

    latency = (T/2 + 2) LP + (T + 4) + P

where P is the total pipeline depth of the units, the same for every pixel.
The specification's bound is T/2 + 2 input lines plus 64 cycles, so P may be
at most 60 - T cycles (52 at TAPS = 8). The plan gives 45. Clock gating and
the load (120p, 60p, or stopped between frames) never change the instant a
pixel leaves. A gap inside a line is an input error, and that line's latency
is not guaranteed.

Run and stop
~~~~~~~~~~~~

CTRL.RUN = 1 starts the channel at the next start of frame. Clearing it lets
an open frame finish, flush included, and then stops the channel. A frame
whose input stops also ends after two line periods without a pixel (the
timeout below), so STATUS.IDLE rises within a bounded time even when the
source has died. STATUS.IDLE is 1 exactly when RUN is 0, no frame is open, no
flush, fill or edge run is going, and 128 cycles have passed since the last
slot, which covers the drain of the pipeline. It is 0 from the cycle after the
one in which RUN is written to 1, before that APB access completes.

Errors
~~~~~~

The ingress detects the errors below. Each sets a sticky bit in STATUS, and
the outcome is fixed, so that the reference model gives the same output.

.. table:: Input errors

   ==================  ====================================  ==========================================================
   bit                 condition                             outcome
   ==================  ====================================  ==========================================================
   SHORT_LINE          TLAST before W pixels                 the rest of the line is filled with copies of its last
                                                             pixel, sent on the following cycles, then its edge slots
   LONG_LINE           pixel W-1 of a line without TLAST     the line ends there (edge slots follow at once); pixels up
                                                             to and including the TLAST are dropped
   GAP                 no pixel on a cycle inside a line     none; the line is processed correctly, only its latency
                                                             moves
   SHORT_HBLANK        a new line starts while the ingress   the pixel is dropped, and so is every further pixel until
                       still sends fill or edge slots        the ingress is free again; the line is then short
   EARLY_SOF           TUSER while a frame is open           the partial line, if any, is completed by fill; the frame
                                                             closes with the rows received and is flushed; the new
                                                             frame is skipped, every pixel dropped until a TUSER that
                                                             finds the channel free
   TIMEOUT             2 LP cycles with no pixel while a     as EARLY_SOF for the old frame; there is no new one
                       frame is open
   SHORT_VBLANK        TUSER while a flush is running        the new frame is skipped as above
   NO_SOF              a line starts with RUN = 1, no frame  its pixels are dropped
                       open, and a frame has already run
                       since RUN was set
   ==================  ====================================  ==========================================================

Fill slots (SHORT_LINE, and a partial line closed by EARLY_SOF or TIMEOUT)
carry copies of the last pixel accepted. Pixels that arrive while the channel
is stopped, or before the first start of frame after RUN was set, are dropped
without an error.

The cycle-level rules behind the table are these. A line starts with the first
pixel after a TLAST, after a timeout, or after reset. A TUSER pixel that opens
a frame is row 0, pixel 0, even in the middle of an input line. A pixel is
taken as the next slot unless its slot cycle already carries a fill or edge
slot, in which case it is dropped (SHORT_HBLANK, raised once for the line); the
first pixel that finds a free cycle becomes slot 0, and a line that loses all
its pixels is no row at all. A missing TLAST is a LONG_LINE, and the next line
is then dropped up to and including its TLAST; a TUSER in that line that finds
the channel free still opens a frame. GAP is raised on every empty
cycle from the line's first pixel to its TLAST or pixel W-1, but not while a
long line's tail is dropped. The timeout count restarts at every TVALID, even
for a dropped pixel, and fires at the 2 LP-th empty cycle in a row. The fill
of a cut row starts on the cycle after the event that cut it, and a row with
at least one accepted pixel counts in R. LP is measured at every line start of
an open frame, a SHORT_HBLANK line's included, but not at an early TUSER
pixel. A TUSER while a frame is open raises only EARLY_SOF, and a TUSER during
a flush only SHORT_VBLANK, whatever RUN is; both drop the pixel. NO_SOF is
raised at every later line start of a skipped frame and after a timeout, since
those lines start with RUN = 1 and no frame open. Once a frame has closed, the
fill and edge slots of its last row belong to no open frame: no timeout fires,
a TUSER raises SHORT_VBLANK, and a line start raises NO_SOF (with RUN = 1), not
SHORT_HBLANK. The flag "a frame has opened" is cleared when RUN goes from 0 to
1.

Output checksum
---------------

``dmap_checksum`` computes OUT_CHECKSUM and OUT_FRAMES (see the interface
description, Output checksum) beside the egress. Release 1.1 added it as an
ECO on release 1.0's layout, and from release 1.2 on it is part of the RTL.
It observes the egress and two events of the ingress and drives nothing but
the register file, so the output's timing and latency are those of release
1.0.

The unit follows the output. A transfer with TUSER starts a frame: the CRC
restarts from 0xFFFFFFFF with that word and the line count from 0. Every
further transfer updates the CRC by its 20 bits in one cycle, and every
transfer with TLAST ends a line. When the line that ends is line HEIGHT/2 - 1,
the frame has all its output lines, and the unit stores the inverted CRC,
including that last word, in OUT_CHECKSUM and adds one to OUT_FRAMES, unless
the frame was cut. HEIGHT is the register's value, which cannot change while
a frame is in flight, because configuration writes are refused until the
flush has drained.

The line count alone cannot tell a cut frame: a frame whose source is lost
in one of its last two rows still sends HEIGHT/2 lines, the last completed by
replication. So the unit also takes the ingress's opening of a frame (its
first slot, with sof) and its early close (the TIMEOUT or EARLY_SOF pulse),
and keeps one cut flag for the frame open at the ingress and one for the
frame before it. Both events leave the ingress from registers of the same
stage, so they reach the unit in the order in which the framer saw them. An
opening and a cut in the same cycle cannot belong to one frame, since a
frame is cut only after it has opened, so the cut belongs to the frame that
opens: the open frame's flag moves to the previous one and the new flag is
set. The next frame can open at the ingress before the last
lines of the previous one have left, because only the flush must end first,
so the unit counts frame openings at the ingress and frame starts at the
output, each as a parity bit. When the two are equal the frame that ends at
the output is the one open at the ingress, and otherwise the one before it.
A frame closes and flushes over at least TAPS/2 + 1 flush lines before the
one after it can open, so the output is never two frames behind.

A core reset empties the pipeline and returns the unit to its reset state,
so the frame in flight is lost and counts as cut. The unit's registers
sit behind clock gates whose enables include the synchronized reset, with
``scan_en`` as their test enable, and they are ordinary scan flops of the
chains.

Input and pipeline
~~~~~~~~~~~~~~~~~~

In release 1.1 the unit read the output register itself, so every output
register also drove a wire and a buffer into the unit, and the ports left
about 13 ps later at SS. From release 1.2 on the unit reads the egress's
rounding stage, whose registers are what the output register loads, and
keeps its own copy of the output register: the valid, TUSER and TLAST bits
load and reset exactly as the port's do, so in every cycle the copy holds
what the port shows. The output register drives the ports alone, as in
release 1.0.

The copy does not hold the 20-bit word itself. The CRC over one word is
linear in the CRC and the word, so the next CRC is A c xor B d, where c is
the CRC, d the word, and A and B are fixed 32 x 32 and 32 x 20 matrices over
GF(2) (20 steps of the reflected shift). The word's part B d is computed
from the rounding stage and stored in 32 flops in place of the word. The
CRC register then needs one parity tree of at most 12 of its own bits per
bit (the heaviest row of A) and one more XOR with the stored part. A frame's
first word restarts from the seed, which enters as the constant A
0xFFFFFFFF = 0x0BE26ED0 through a 2:1 select after the tree, so the seed
does not lengthen the loop. Release 1.1's update, a 20-step loop from a
selected seed, was its worst path at SS (22.9 ps of slack, run 016).

.. table:: Checksum pipeline

   =====  ================================================  ================================================
   cycle  registers                                         loaded
   =====  ================================================  ================================================
   0      egress rounding stage (codes, valid, sof, last)   from detail recovery
   1      output register (ports) and the unit's copy       valid bits in every cycle; TUSER, TLAST and the
                                                            word (port) or its part B d (copy) when the
                                                            rounding stage's valid is 1; valid, TUSER and
                                                            TLAST reset
   2      CRC, line count, output parity                    from the copy, when its valid is 1
   2      OUT_CHECKSUM and OUT_FRAMES                       at a complete frame's last TLAST: the CRC's
                                                            next value inverted, and the count plus one
   =====  ================================================  ================================================

Both registers therefore change in the first ``clk`` cycle after the one in
which the frame's last pixel is on the output, as in release 1.1.

The ingress events take their own path. They leave registers of the
ingress's slot stage and cross the die in one cycle, and the opening parity
and the two cut flags load from them in whatever cycle they arrive, behind a
gate enabled by an event or the reset, whatever the output is doing. A
timeout in one of a frame's last two rows often arrives while the output is
idle, and must still mark the frame as cut.

Synthesis keeps every register of the RTL as its own flop, so the copy is
never merged into the output register, and the floorplan check holds each
``m_axis_*`` output register to driving its port alone.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is taken into each domain that uses it through a plain two-flop synchronizer,
so both edges are synchronous, and control registers reset synchronously on
its output. Datapath registers carry no reset. Every register that resets is
either ungated or behind a clock gate whose enable includes the synchronized
reset, because a synchronous reset needs a clock edge. Both clocks run during
any reset. The interface description gives the minimum lengths and what each
reset does at the ports.

Clocking
--------

.. table:: Clocks

   =========  ========  ====================  ===========
   clock      port      func                  shift
   =========  ========  ====================  ===========
   ``clk``    ``clk``   0.740 ns              10 ns
   ``pclk``   ``pclk``  10 ns, asynchronous   10 ns
   =========  ========  ====================  ===========

Uncertainty is 22 ps for setup and 8 ps for hold in every mode. The only
crossings are the APB request and response, a four-phase handshake with held
data and two-flop synchronizers, and the two resets. The crossings are bounded
by ``set_max_delay -ignore_clock_latency``. In shift mode both clocks come from
the tester at 100 MHz and ``scan_en`` is 1.

Clock gating
~~~~~~~~~~~~

Each stage's registers sit behind a ``dmap_clock_gate`` enabled by that
stage's valid, so the multiplier operands hold while their stage is idle.
Configuration registers are gated by their write strobes. The enables reach
every stage at full rate, so each stage gets its own copy of the valid
register, placed with the gates it drives. At least 95% of flops must sit
behind gates.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro's Liberty view charges its clock pin 1.345 pJ on every edge,
whatever its chip enable is, so a macro on a free-running clock draws
3.63 mW at 1.35 GHz even when it is never accessed. Every macro therefore
has a clock gate of its own inside its wrapper (``dmap_table_ram``,
``dmap_line_ram``). The gate is enabled by the macro's chip enable, so the
macro is clocked in exactly the cycles that access it, and the chip enable
still reaches the macro's ``ce_in`` pin as before.

.. table:: Macro clock gate enables

   ================  ==========================================  ====================================
   macros            gate enable                                 accesses
   ================  ==========================================  ====================================
   table banks       ``chip_enable`` register of the gamut       every video slot that is not a flush
                     mapper, one bit a bank                      slot (all eight banks); one bank for
                                                                 a table read; one bank twice for a
                                                                 table write (read, then write)
   vertical line     ``chip_enable`` register of the vertical    on output rows every macro at each
   stores            decimator, one bit a macro                  column (read); on every real row the
                                                                 ring's macro one cycle later (write)
   detail store      ``store_read | store_write``, one gate      each column of HD lines 1 to Yh-1:
                     level from the detail unit's valid, tag     a read, and a write in the next
                     and entry registers                         cycle; line 0 writes only, the pad
                                                                 line reads only
   ================  ==========================================  ====================================

The power runs send frames of 3840 x 16 pixels, and each window runs from
input row TAPS/2 + 2 to the end of the last row. In the middle of a tall
frame at 120p (5,000 cycles a line) the banks would be read in 3,840 of
5,000 cycles (0.768 of the cycles), each vertical line store at 1,920
columns of each output row and, one macro of nine in turn, at 1,920 columns
of every row (1,920 + 2 x 1,920 / 9 = 2,347 accesses in 10,000 cycles,
0.235), and the detail store at each column of an output row twice
(0.384). The windows of the 16-row frames hold fewer accesses, since they
end in the frame's last rows. Their access rates, read from the chip
enables in the simulation of release 1.2's layout (the same bench and
windows), are the ones the plan uses:

.. table:: Access rates in the power windows (release 1.2's simulation)

   ========  ===========  =====================  ============
   window    table banks  vertical line stores   detail store
   ========  ===========  =====================  ============
   idle      0            0                      0
   60p       0.343        0.104                  0.171
   120p      0.686        0.209                  0.342
   ========  ===========  =====================  ============

Table writes and reads over APB happen only while the channel is idle, and
each opens only the bank that holds the entry: one cycle for a read, two for
a write, since a write is a read-modify-write of the bank word.

A core reset alone sets every chip enable register to 0 once the reset has
crossed its synchronizer, and the detail store's two enable terms are each
qualified by a valid bit that resets, so the macros get no clock edge while
``rst_n`` is low. An access already issued in the two or three cycles before that
finishes, as before, and the table keeps its contents. An APB reset alone
does not touch the ``clk`` domain's registers. A table access already
issued in ``clk`` finishes whole, and video accesses go on.

The gates' test enable is tied low, since the macros hold no scan flops. In
shift the chip enable registers, which are scan flops, carry the shifted
data, so each wrapper holds its macro's chip enable and its gate's enable
low while ``scan_en`` is high. Release 1.3 had no such hold, and its macros
were clocked, read and written at random in shift (232 to 776 clock edges
each in 1,497 cycles of the scan shift simulation).

.. table:: What the macros do in each mode

   ========  ========  ==========================================================
   mode      scan_en   macros
   ========  ========  ==========================================================
   function  0         clocked and enabled in exactly the cycles that access them
   shift     1         no clock edge, chip enable low: no access
   capture   0         clocked and enabled where their chip enable is 1 (a scan
                       flop for the banks and line stores, the read and write
                       terms for the detail store), so they make random reads and
                       writes
   ========  ========  ==========================================================

After a scan test every register holds shifted data, RUN and the APB
handshake included, so both resets are applied at their minimum lengths
with both clocks running, and the table is loaded again, because capture
cycles write it. The project's scan shift simulation counts each macro's clock
edges and enabled cycles in shift and requires none.

A gated macro sees no edge in a cycle without access, so it keeps its last
read word instead of the unknown word that its simulation model gave after
an edge without chip enable. The models keep the property checked: each
makes its read data unknown after a write, after an edge without chip
enable, and one clock period after its last edge, which is exactly what a
gated macro sees in a cycle without access. The model learns the period from
its closest pair of edges, and the word goes unknown just after the
registers have sampled it at the next edge of the free-running clock. Every
consumer takes its read data in the cycle after the read, so the four-state
runs, the sign-off bench and the netlist simulations still catch logic that
uses read data from a later cycle. This is stricter than the model of
release 1.2, which returned a word after a write. A copy of the RTL whose
vertical decimator takes most of the second half of its taps from the
macros one cycle after the read passes the bench without the check and
fails it with it, at its first transfer, because the bench compares every
output bit in four states.

The macros keep their lead, measured at their own clock pins: at least 60
ps ahead of the registers around them at FF and about 130 ps at SS (59.9
to 75.5 ps and 128.7 to 160.2 ps in release 1.4, run 023). Up to release
1.5 each gate stood beside its macro, fed by a tap buffer up to 160 um away,
so the tap buffer and its wire switched in every cycle whether the macro was
accessed or not. From release 1.6 the gate stands where the tap buffer was,
and the tap buffer follows it: tree, gate, tap buffer, wire, a small pin
buffer beside the macro, macro clock pin. While a macro idles, its gate now
stops the tap buffer, the wire and the pin buffer as well as the macro. The
pin buffer (``BUFx4``) keeps the 25 fF clock pin off the far end of the
wire: driven through 160 um of wire (2.45 kOhm at 15.3 ohm/um), the pin
would add about 40 ps and take an edge of about 200 ps, over the 60 ps
that sign-off allows at a clock pin. The gate keeps its size (``ICGx5``)
and still starts beside its macro at placement, so that the floorplan check
finds each macro's own gate there. The tree stage then moves it up the
branch.

The enable is launched by the chip enable registers on the late clock and
reaches a gate that is clocked early, so setup loses the lead, the tap
buffer, the wire and the pin buffer (about 740 - 22 - 220 ps, less OCV,
remain for clock to output, wire and the gate's setup), and hold gains
them. The enable now runs up to 160 um to the gate, about 30 ps at SS with
one buffer, and the gate's clock comes about 50 ps earlier than beside the
macro. In the first layout of release 1.6 (run 026, trial f0) the enables
met setup by 139 to 306 ps with the gates beside their macros, so the move
leaves at least about 50 ps, which the trial that judges the change must
show. The table read cycle starts at the macro's clock, so it
keeps its margin (planned at about 400 ps for 218 ps of macro access, wire
and the 3:1 select in 740 ps; 223.2 ps in the flow's reading of release
1.4, see Timing). Hold at the macros' inputs is unchanged, as long as the
lead at FF is. The flow's tree report gives each macro pin's lead at SS and
FF, and ``make clock-tree`` gives it on the routed layout with its own
extraction.

Floorplan
---------

Data flows west to east, and the floorplan follows it in bands. The west
edge holds the video input pins and the ingress. The eight table banks stand
in four facing pairs, two pairs north and two south of a central channel
that holds the interpolator. The horizontal decimator fills the middle band.
The ten line stores stand north to south in five facing pairs, the detail
macro easternmost, with the filter logic in the channels between facing
pins. The east edge holds the matrix, detail recovery, the egress and the
video output pins. APB and scan pins are on the north edge, and ``clk`` and
``rst_n`` enter at the middle of the south edge. Macros block M1 to M4, so
signals cross them on M5 to M7.

Pins, macros and the power grid are frozen as release 1.0 placed them. The
core is the frozen 412.56 x 205.20 um, so utilization at the floorplan
follows the cells: 62.0% in release 1.0 (7,390 um2 of cells), 62.1% in
release 1.2 (7,486 um2), 0.1 points more for the checksum unit, 62.0% in
release 1.3 (7,410 um2) and 62.0% in release 1.4 (7,416 um2, before the
spares, which add 175 um2).

The egress and the checksum unit are placed by two regions in the channel of
the easternmost line store pair, west of the detail macro, where detail
recovery hands over its pixels. The egress's region is centred north to
south on the output pins, so that the output registers sit beside them, and
the checksum's region lies just north of it, beside the rounding stage that
it reads. The floorplan script finds the channel, the pins and each unit's
cells by query: the cells that keep the unit's name (registers and clock
gates) and the logic that feeds only them. Each region is sized for its unit
at half its area. The placer keeps every other cell out of a region, which
would shut the unit off from clock and repair buffers, so the regions guide
global placement only and are lifted before repair and the clock tree. Port
buffers are held at the core's edge beside their pins while the cells are
spread. The unit's two ingress events come from registers at the west edge
and cross the die in one cycle.

Each macro's clock gate is placed beside the macro's clock pin, just outside
its halo in the channel that the pin faces. The floorplan script finds the
gate by query as the driver of the macro's clock pin, and holds it there
while the cells are spread. The gate drives the macro's 25 fF pin alone, so
it is sized to ICGx5. The floorplan check holds every macro to a gate of its
own within 10 um of the pin.

Back-to-back macros stand on the 2.16 um macro grid, so between the halos
of two facing pairs 0.56 um (banks) or 1.27 um (line stores) of rows were
left, against the aim of no short rows there. Release 1.3 placed 660 cells
in them, far from any pin that they served. From release 1.4 the floorplan
removes those rows and their taps, and from release 1.7.1 also the short
rows in the halo bands above and below each pair. Those hold nothing but
their two end taps, and the grid would give them power straps 24 nm wide,
whose ends can stop flush with their vias to M6.

Spare cells
-----------

The release after 1.4 is planned as a metal-only ECO on 1.4's routed
database, in which only metal and vias change. A fix then needs cells that
are already placed, so release 1.4 puts clusters of spare cells over the
whole standard-cell area. The cluster holds what the fixes that such an ECO
most likely needs take: a control term inverted or gated, one more AND or
OR term in a register decode or a stage enable, a select, one or two state
bits, and a clock gate for a new register.

.. table:: Contents of a spare cluster

   ============  =====  ==============  ===============================================
   cell          count  master          serves
   ============  =====  ==============  ===============================================
   inverter      2      INVx2           inverting a term or a select
   NAND2         2      NAND2x2         an AND term, with an inverter
   NOR2          2      NOR2x2          an OR term, with an inverter
   AOI21         1      AOI21x1         an enable qualified by a condition
   OAI21         1      OAI21x1         the same, of the other polarity
   XOR2          1      XOR2x2          a compare or a conditional inversion
   select        1      AO22x2          a 2:1 select, with an inverter for the select
   flop          2      DFFHQNx1        one or two state bits, the design's own flop
   clock gate    1      ICGx2           a gated clock for a new register
   tie high      1      TIEHIx1         the cluster's inputs tied high
   tie low       1      TIELOx1         the cluster's inputs tied low
   ============  =====  ==============  ===============================================

The logic cells are x2 (AOI21 and OAI21 x1, their largest), so a spare
can drive a few tens of um of wire to the logic that it mends. Every spare
is LVT, the threshold of the block's flops and clock cells. SLVT stands at
33.9% of the 35% limit and gets no more cells, and a metal-only ECO cannot
change a cell's threshold later, so the spares take the faster of the two
that remain: a fix is most often on a path near the period.

Every input of a spare is tied through its own cluster's tie cells, so
that an ECO that takes a spare rewires only inside the cluster and to the
logic that it mends. The inputs of the NAND2, AOI21 and OAI21 cells are
tied high and all others low, which shares the cluster's 29 inputs between
the two tie cells. The flops' clocks and the clock gate's clock and enables
are tied low, so the spares see no clock edge and draw no clock power. They
are not on the tree: a branch for 160 spare flops and 80 gates would add
sinks that the tree builder balances and that switch in every cycle, for
cells that do nothing until an ECO takes them. An ECO that takes a flop
wires its clock to the nearest leaf net of its clock, or through the
cluster's clock gate, whose clock then goes to that leaf net. Every output
is left unconnected. No spare is a scan flop or in a chain.

The clusters stand on a checkerboard that spans the core from edge to
edge, with pitches of at most P in x and in y. Every point of the core then
lies within half the sum of the two pitches, Manhattan, of a grid point.
Every placeable site must lie within 30 um of a cluster's centre, and P = 25
um gives pitches of 24.27 and 22.80 um over the frozen core, a reach of 23.5
um from the grid alone, which leaves 6.5 um for the moves that keep a
cluster off taps, pins, the core's edge and the places of the macro gates.
A point that falls on a macro or its halo moves to the nearest room, and
sites beside the macros can then be out of reach. The flow finds the rows,
macros, halos and blockages by query, adds a cluster wherever a site is
still out of reach, and drops the clusters that the others cover between
them. Three rows of five, five and three cells with two empty sites between
cells make a cluster 3.7 x 0.81 um, and where only a narrow stretch has
room, the cluster stands as a column of one cell a row. Four clusters more
stand where a late fix is most likely: two in the table read channel
between the north and south banks, one under the APB pins for the register
file, and one beside the egress region.

On release 1.4's floorplan that gives 90 grid points, 1 cluster added for
reach and 15 dropped, and the 4 for likely fixes: 80 clusters of 15 cells,
1,200 cells and about 175 um2, about 2% of the placed cells and of their
area. The clusters are placed and fixed at the floorplan, before the cells
are spread, and every repair, resizing, buffering and fill step leaves them
alone. The spare report (``make spares``) holds the layout to all of this.

A spare's clock pin is tied, so it has no timing check, and the sign-off
command's check of unconstrained endpoints passes with the spares in place
(run 022). Once an ECO wires a clock to a spare flop, the flop is timed
like any other.

A spare costs time on the path that it joins. At SS a spare adds one gate
and up to two legs of 30 um of wire, which its own x2 drive and a driver
that a metal-only ECO cannot resize must carry. Release 1.5 measured it: the
select that joined the answer register's path added 44.1 ps at SS, where the
plan had estimated 40 to 50 ps. On a long wire a spare serves as a repeater,
and two inverters carried a signal 340 um in 146 ps (Frame-done event). That
suits the control terms and enables that late fixes most often touch, which
have hundreds of ps to spare. A fix on a path with less slack than that,
such as the horizontal decimator's multiplier stage with about 30 ps, needs
a spare beside its cells or a change of the base layers.

Frame-done event
----------------

Release 1.5 adds STATUS[16] FRAME_DONE (interface description, Registers):
a sticky bit that rises in the cycle in which OUT_CHECKSUM and OUT_FRAMES
load, is cleared by a write of 1, and is cleared by ``rst_n`` alone. From
release 1.6 the bit is part of the RTL: ``dmap_regs`` holds
``frame_done_q`` behind its own clock gate, whose test enable is
``scan_en`` like the register file's other gates, since the register is a
scan flop of the new layout. The rest of this section is release 1.5's
ECO, which rebuilds from commit 423cf46. That release is a metal-only ECO
on release 1.4's routed database. Every cell,
its place and threshold and the fill stay as they are, and the logic is
built from spare cells (Spare cells). The RTL change goes as a patch on a
copy of the locked sources: ``dmap_checksum`` exports its store pulse as
``out_update``, and ``dmap_regs`` holds ``frame_done_q`` behind its own clock
gate, set by ``out_update``, cleared by a write of STATUS with bit 16 set,
and read in bit 16 of STATUS.

Nets it reaches
~~~~~~~~~~~~~~~

The bit needs the checksum's store, the STATUS write and read decodes, bit
16 of the write data, the core reset after its synchronizer and the answer
register's bit 16, and each of them already exists as a net. We found them
by tracing the cones of the registers that use them in the routed netlist.
The ECO script finds them from named pins where it can and holds the others
to the driver found there, so that another database stops the script
instead of being wired wrongly. Equivalence with the patched RTL then
proves the whole function.

.. table:: Nets of release 1.4 that the ECO reads

   ============================  ======================  ============================================  ==============
   signal                        net                     found at                                      place (um)
   ============================  ======================  ============================================  ==============
   store terms (three)           ``_019283_``,           inputs A1 to A3 of the AO32 that drives ENA   374, 111
                                 ``_019285_``,           of ``u_checksum.u_result_gate``
                                 ``_019286_``
   STATUS write or core reset    ``_055838_``            the AO21 that feeds the eight error bits      137, 184
   inverted write data bit 16    ``_000660_``            QN of ``u_apb.command_data_q[16]``            103, 197
   read request                  ``_019187_``            the inverter that masks every answer bit      135, 188
   STATUS select                 ``net10182``            the inverter after the STATUS decode          149, 187
   core reset, and inverted      ``net7920``,            the nets of srst of each polarity nearest to  by query
                                 ``net5842``             the cluster, found by query among the
                                                         buffers after ``u_core_reset_clk``
   answer bit 16                 ``_045731_``            D of ``u_regs.resp_read_data_q[16]``          119, 194
   clock                         ``clknet_leaf_54_clk``  CLK of ``u_ingress.u_row_gate``               13.7 from the
                                                                                                       cluster
   ============================  ======================  ============================================  ==============

No net of the store alone exists. Synthesis merged it with the core reset
into the result gate's enable, an AO32 whose AND terms give the store. We
take the terms rather than the enable, because the core reset reaches that
enable 400 ps after the synchronizer's clock (its tree spans the block),
and after 340 um of wire the new gate's enable missed its setup by 11.5 ps
(run 024, trial e5).

Logic
~~~~~

Every spare input that the function needs leaves its tie net, and the rest
stay tied. Only the flop's output is the complement of the bit, since the
cluster's flop is the design's DFFHQN.

.. table:: Spare cells that release 1.5 takes

   ========================  =========  ============================================  ====================================
   spare                     master     inputs                                        output
   ========================  =========  ============================================  ====================================
   ``spare_c30_r09_nand_0``  NAND2x2    store terms 1 and 2                           their AND, inverted
   ``spare_c30_r09_inv_0``   INVx2      store term 3                                  its complement
   ``spare_c30_r09_nor_0``   NOR2x2     the two above                                 the store
   ``spare_c30_r09_inv_1``   INVx2      the store                                     its complement, 153 um west
   ``spare_c21_r13_inv_0``   INVx2      the inverted store                            the store, 186 um further west
   ``spare_c10_r16_nor_0``   NOR2x2     store, core reset                             neither, the gate stays shut
   ``spare_c10_r16_inv_0``   INVx2      STATUS write or core reset                    its complement
   ``spare_c10_r16_oai``     OAI21x1    A1: inverted STATUS write, A2: inverted       gate enable: store, core reset, or a
                                        write data, B: the NOR2 above                 write of 1 to bit 16
   ``spare_c10_r16_gate``    ICGx2      CLK: ``clknet_leaf_54_clk``, ENA: the enable  clock of the register
   ``spare_c10_r16_select``  AO22x2     A1: store, A2: inverted core reset, B1 and    next state: store and no reset
                                        B2 tied low
   ``spare_c10_r16_flop_0``  DFFHQNx1   D: next state                                 complement of FRAME_DONE
   ``spare_c08_r16_nand_0``  NAND2x2    read request, STATUS select                   inverted STATUS read
   ``spare_c08_r16_nor_0``   NOR2x2     inverted STATUS read, flop output             FRAME_DONE on a STATUS read
   ``spare_c08_r16_select``  AO22x2     A1: the read bit, B1: answer bit 16, A2 and   answer bit 16 with FRAME_DONE
                                        B2 tied high
   ========================  =========  ============================================  ====================================

When the gate is open the flop loads store and not reset, so a set wins
over a clear in the same cycle, the reset clears the bit, and a clear loads
a 0. The answer register's old input goes to the select of the cluster west
of the flop's, whose output takes its place at the register. The gate's test
enable stays tied low, because the register is in no chain and shift needs
no edge at it.

Clusters and clock
~~~~~~~~~~~~~~~~~~

The cluster under the APB pins (``spare_c10_r16``, one of the four placed for
late fixes) is within 20 um of the write data and the decodes, and holds the
enable, the gate and the flop. The STATUS read takes the NAND2, NOR2 and
select of ``spare_c08_r16``, 14 um from the answer register, since the
first cluster's select makes the next state. The store is formed in
``spare_c30_r09``, 8 um from the result gate, and goes west through one
inverter there and one in ``spare_c21_r13``, halfway. An x2 spare alone on
the 340 um wire left 339 ps of slew at its far end against Liberty's 320 ps
(trial e4), and three stops on the way made the path 70 ps slower (trial
e2), so two stops of 153 and 186 um are the balance, with at most 168 ps of
slew.

The gate takes its clock from an ungated leaf of ``clk``, as the integration
notes ask, chosen by arrival: with the gate's delay the register should land
inside the spread of the clk registers and not at its early end, where the
answer register's hold would suffer. In the flow's extraction at SS (late
arrivals) the nearest leaf (``clknet_leaf_53_clk``, 320 ps at the gate's
pin) put the register at 340 ps; ``clknet_leaf_54_clk`` (337 ps) puts it at
362 ps, 13 ps before the mean of the clk registers (375 ps), and gives the
enable 17 ps more. The leaf keeps its wires and gains a 13 um branch, whose
load delays the leaf's own sinks by up to 4 ps at SS and 2 ps at FF. The ECO
takes the wires off only the nets that lose a pin (the tie nets and the
answer bit), and the router adds the new branches to the nets that only gain
one. Their old pins keep their wires but see the new load, so the timing run
covers every endpoint of the block, not only the ECO's own paths.

Timing
~~~~~~

The flow's extraction of the ECO gives these margins, against release
1.4's worst of +15.4 ps of setup at SS and +10.5 ps of hold at FF, which
are unchanged:

- Gate enable: +80.5 ps at SS, from the APB command address through the
  STATUS write decode, and +42.4 ps of hold at FF from the write data. The
  store reaches the enable with +130.6 ps.
- Next state: +183.9 ps at SS; hold +120.7 ps at FF.
- Answer bit 16: +85.9 ps at SS, through release 1.4's read path and the
  select; hold +31.7 ps at FF, from the new register. At the same derate
  the answer register's clock arrives 7 ps after the new register's at FF
  (216 and 224 ps), and the 5% derate between the early launch and the
  late capture adds 28 ps.

A spare costs what the plan estimated on a path that it joins beside its
logic: the select adds 44.1 ps to the answer path at SS (estimate 40 to 50
ps, Spare cells). On a long wire a spare is a repeater, and the store's two
inverters with their wires take 146 ps at SS for 340 um.

No cell can be added or resized, so a miss must be mended with wires and
spares alone. The gate's clock leaf moves the register's launch and capture
together: a later leaf gives the answer register's hold and the enable's
setup more time, and takes it from the answer path's setup (+85.9 ps) and
from the hold at the gate's enable (+42.4 ps at FF) and at the flop's input
(+120.7 ps). No hold buffer can be added, so the answer register's hold
limits how early the gate may clock, and the enable's hold and the answer
path's setup limit how late. A setup miss on the long wire is mended by
another split where the route passes a cluster.

Rerouted nets
~~~~~~~~~~~~~

The ECO changes the pins of 32 nets: the 14 new nets, the 11 nets of
release 1.4 above (the three store terms, the five decode and data nets,
both polarities of the reset and the clock leaf), and the tie nets of the
four clusters (seven, since the middle cluster's high tie loses no pin). The
router may move the wires of a neighbour to clear a rule fault of its own,
so the sign-off bound on rerouted nets is 37, the 32 nets and up to 5
neighbours. The wires of every other net stay as they are.

Budgets
-------

The plan's estimates stand below beside what the layout runs measured. A
figure that names a run comes from that run's record in ``runs/``. Figures of
paths through the macros rest on their typical-only timing views, and the
macros' power and drop on assumed figures, so those remain estimates.

Area
~~~~

At TAPS = 10 the macros take 8 x 16.72 x 84 + 10 x 20.33 x 166.6 = 45,106
um2. The plan's 13,000 um2 of standard cells came out near 7,400 um2 at the
first synthesis (49,872 cells, about 0.15 um2 on average), so the macros are
about 86% of the cell and macro area. At 62% utilization the core is 412.56
x 205.20 um (84,657 um2), frozen since. In release 1.0 layout grew the cells
to 58,154 (16.6% over synthesis, run 012), within the review's 20%. Release
1.2 synthesized to 50,353 cells and laid out 58,985 (17.1%, run 018).
Release 1.3 synthesizes to 48,956 cells and lays out 58,724 (20.0%, run
020): 2,834 hold buffers, 982 clock buffers, 18 tap buffers for the macro
gates, 626 buffers of the scan enable tree, 175 port buffers and a net
5,132 cells of setup and electrical repair. Release 1.4 synthesizes to
49,049 cells and lays out 58,826 besides its 1,200 spares (19.9% without
them, 22.4% with them, run 023): 3,489 hold buffers, 913 clock buffers with
the taps' copies, 18 tap buffers, 643 buffers of the scan enable tree, 175
port buffers and a net 4,538 cells of setup and electrical repair. Release
1.6 synthesizes to 49,276 cells and lays out 59,107 besides its spares
(20.0%, run 027): 2,612 hold buffers, 1,031 clock buffers with the taps'
copies, 18 tap and 18 pin buffers for the macro gates, 23 buffers on scan
inputs of kept nets, 333 buffers of the project's scan enable tree (the
repair's delay cells drive the rest of that net, see Hold), 175 port
buffers and a net
5,620 cells of setup and electrical repair. The routed core is 65% full.

Timing
~~~~~~

The period is 740 ps, less 22 ps of uncertainty. The table read cycle holds
218 ps of macro access, about 100 ps of wire and 3:1 select, and the setup of
the capture register, which leaves about 400 ps. The multipliers are split
over two pipeline stages each. Video inputs have 740 - 300 - 22 = 418 ps to
reach their first register, and outputs leave a register with 318 ps to the
port. Repair on the global routes aims 10 ps past zero setup slack, since
detailed routing took up to 9 ps (run 017), and from release 1.6 the ECO
stage, which times the extraction as sign-off does, aims 35 ps past it.
Release 1.4's sign-off read a setup slack of 21.2 ps at SS (run 023),
release 1.3's 32.5 ps. The 11.3 ps between them is a change of worst path:
release 1.3's lay in the horizontal decimator, which gained 25.8 ps, while
the interpolation's path from ``product_11`` to ``rgb_pixel`` lost 49 ps,
54 ps of it to hold buffers that the repair on the global routes put in on
an estimate that made the capture clock look 20 ps late (run 026). Release
1.6 removes such buffers on the extraction (Hold), and sign-off reads 36.4
ps at SS, 205.4 ps at FF in ``func`` and 384.5 ps in ``shift`` (run 027),
with the worst path in the vertical decimator's multiplier. The table read
cycle had 223.2 ps to spare at SS in release 1.4's flow reading (276.9 ps
in release 1.3), on the read-modify-write path from bank 2 into the table
write word.

Clock tree
~~~~~~~~~~

The tree is built from the ``clk`` pin at the middle of the south edge for
the registers, with a skew limit of 25 ps, while the macros' gates are off
the clock net. A tree built through the gates would have delayed every
register by the lead instead (run 019). Each macro gate is then fed by a
tap buffer of its own, which hangs on copies of the tree buffers from the
root down to the chosen one, so that the register tree gains only one
input, on the clock port's net (run 022). The tap is chosen against the
macro's own registers: at least 65 ps ahead at FF, then nearest 130 ps
ahead at SS, and the tap buffer stands within 160 um of its gate, under
the length at which clock net repair would buffer the wire. From release
1.6 the gate stands at the tap with the tap buffer after it, and a pin
buffer drives the macro's clock pin (Macro clock gates).

In release 1.4 (run 023) the registers' arrivals spread 19.9 ps at SS and
16.4 ps at FF in the flow's reading, within the 20 ps target (release 1.3:
23.8 ps, all but the builder's own 15 ps from taps hung on balanced tree
buffers). Sign-off's extraction reads 40.2 ps, 0.2 ps over release 1.3's
40 ps, between the tag registers of the vertical decimator, whose gate
drives them with no buffer, and the register file's hcoef[6] group; the
flow's estimate places those groups less far apart. The port registers sit
within 3.9 ps of the mean arrival that the port budgets count from, and
sign-off reads a port skew of 12.3 ps in ``func`` at SS. The mean insertion
delay is 354 ps at SS (381 ps in release 1.3). Clock gates are placed with
their registers, and the macro gates beside their macros.

From release 1.6 the tree is judged on the routed extraction before the
layout is accepted. The tree stage estimates every clock wire on M5 (19.3
ohm/um), which fits the nets above the leaves and the macro tap nets (20.6
and 15.3 ohm/um on average in the extraction of run 026's first layout,
trial f0) but not the leaf nets: they reach each register's clock pin down
a via stack from M4 and run 22% on M2 and M3, and came out at 51.6 ohm/um.
A leaf's error therefore depends on its size and its layers. In trial f0 the
nine leaves of the horizontal decimator's second-stage gate (31 to 37
registers each, over up to 60 um) came out 12 to 18 ps after the mean
arrival, which the tree stage had put within 8 ps of it, and two gated
groups that a gate or its first buffer drives directly came out 18 ps
early (9 ps in the estimate). The routed spread was 36.8 ps at SS against
21.3 ps in the tree report. Smaller leaves alone (at most 16 registers and
30 um, trial s1) did not mend it: the spread grew to 37.9 ps, since other
groups then led or lagged.

The ECO stage, which already extracts the routed layout before it repairs
timing, now first balances the clock leaves on that extraction. A leaf
group is the ``clk`` registers on one clock net. Each group whose mean
arrival at SS lies more than ``CLOCK_BALANCE_LIMIT`` (8 ps) from the mean of
all ``clk`` registers gets the size of its driver (buffer or gate, same
threshold voltage) that brings it nearest the mean, if that is at least 1 ps
nearer and no register pin of the group sees a slew over
``CLOCK_BALANCE_SLEW`` (55 ps at SS). A resized cell keeps its nets and
their extraction, so each size is timed on routed wires with the changes
before it. On trial f0's routed layout this took the spread at SS from 36.8
to 27.7 ps, mostly by smaller drivers under early gates. The macros' leads
are then read on the same timing: a macro under ``MACRO_LEAD_FLOOR`` (62 ps)
at FF gets SLVT cells on its clock path, from the pin buffer up through the
tap buffer and the gate to the first copy of the tree, until it leads by
the floor. Nothing moves up or down the tree, so no net is rewired. The
changed cells are legalized and routed with those of the timing repair that
follows, and ``make clock-tree`` holds the final layout to a register
spread of 40 ps at SS and FF and to 60 ps of lead at FF, on its own
extraction, which read 1 ps below sign-off's clock skew on trial f0 (36.8
against 37.8 ps).

In release 1.6 (run 027) the tree report reads a spread of 16.5 ps at SS
and 16.4 ps at FF after the tree stage's repair. On the routed extraction
the spread at SS was 38.8 ps before the ECO's balance and 34.9 ps after it
(22.8 ps at FF), with 194 drivers resized. The mean insertion delay is
421.5 ps at SS in sign-off (354 ps in release 1.4), since the folded
RTL's first tree was already about 50 ps deeper (trial f0, 402 ps) and the
balance slows the early groups. Sign-off reads a clock skew of 33.6 ps and
a port skew of 16.4 ps in ``func`` at SS.

Hold
~~~~

The macros need 50 ps of input hold at every corner (55 ps with the derate
of their typical-only view). All 18 macros sit on an early branch of the
clock tree. In release 1.4 they led the registers around them by 128.7 to
160.2 ps at SS and 59.9 to 75.5 ps at FF in the tree report (run 023), and
bank 0, in the north-west corner, was 0.1 ps short of the 60 ps at FF. In
release 1.6 the tree report gives 124.3 to 167.6 ps at SS and 60.9 to 82.0
ps at FF, and the routed layout's own extraction at least 62.8 ps at FF
after the ECO stage gave three macros SLVT pin buffers (run 027). The plan
budgeted about 3,000 hold buffers for the rest. Release 1.4 used 3,489 and
release 1.6 uses 2,612. The flow repairs hold with a margin of 7 ps, since
flat timing at the chip reads a block's internal hold 4 to 6 ps worse than
the block alone. Sign-off's hold slack is 10.4 ps at FF (run 027; 9.6 ps
in release 1.4), on an APB input path.

The first layout of release 1.6 (run 026, trial f0) needed 5,268 hold
buffers, which fall by the endpoints that they delay into register to
register paths (2,755, of which 1,303 in the horizontal decimator), paths
from register to register through the corner multiplexers behind the banks
(1,215), scan paths (1,020), paths from the ports (275) and macro inputs
(3). The register paths miss hold where the capture register's clock comes
late against the launch: in the horizontal decimator the products' registers
are clocked 31 ps after the partial sums at FF (OCV on the tree below the
first split included), and a short path of 40 ps then needs about 35 ps
more. The repair used buffers of 12 to 17 ps at FF (``BUFx2`` and
``BUFx4``). From release 1.6 the repair also takes the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, 34 to 80 ps at FF for about the area of a
``BUFx2``), which cut the count to 3,509 on the same flow (trial h1). They
are freed for every repair step, so placement's repair also took 565 of
them as plain buffers, on ``scan_en`` among others, and the scan enable
tree, which traces the net through buffers and inverters only, reaches
5,501 of its 9,543 loads directly and the rest through those cells. Trials
that freed them for hold repair alone, or traced them in the tree script,
missed other targets on their placements (run 026, r8 to r10), so the
release keeps this and lists it.
Scan paths miss where a chain passes from one clock leaf to a later one.
The chains are therefore stitched leaf by leaf from the latest leaf to the
earliest within each chain's region, so that each hop between leaves runs
to a register clocked no later than its launch, and a hop needs no delay
for skew. The output registers' nets are kept from repair, so the scan
input that such a net drives gets a buffer of its own, which the repair
may pad (23 of them).

Hold repair on the placement and global-route estimates also pads ends that
the routed layout does not need. In release 1.4 the interpolation's result
registers kept 36 ps or more of hold slack at FF behind buffers that cost
57 ps of setup at SS (run 026). The ECO stage therefore removes, on the
extraction and before its own repair, each hold buffer whose ends keep
``HOLD_RECOVERY`` (12 ps, the margin and 5 ps for the rerouting) of hold
slack at both corners without it, taking its delay at SS. In release 1.6 it
removed 486 of 2,716, and the ECO's repair put back what the margin needs.
The 2,612 that remain fall into register to register paths (1,977, of which
759 in the gamut mapper, 445 in the vertical and 420 in the horizontal
decimator), scan paths (378), ports (139), paths from the macros' outputs
(105) and macro inputs (13). The register paths still miss by the 5% OCV
on about 240 ps of tree below the first split at FF rather than by skew, so
that class stays the largest.

Power
~~~~~

Standard-cell power is measured at TT with three workloads: idle (clock
running, no input), UHD 60p line timing and UHD 120p line timing. Idle must
stay at most 15% and 60p at most 60% of 120p. With every stage gated by its
valid, idle is mostly the clock tree and the valid pipeline, planned below
10%, and 60p is close to the idle share plus half of the rest. The macros add
3 mW per table bank and 1.5 mW per line macro (estimates) to the IR-drop
figure. On the routed block of release 1.4 idle came to 10.4% and 60p to
55.8% of 120p (2.97, 15.89 and 28.50 mW of standard-cell power, run 023;
release 1.3: 8.6% and 54.9%), and 97.3% of the flops sit behind gates
(95.6% with the 160 spare flops). Idle is over the planned 10% because the
taps' copies of the tree and their tap buffers switch in every cycle. The
integration notes give the parts of each figure and the macros' estimate.
Release 1.6 puts each macro's gate ahead of its tap buffer (Macro clock
gates), so that at idle only the taps' copies of the tree and the 18 gates'
clock pins still switch. The 18 tap buffers (``BUFx16f``) with their wires
of up to 160 um, about 40 fF each, took about 0.45 mW of the 2.97 mW, so
standard-cell idle is planned near 2.6 mW, 9% of 120p. The taps' copies
stay on the free-running clock, since the 18 taps share them. Release 1.6
measured 2.43, 15.91 and 29.10 mW of standard-cell power (8.3% and 54.7%
of 120p) and 4.75, 32.32 and 59.61 mW for the whole block (8.0% and 54.2%,
run 027, on sign-off's extraction). The 120p figure is 0.6 mW over
release 1.4's 28.50 mW, which was not broken down by part.

The macros' views dominate the block. In release 1.2 every macro was
clocked in every cycle and took 3.63 mW of clock power and 0.13 mW of
leakage, 67.8 to 67.9 mW for the 18 at every load. With the macro clock
gates a macro takes 0.13 mW plus 3.63 mW times its clock rate, which is its
access rate (Macro clock gates). Release 1.3 is planned at these figures:

.. table:: Planned macro power at TT, mW

   ========  =============  ======================  ============  ======
   window    8 table banks  9 vertical line stores  detail store  total
   ========  =============  ======================  ============  ======
   idle      1.03           1.16                    0.13          2.32
   60p       11.01          4.56                    0.75          16.3
   120p      20.98          8.00                    1.37          30.4
   ========  =============  ======================  ============  ======

The clock pins' activity must come from the simulation of the gated netlist,
since a clock definition would clock every macro in every cycle. The
measurement gives each macro kind's clock rate beside its access rate.
With release 1.2's standard cells (2.84, 15.61 and 28.09 mW) the whole block
comes to about 5.2, 31.9 and 58.4 mW, so idle is 8.8% and 60p 54.6% of 120p.
The 18 gates clock in every cycle, while the tree no longer drives the
macros' 25 fF clock pins in every cycle, about 0.3 mW at idle, so
standard-cell idle is planned at 9.5% of 120p, within the plan's 10%.
Run 020 measured 2.32, 16.41 and 30.50 mW for the macros, each kind's
clock rate equal to its access rate, and 4.84, 32.48 and 59.79 mW for the
whole block (8.1% and 54.3%); run 023 (release 1.4) measured 2.32, 16.41
and 30.51 mW and 5.29, 32.30 and 59.01 mW (9.0% and 54.7%).
The sign-off workload run is a whole bench run at 120p line timing, table
load included, so its macros clock at most at the 120p window's rates. At
those rates the macros' views drop from 68.2 to at most about 31 mW, and
the workload from 135.6 to about 99 mW, within the 115 mW target. That
holds only when the sign-off power run takes the gated clock pins' activity
from its simulation, which its description says it does.

IR drop
~~~~~~~

The limit is 3% of the supply on each rail. The grid, which the chip feeds
at bump sites on the M9 straps, is given in the integration notes (Power grid
and drop) with the drop that sign-off finds, the feed it assumes and what of
the 3% it leaves to the chip's own grid.

Release 1.2 targets
~~~~~~~~~~~~~~~~~~~

Release 1.2 lays the block out anew with the checksum in its RTL, so the
figures that release 1.1's ECO moved must come back to release 1.0's or
better. The record of the release run compares them with both releases.

.. table:: Release 1.2 targets

   ================================================  ===========  ===========  ======================
   figure                                            release 1.0  release 1.1  release 1.2 target
   ================================================  ===========  ===========  ======================
   sign-off clock skew                               36.2 ps      60.7 ps      at most 40 ps
   register spread at SS (flow's tree report)        16.6 ps                   at most 20 ps
   port skew, ``func`` at SS                         20.7 ps      20.1 ps      at most 20.7 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late     589.9 ps     602.7 ps     at most 593 ps
   scan chain spread                                 0.2%         4.1%         at most 1%
   setup at SS and hold at FF (sign-off)             +30.4 and    +22.9 and    positive
                                                     +11.9 ps     +11.8 ps
   ================================================  ===========  ===========  ======================

Where setup or hold ends below release 1.0's, the record says where the
margin went.

Release 1.3 targets
~~~~~~~~~~~~~~~~~~~

Release 1.3 gates each macro's clock (Macro clock gates), removes detail
recovery's unused ``second_line`` register and lays the block out anew in
the frozen outline, with release 1.0's pins, macros and grid. What the block
does at its ports, its latency and the cycle in which each pixel leaves stay
as in release 1.2, and the locked testbench checks them. Whole-block power
is that of the standard cells and the macros' views at TT, with the three
activities of the power runs.

.. table:: Release 1.3 targets

   ===================================================  ======================  ======================
   figure                                               release 1.2 (run 018)   release 1.3 target
   ===================================================  ======================  ======================
   whole block, idle share of 120p                      73.6% (70.6 of 96.0     at most 15%
                                                        mW)
   whole block, 60p share of 120p                       86.9% (83.4 of 96.0     at most 60%
                                                        mW)
   macros at 120p and at idle (views)                   67.9 and 67.8 mW        at most 48 and 3 mW,
                                                                                within 10% of the plan
                                                                                (30.4 and 2.32 mW)
   sign-off workload power                              135.6 mW                at most 115 mW
   standard cells, idle and 60p share of 120p           10.1% and 55.6%         at most 15% and 60%;
                                                                                idle at most 10%
   gated flops; macro clock pins behind a gate          97.3%; 0 of 18          at least 95%; 18 of 18
   setup at SS and hold at FF (sign-off)                +41.0 and +10.9 ps      positive
   sign-off clock skew; register spread at SS           32.7 and 14.0 ps        at most 40 and 20 ps
   port skew, ``func`` at SS                            5.1 ps                  at most 20.7 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late        544.4 ps                at most 593 ps
   scan chain spread                                    0.2%                    at most 1%
   latency; throughput                                  7 lines + 59 cycles;    unchanged
                                                        1,351.4 Mpixel/s
   ===================================================  ======================  ======================

Where setup or hold ends below release 1.2's, the record says where the
margin went.

Release 1.4 targets
~~~~~~~~~~~~~~~~~~~

Release 1.4 holds the macros off in shift (Macro clock gates), adds the
spare cells (Spare cells), mends the register spread at its cause and lays
the block out anew in the frozen outline, with release 1.0's pins, macros
and grid. Every target of the specification and of release 1.3 still holds,
and the next release is planned as a metal-only ECO on this one's routed
database.

.. table:: Release 1.4 targets

   ==============================================  ======================================  ======================================
   figure                                          release 1.3 (run 020)                   release 1.4 target
   ==============================================  ======================================  ======================================
   whole block, idle and 60p share of 120p         8.1% and 54.3%                          at most 15% and 60%
   standard cells, idle and 60p share of 120p      8.6% and 54.9%                          at most 15% and 60%; idle at most 10%
   gated flops, without and with the spare flops;  97.3%; 18 of 18                         at least 95% both ways; 18 of 18
   macro clock pins behind a gate
   sign-off workload power                         98.9 mW                                 at most 115 mW
   setup at SS and hold at FF (sign-off, locked    +32.5 and +11.7 ps                      positive
   uncertainty)
   SLVT share                                      33.9%                                   at most 35%
   IR drop                                         1.25%                                   at most 3%
   register spread at SS (flow's tree report);     23.8 ps; 34.0 ps                        at most 20 ps; at most 40 ps
   sign-off clock skew
   port skew, ``func`` at SS                       6.5 ps                                  at most 20.7 ps
   Liberty clock to ``m_axis_tdata[0]``, SS late   546.6 ps                                at most 593 ps
   macro lead over their own registers, SS and FF  104.5 to 149.2 and 52.8 to 71.4 ps      about 100 ps at SS and at least 60 ps
                                                                                           at FF, every macro
   scan chain spread                               0.2%                                    at most 1%
   latency; throughput                             7 lines + 59 cycles; 1,351.4 Mpixel/s   unchanged
   placeable sites within 30 um of a spare         no spares                               every site
   cluster
   spare inputs tied, outputs unloaded, spares     no spares                               every spare
   fixed, off the chains and the tree
   macro clock edges and enabled cycles in shift   232 to 776 each                         none
   routed database rebuilt from a clean checkout   same ``final.def``                      same ``final.def`` SHA-256
   ==============================================  ======================================  ======================================

Release 1.5 targets
~~~~~~~~~~~~~~~~~~~

Release 1.5 adds the frame-done bit by a metal-only ECO on release 1.4's
routed database (Frame-done event). Release 1.4's three open figures stay
open, since no metal-only change can mend a tree or a threshold.

.. table:: Release 1.5 targets

   ================================================  ============================  ======================================
   figure                                            release 1.4 (run 023)         release 1.5 target
   ================================================  ============================  ======================================
   cells added, removed, moved, resized              none                          none
   nets rerouted                                                                   at most 37 (Frame-done event)
   ports, pins, outline, placement, base layers,                                   unchanged, but the new gate and flop
   clock tree
   setup and hold (sign-off, locked uncertainty)     +21.2 and +9.6 ps             positive in every mode at every corner
   sign-off clock skew; register spread and macro    40.24 ps; its own             within 1 ps of release 1.4's
   leads of the routed layout
   IR drop                                           1.21%                         at most 3%
   DRC, LVS                                          pass                          no judged marker; pass
   equivalence                                                                     the ECO netlist equal to the patched
                                                                                   RTL
   idle and 60p shares of 120p, whole block and      9.0%, 54.7%; 10.4%, 55.8%     at most 15% and 60%
   standard cells
   gated flops; macro clocks behind a gate           97.3%; 18 of 18               at least 95% with the new flop; 18 of
                                                                                   18
   sign-off workload power; SLVT share               98.1 mW; 28.7%                at most 115 mW; at most 35%
   scan chains; macros in shift                      16 of 588 to 589; quiet       unchanged, within 5%; quiet
   throughput; latency                               1,351.4 Mpixel/s; 7 lines +   unchanged
                                                     59 cycles
   bench on the netlists                             24 of 24                      every run of the patched bench
   spare report                                      every spare tied              the used spares listed apart, every
                                                                                   other spare tied, unloaded and fixed
   ================================================  ============================  ======================================

Release 1.6 targets
~~~~~~~~~~~~~~~~~~~

Release 1.6 has the frame-done bit in its RTL and lays the block out anew
in the frozen outline, with release 1.0's pins, macros and grid. It takes on
release 1.4's three misses and its hold and setup figures at their causes
(Clock tree, Hold, Macro clock gates, Timing). Every target of the
specification and of releases 1.4 and 1.5 still holds.

.. table:: Release 1.6 targets

   =============================================  ==============================  ================================
   figure                                         release 1.4 (run 023)           release 1.6 target
   =============================================  ==============================  ================================
   sign-off clock skew                            40.24 ps                        at most 40 ps
   register spread at SS (flow's tree report);     19.9 ps; 38.4 ps                at most 20 ps; sign-off's skew
   routed spread (own extraction)                                                 within a few ps
   macro lead over their own registers, FF        59.9 ps (tree report), 58.8     at least 60 ps on the routed
                                                  ps (routed, line store 2)       layout; about 100 ps at SS
   standard cells, idle share of 120p             10.4%                           at most 10% (plan)
   hold buffers                                   3,489                           at most 3,000 (plan)
   setup at SS (sign-off)                         +21.2 ps                        at least +21.2 ps, aiming at
                                                                                  +32.5 ps
   hold at FF (sign-off)                          +9.6 ps                         positive in every mode
   STATUS[16] FRAME_DONE                          ECO (release 1.5)               in the RTL, a plain register
                                                                                  of the register file
   whole block, idle and 60p shares of 120p       9.0% and 54.7%                  at most 15% and 60%
   gated flops; macro clocks behind a gate        97.3%; 18 of 18                 at least 95%; 18 of 18
   sign-off workload power; SLVT share            98.1 mW; 28.7%                  at most 115 mW; at most 35%
   IR drop; port skew                             1.21%; 12.3 ps                  at most 3%; at most 20.7 ps
   scan chains; macros in shift                   16 of 588 to 589; quiet         16 within 5%; quiet
   throughput; latency                            1,351.4 Mpixel/s; 7 lines +     unchanged
                                                  59 cycles
   routed database rebuilt from a clean           same final.def                  same final.def SHA-256
   checkout
   =============================================  ==============================  ================================

Release 1.7 targets
~~~~~~~~~~~~~~~~~~~

Release 1.7 adds the derivative ``dmap_taps4`` (Derivative at TAPS = 4) as
a second block and signs it off. ``dmap`` keeps every target of release
1.6, and is laid out and signed off again because the macro tap step
changed its layout. The derivative's targets are the specification's,
with release 1.6's own figures as aims where the specification gives none.

.. table:: Release 1.7 targets of dmap_taps4

   =============================================  ==============================  ================================
   figure                                         dmap, release 1.6 (run 027)     dmap_taps4 target
   =============================================  ==============================  ================================
   sign-off                                       SIGNOFF PASS                    SIGNOFF PASS from a clean
                                                                                  checkout, the lock included
   die area; aspect                               87,345 um2; 2:1                 at most 49,500 um2 at 62%
                                                                                  (within half a point); about 2:1
   throughput; latency                            1,351.4 Mpixel/s; 7 lines +     at least 1,188 Mpixel/s; at
                                                  59 cycles                       most 4 lines + 64 cycles
   coverage; mutants                              100%, 100%; 29/30, 19/20        90%, aim 100%; 85% and 70%,
                                                                                  aim 29/30 and 19/20
   standard cells idle; 60p of 120p               8.3%; 54.7%                     at most 15% (plan 10%); at
                                                                                  most 60%
   gated flops; macro clocks gated                97.3%; 18 of 18                 at least 95%; 12 of 12
   sign-off workload power; SLVT share            98.7 mW; 22.1%                  at most 80 mW; at most 35%
   macro lead at FF, routed; register spread      62.8 ps; 16.5 ps; 33.63 ps      at least 60 ps; at most 20 ps;
   (tree report); sign-off clock skew                                             at most 40 ps
   hold buffers; layout growth                    2,612; 20.0%                    at most 2,000 (aim); about 20%
   port skew; IR drop                             16.4 ps; 1.75%                  at most 20.7 ps; at most 3%
   scan chains; macros in shift                   16 of 588 to 589; quiet         16 within 5%; quiet
   rebuilt database                               same final.def                  same final.def from two clean
                                                                                  builds
   =============================================  ==============================  ================================

Derivative at TAPS = 4
----------------------

The chip's lower-cost variant carries four channels built at TAPS = 4: an
8-tap horizontal and a 4-tap vertical filter, three vertical line macros and
the detail macro, so 12 macros instead of 18. Throughput is unchanged, one
input pixel per cycle at 1.35 GHz, and the latency bound becomes 4 input
lines plus 64 cycles. The RTL, register map, ports, clocks, modes and
testbench are those of ``dmap``, and the TAPS register reads 4. The
derivative is a second block of the repository with its own outline,
floorplan and sign-off.

.. table:: The two blocks

   ============================  ==============================  ==================================
   item                          ``dmap``                        ``dmap_taps4``
   ============================  ==============================  ==================================
   TAPS, macros                  10; 8 banks, 9 + 1 line macros  4; 8 banks, 3 + 1 line macros
   design description            ``design.json``                 ``designs/dmap_taps4.json``
                                                                 (define ``DMAP_TAPS=4``)
   sign-off configuration        ``signoff/dmap.toml``           ``signoff/dmap_taps4.toml``
   layout settings               ``blocks/dmap/``                ``blocks/dmap_taps4/``
   build folder                  ``build/dmap``                  ``build/dmap_taps4``
   latency bound                 7 lines + 64 cycles             4 lines + 64 cycles
   ============================  ==============================  ==================================

The RTL reads TAPS from the define ``DMAP_TAPS``, which is 10 when it is not
given, so ``dmap`` builds from exactly what it built before. ``make
BLOCK=dmap_taps4`` builds the derivative through the same flow library.

No unit's pipeline depth follows TAPS, so the pipeline is 45 cycles as in
``dmap``, and an HD pixel (x, y) leaves 4 line periods plus 53 cycles after
input pixel (2x, 2y): the horizontal look-ahead of TAPS = 4 pixels, the 4
of the chroma filter and the 3x3 window, and the pipeline (59 cycles at
TAPS = 10). The testbench measures the same figure at 120p and 60p line
timing, 11 cycles inside the bound.

Size
~~~~

The first synthesis at TAPS = 4 gave 31,815 cells, 6,381 of them registers,
and 4,730 um2 of standard cells by the floorplan's count (cell footprints).
That is 24.7% below the 42,258 cells of the first synthesis at TAPS = 8, not
the third that was expected, and 2,913 cells a tap against the 49,294 cells
of ``dmap`` today. The earlier estimate of about 27,000 cells and 4,000 um2
took about 3,800 cells a tap, which the register file, the gamut mapper and
the formatter, whose size does not follow TAPS, make too high. The
specification's cell ceiling (56,000) is far above either figure.

The macros take 8 x 16.72 x 84 + 4 x 20.33 x 166.6 = 24,784 um2, 84% of the
cell and macro area.

Outline
~~~~~~~

At exactly 62% the core would be (24,784 + 4,730) / 0.62 = 47,603 um2. Even
a square core of that area gives a die (with the 2.16 um margin on every
side) just over the specification's 49,500 um2, and a longer one more, so
the outline takes 62.3%, within half a point of 62%: a core of 47,370 um2 or
less.

The macros set the shape. A line macro stands 166.6 um tall and a bank 84
um, so a core of about 2:1 at this area (near 308 x 154 um) holds the line
macros only turned on their side, and every outline from about 1.7:1 upward
is under 166.6 um tall. Both macro types have every pin on their west edge,
on M4, under an M4 obstruction that covers the whole macro, so a pin can
only be reached by an M4 wire from the west. Turned by R90 (or MYR90), the
pins lie on a horizontal edge, where no M4 wire can arrive along its
direction and no via can land on them without its M4 cover reaching into
the obstruction. The router finds no access point on any pin of a turned
macro, so every outline near 2:1 fails, and the specification's 2:1 is
missed. The outline trials (run 028) judged three arrangements:

.. table:: Outline trials

   =====  ===============================  ==================  =========  =========  =========  ===========  =================
   trial  arrangement                      core (um), aspect   overflow   wire (mm)  table      setup at     detailed route
                                                               (global)              read (ps)  global (ps)
   =====  ===============================  ==================  =========  =========  =========  ===========  =================
   A      mixed: six standing banks, two   307.80 x 153.90,    4          398        +187       +22.0        no access point on
          turned banks, four turned line   2.0                                                               860 macro pins
          macros (review row D2)
   B      standing: two bank columns with  274.10 x 172.80,    13         530        +250       +45.3        0 violations
          the interpolator between them,   1.59
          line macros east
   C      standing: both bank columns      274.10 x 172.80,    1          475        +225       +15.6        not run
          west of the interpolator         1.59
          (review row D3)
   =====  ===============================  ==================  =========  =========  =========  ===========  =================

Trial A with the turned macros moved onto the routing tracks (their pins on
M5 and M4 tracks) still had no access point on any of them. Trial B is the
outline: a core of 274.104 x 172.80 um (5,076 sites by 640 rows, 47,365
um2, 62.3% at the floorplan) in a die of 278.42 x 177.12 um, 49,314 um2,
1.59:1. Its read buses cross one bank each on M6, over the bank of their own
pair, and its 13 tracks of overflow there routed clean. Trial C's buses
cross up to three banks, yet overflowed less, since its interpolator stands
beside the line store, but its setup at global route was 30 ps worse.

Floorplan
~~~~~~~~~

.. table:: Macro arrangement (die coordinates, um)

   ===============================  =====================================  ====================================
   macros                           place                                  channel between facing pins
   ===============================  =====================================  ====================================
   banks 0 and 1 (north), 4 and 5   x 2.16 to 46.96                        11.36 um each, shut at the core
   (south)                                                                 edges and the other row
   banks 2 and 3 (north), 6 and 7   x 88.56 to 133.36                      11.36 um each
   (south)
   line macros 0 and 1              x 140.40 to 190.97, y 4.32 to 170.92   9.91 um, vertical filter
   line macro 2, detail macro       x 192.24 to 242.81, y 4.32 to 170.92   9.91 um, vertical filter and
                                                                           detail recovery's reads
   ===============================  =====================================  ====================================

The north row of banks stands at y 90.72 to 174.72 and the south row at
2.16 to 86.16. Between the two bank columns a strip about 37 um wide holds
the interpolator and the horizontal decimator, the vertical filter uses the
line store's channels, and a band of 33 um east of the line store holds the
matrix, detail recovery, the register file and the egress. Pairs stand back
to back at the next point of the 2.16 um macro grid, inside each other's
halo, so no rows are left between them. The 4.56 um between the rows of
banks is covered by their halos.

Pins are placed by query: video in on the west edge in the gap between the
rows of banks, which leads into the interpolator's strip, video out on the
east edge, APB, the APB clock and reset and scan on the north edge above
the line store and the east band, and ``clk`` and ``rst_n`` at the middle
of the south edge. The egress and checksum regions of ``dmap`` are used
again, beside the east edge and centred on the output pins.

Power grid
~~~~~~~~~~

The grid is ``dmap``'s (integration notes, Power grid and drop). The macros dissipate 30 mW (estimates) in 56% of
``dmap``'s die area, so the static drop is expected near 2.1 to 2.4%
against the 3% limit. For trial A a second macro grid drops the M6 straps
onto turned macros through a via stack (their rails run under the M5
straps, which met them with one to six vias a net, against 327 to 868 with
the stack). It stays in the flow, and finds no macro in either block's
layout.

Clock
~~~~~

The clock is built as in release 1.6 (Clock tree, Macro clock gates): each
macro's gate stands at its tap point ahead of its tap buffer, with a pin
buffer beside the macro, and the ECO stage balances leaves and macro leads
on the routed extraction. The derivative's register tree is shallower than
``dmap``'s (6,381 flops against 9,423). In trial A its registers were
clocked 311 ps after the port at SS and 156 ps at FF, while the macros'
branch (tap copies, gate, tap buffer, wire and pin buffer) took 255 to 285
ps at SS, so the macros led by 26 to 57 ps at SS and 6 to 25 ps at FF from
the best taps, against the 60 ps at FF that their input hold needs.

A short chain of cells therefore stands between the clock port and the
register tree's root (REGISTER_TREE_DELAY), and the macros' taps start at
the port, ahead of it. Register-to-register paths share the chain, and the
port budgets count from the registers' mean arrival, so neither changes.
The paths into the macros' inputs and into their gates' enables share
nothing of it, so they pay the whole added lead at SS (review row D6), and
the macros' read data has that much less hold at FF, which rests on the
typical-only SRAM view (D7). The chain is therefore sized for the lead at
FF and no more: six BUFx4 gave 59 to 92 ps at FF in trial B, and four give
65 to 80 ps in trial J, with 139 to 169 ps at SS.

Legalizing can part a macro's gate from its tap buffer, which leaves the
wire between them ungated and moves the macro's lead. Release 1.6 left one
gate 52 um from its tap buffer (line store 8). The flow now moves a parted
tap buffer back beside its gate after the tree's last legalization, and
every later stage fails if a pair stands more than 8 um apart. This holds
for both blocks, so ``dmap`` is laid out and signed off again.

Repair and scan
~~~~~~~~~~~~~~~

In the derivative the kit's delay cells (HB1xp67 to HB4xp67) serve hold
repair alone. In release 1.6 every repair step could use them, so placement
used 565 of them as slow plain buffers, some on the scan enable net, and
the scan enable tree, which replaced only buffers and inverters, reached
5,501 of 9,543 loads directly. With the delay cells kept to hold repair,
which comes after the tree is built, no delay cell stands on the scan
enable net when the tree replaces its buffers, and the tree also traces
through delay cells as a guard (D10). ``dmap`` keeps release 1.6's settings
for both.

RTL freeze
----------

The RTL is frozen as of the change that set TAPS = 10. From release 1.7 the
default comes from the define ``DMAP_TAPS``, 10 when it is not given, so
that the derivative builds from the same files at 4. The die outline that
62% utilization gave at the floorplan is 416.88 x 209.52 um (core 412.56 x
205.20 um, 2.16 um from the die edge on every side). A later change to the
RTL needs a reason from a report, a review finding or a failing test, and
goes through the review again.
