Gyeongsan-DMAP interface
========================

This is what the ``dmap`` block shows at its ports and registers, with every
error response and the outcome wherever two requests can meet. The datapath
behind it is specified in the plan (``doc/plan.rst``).

Ports
-----

.. table:: Ports

   ====================  ====  =====  ======  ==================================================
   port                  dir   width  clock   use
   ====================  ====  =====  ======  ==================================================
   ``clk``               in    1              core clock, 1.35 GHz
   ``rst_n``             in    1      async   core reset, active low
   ``pclk``              in    1              APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``           in    1      async   APB reset, active low
   ``s_axis_tdata``      in    36     clk     G' [11:0], B' [23:12], R' [35:24]
   ``s_axis_tvalid``     in    1      clk     pixel valid
   ``s_axis_tuser``      in    1      clk     start of frame, with the first pixel
   ``s_axis_tlast``      in    1      clk     end of line, with the last pixel
   ``m_axis_tdata``      out   20     clk     Y' [9:0], Cb or Cr [19:10]
   ``m_axis_tvalid``     out   1      clk     HD pixel valid
   ``m_axis_tuser``      out   1      clk     start of frame, with HD pixel (0, 0)
   ``m_axis_tlast``      out   1      clk     end of line, with HD column W/2-1
   ``apb_paddr``         in    12     pclk    byte address
   ``apb_psel``          in    1      pclk
   ``apb_penable``       in    1      pclk
   ``apb_pwrite``        in    1      pclk
   ``apb_pwdata``        in    32     pclk
   ``apb_prdata``        out   32     pclk
   ``apb_pready``        out   1      pclk
   ``apb_pslverr``       out   1      pclk
   ``scan_en``           in    1              scan shift enable, 0 in functional mode
   ``scan_in``           in    16             one input per scan chain
   ``scan_out``          out   16             one output per scan chain
   ====================  ====  =====  ======  ==================================================

Video input
-----------

The input is AXI4-Stream without TREADY: the block always accepts. One pixel
is three 12-bit narrow-range R'G'B' components (PQ or HLG, BT.2020). Within a
line the pixels must arrive on consecutive cycles, TVALID held from the first
pixel to TLAST. Lines and frames are separated by blanking:

- at least 32 cycles without TVALID after each TLAST;
- at least (TAPS/2 + 3) LP cycles without TVALID from the last TLAST of a
  frame to the next start of frame;
- a line period of at most 65,535 cycles.

TUSER marks the first pixel of a frame and TLAST the last pixel of each line.
A line has WIDTH pixels and a frame HEIGHT lines. The outcome of every breach
of these rules is given in the plan (Frames, rows and flush, Errors), and the
matching STATUS bit is set.

For UHD 120p the plan assumes 3840 active pixels in a line period of 5,000
cycles at 1.35 GHz (1,188 Mpixel/s including blanking), and for UHD 60p a
line period of 10,000 cycles.

Video output
------------

The output is AXI4-Stream without TREADY. The sink must accept every
transfer. One HD pixel is Y' in [9:0] and one chroma sample in [19:10]: Cb at
even columns and Cr at odd ones, both from the even column, so that each line
starts with Cb. Codes lie in 4 to 1019. A line has WIDTH/2 pixels, sent one
every second cycle, and a frame ceil(R/2) lines, where R is the number of
rows that the frame received (HEIGHT in normal operation). TVALID is 0 between
pixels. TDATA holds its last value while TVALID is 0, except that it may
change once within four ``clk`` cycles of ``rst_n`` falling, in the cycle in
which the reset clears TVALID. TUSER and TLAST also hold, except that a core
reset clears them with TVALID. In a four-state
simulation from power-up unknowns, TVALID is known in every cycle once a core
reset has acted, and no transfer carries an unknown bit.

Each HD pixel (x, y) leaves a fixed number of cycles after input pixel
(2x, 2y), TAPS/2 + 2 line periods plus at most 64 cycles, as derived in the
plan (Latency). The count runs from the ``clk`` edge that samples the input
pixel to the ``clk`` edge at which the HD pixel is sampled at the output, so
one register counts 1. It is exactly 7 line periods plus 59 cycles at
TAPS = 10 and 4 line periods plus 53 cycles at TAPS = 4.

APB
---

The APB3 slave is 32 bits wide with a 12-bit byte address. Every access
crosses into ``clk``, where all registers live, and takes wait states
(PREADY low) until the answer is back, typically 4 to 6 ``pclk`` cycles at
100 MHz. PSLVERR is only valid with PREADY. A refused write changes nothing;
a refused read returns 0. Once both resets have acted, PREADY is known in
every cycle, and every completed access has a known PSLVERR and all 32 bits
of PRDATA known.

An access is taken in the first cycle in which PSEL is 1, so PENABLE is not
read. A write returns PRDATA = 0. STATUS may be written at any time (bits that
are read-only ignore the write). An access is refused (PSLVERR = 1) when:

- the address is not in the map below, or not a multiple of 4;
- it writes a read-only register, or reads a write-only one;
- it writes a configuration register (marked *cfg*) while STATUS.IDLE is 0;
- it writes a value that the register does not accept (given in the table);
- ``rst_n`` is asserted, or its release has not yet been seen by ``pclk``.

Registers
~~~~~~~~~

.. table:: Register map

   ======  ===============  ======  ============================================================  ===========
   offset  name             access  fields                                                        reset
   ======  ===============  ======  ============================================================  ===========
   0x000   ID               RO      [31:0] 0x444D4150                                             0x444D4150
   0x004   TAPS             RO      [3:0] TAPS                                                    TAPS
   0x008   CTRL             RW      [0] RUN                                                       0
   0x00C   STATUS           RO/W1C  [0] IDLE (RO), [1] FRAME (RO, 1 while a frame is open, a      0x00000001
                                    flush, fill or edge run is going, or fewer than 128 cycles
                                    have passed since the last slot; IDLE = ~RUN & ~FRAME),
                                    [8] SHORT_LINE, [9] LONG_LINE, [10] GAP, [11] SHORT_HBLANK,
                                    [12] EARLY_SOF, [13] TIMEOUT, [14] SHORT_VBLANK,
                                    [15] NO_SOF, [16] FRAME_DONE (release 1.5 on); writing 1
                                    clears an error bit or FRAME_DONE
   0x010   FRAME_SIZE       cfg     [12:0] WIDTH (16 to 4096, a multiple of 4),                   0x08700F00
                                    [28:16] HEIGHT (16 to 4096, even); other values refused
   0x014   LINE_PERIOD      RO      [15:0] last measured line period LP, 65,535 from a frame's    0x0000FFFF
                                    opening until its second line starts
   0x018   OUT_CHECKSUM     RO      [31:0] CRC-32 of the last complete output frame (release      0x00000000
                                    1.1 on)
   0x01C   OUT_FRAMES       RO      [15:0] complete output frames since the core reset, wrapping  0x00000000
                                    (release 1.1 on)
   0x020   DETAIL_GAIN      cfg     [7:0] GAIN_FLAT, [15:8] GAIN_EDGE                             0
   0x024   DETAIL_CORE      cfg     [7:0] CORE, [29:16] EDGE_THR                                  0
   0x040   HCOEF[k]         cfg     [11:0] coefficient h[k], at 0x040 + 4k for k < 2 TAPS         see below
   0x0A0   VCOEF[k]         cfg     [11:0] coefficient v[k], at 0x0A0 + 4k for k < TAPS           see below
   0x0E0   TABLE_INDEX      cfg     [4:0] b, [12:8] g, [20:16] r, each 0 to 16; other values      0
                                    refused
   0x0E4   TABLE_GB         cfg     [11:0] G', [27:16] B' of the staged entry                     0
   0x0E8   TABLE_R          cfg     [11:0] R' of the staged entry; a write commits the entry      0
   0x0EC   TABLE_READ       cfg WO  a write of any value loads TABLE_GB and TABLE_R from the
                                    entry at TABLE_INDEX
   ======  ===============  ======  ============================================================  ===========

Unused bits read as 0 and are ignored on writes. Coefficients are 12-bit
two's complement with 11 fraction bits. They reset to a two-tap average:
h[T-1] = h[T] = 1024 and v[T/2-1] = v[T/2] = 1024, all others 0. Addresses
of coefficients beyond 2 TAPS (horizontal) or TAPS (vertical) are not in the
map. Reads of TABLE_GB and TABLE_R return the staged entry at any time.

Table access
~~~~~~~~~~~~

The table is written entry by entry while the channel is idle:

1. write TABLE_INDEX with the first entry (r, g, b);
2. for each entry, write TABLE_GB, then TABLE_R. The TABLE_R write commits
   the staged entry to its bank by a read-modify-write of one bank word, then
   advances TABLE_INDEX in the order b, g, r (b from 16 wraps to 0 and g
   advances, g from 16 wraps to 0 and r advances, r from 16 wraps to 0).

To read entry (r, g, b) back, write TABLE_INDEX, write TABLE_READ, then read
TABLE_GB and TABLE_R. TABLE_READ does not advance the index. The APB access
that commits or reads an entry completes only after the bank access has ended.
The table is not reset and holds unknown values until it is written.

Run, stop and idle
~~~~~~~~~~~~~~~~~~

Setting CTRL.RUN starts the channel at the next start of frame, and
STATUS.IDLE is 0 from the ``clk`` cycle after the write, before the APB access
completes. Clearing RUN lets an open frame finish, or end by its
timeout, and STATUS.IDLE rises once that frame's flush has left the
pipeline. Configuration writes are accepted only while IDLE is 1, so frame
size, coefficients, detail settings and table never change under a frame.

Output checksum
~~~~~~~~~~~~~~~

From release 1.1 on, OUT_CHECKSUM and OUT_FRAMES let system test check the
output of a channel without capturing it. OUT_CHECKSUM is the CRC-32 of the
``m_axis_tdata`` words of the last complete output frame, in the order in
which they leave, and OUT_FRAMES counts complete output frames since the
core reset, from 0xFFFF back to 0.

The CRC is the one of IEEE 802.3 (polynomial 0x04C11DB7, initial value
0xFFFFFFFF, reflected, final inversion), taken over 20-bit words instead of
bytes. Each word is shifted in from bit 0 to bit 19::

    crc = 0xFFFFFFFF
    for each word d of the frame:
        for i in 0 .. 19:
            if ((crc ^ (d >> i)) & 1) crc = (crc >> 1) ^ 0xEDB88320
            else                      crc = crc >> 1
    OUT_CHECKSUM = crc ^ 0xFFFFFFFF

Fed with 8-bit words, the same loop gives the well-known check value
0xCBF43926 for the ASCII string "123456789". As an example over 20-bit words,
the four words 0x80040, 0x80040, 0x803AC, 0x803AC (two black pixels and two
white ones, chroma 512 as Cb, Cr, Cb, Cr) give 0xB4E50370.

A frame is complete when its input frame closed because HEIGHT rows had
been received and the ingress raised neither TIMEOUT nor EARLY_SOF for it.
Its output then holds HEIGHT/2 lines, and the frame's words run from the
transfer with TUSER to the transfer with TLAST of HD line HEIGHT/2 - 1. A
frame for which the ingress raised TIMEOUT or EARLY_SOF (a source loss, a
stop with the source gone, or a second start of frame) is cut short, even
where the timeout falls in the cycle in which the last pixel of row
HEIGHT-1 would have arrived. So is a frame
in flight when ``rst_n`` is asserted. A cut frame changes neither register.

Both registers change together, in the first ``clk`` cycle after the one in
which the complete frame's last HD pixel is on the output (TVALID and TLAST
high). An access whose first PSEL cycle starts after that cycle returns the
new values, and one that completes before it the old ones. An access in
between may return either, but OUT_FRAMES and OUT_CHECKSUM always change in
the same cycle. ``rst_n`` sets both to 0, and ``presetn`` leaves them
unchanged.

Software reads a consistent pair with three reads: OUT_FRAMES, then
OUT_CHECKSUM, then OUT_FRAMES again. When the two OUT_FRAMES values are
equal, OUT_CHECKSUM belongs to that frame, provided the three reads take
less than 65,535 frames. Otherwise software reads again.

Frame done
~~~~~~~~~~

From release 1.5 on, STATUS.FRAME_DONE (bit 16) tells software that a
complete frame has left, so that it can poll STATUS alone. The bit is set in
the same ``clk`` cycle in which OUT_FRAMES and OUT_CHECKSUM change, so only a
complete frame sets it, and a cut frame never does. An access to STATUS
follows the same order as one to OUT_FRAMES: one whose first PSEL cycle starts
after the frame's last HD pixel reads the bit set, one that completes before
that pixel reads it as it was, and one in between may read either.

Writing 1 to bit 16 clears the bit, and writing 0 leaves it. A frame that sets
the bit in the same cycle in which a write of 1 reaches it leaves it set, as
for the error bits. Seen at the APB, a write of 1 that completes before the
frame's last HD pixel leaves the bit set afterwards, one whose first PSEL
cycle starts after that pixel clears it, and one in between may do either.
``rst_n`` clears the bit, and ``presetn`` leaves it.

Software takes each frame's results as follows:

1. poll STATUS until FRAME_DONE is 1;
2. write 1 to bit 16 of STATUS;
3. read OUT_FRAMES, OUT_CHECKSUM and OUT_FRAMES, as above.

The clear comes first because of the race that the opposite order has. If
software read the registers first and cleared the bit afterwards, a frame
that completed between the reads and the clear would have its bit cleared
unseen, and software would wait for a frame that has already left. In the
order above a frame that completes after the clear sets the bit again, and
one that completes between the clear and the reads shows in OUT_FRAMES. The
reads then return that newer frame, and the next pass finds the bit set again
with OUT_FRAMES unchanged. Software that must account for every frame
therefore compares OUT_FRAMES with the value of its previous pass: a step of
0 means that the frame has already been read, and a step of more than one
counts the frames that left between two passes.
A core reset sets OUT_FRAMES back to 0, so software that applies one starts
its previous value at 0 again.

When requests meet
~~~~~~~~~~~~~~~~~~

- APB against the table: the table has one port for video and one path for
  APB through the same wrapper. APB table writes and reads are refused unless
  STATUS.IDLE is 1, and IDLE is 0 from the cycle in which RUN is set, so a
  table access can never meet a pixel. An access accepted while idle is
  finished before the next APB access starts, and so before RUN can be set.
- A stop against a frame in flight: the frame finishes, or ends by its
  timeout; see Run, stop and idle.
- An error bit set in the same cycle as a write of 1 to clear it stays set,
  and so does FRAME_DONE.
- A reset against an APB transfer between the clocks: see Resets.

Resets
------

Each reset is synchronized into each domain that uses it through a two-flop
synchronizer, so its assertion also reaches the logic two or three cycles
late. Both clocks must run during any reset.

.. table:: Resets

   ===========  ============================  =============================================================
   reset        minimum length                effect
   ===========  ============================  =============================================================
   ``rst_n``    8 cycles of the slower clock  the ``clk`` domain: registers to their reset values, frame
                (80 ns at the specified       closed, pipeline emptied; ``m_axis_tvalid``, ``m_axis_tuser``
                clocks)                       and ``m_axis_tlast`` are 0 within 4 ``clk`` cycles of
                                              ``rst_n`` falling; input ignored until 4 cycles after
                                              ``rst_n`` rises; the table keeps its contents, and an entry
                                              whose commit met the reset holds its old or its new value
   ``presetn``  8 cycles of the slower clock  the ``pclk`` domain: APB state machine idle, PREADY 0; a
                (80 ns at the specified       transfer in progress is abandoned; in ``clk`` a register
                clocks)                       operation already issued finishes whole and its answer is
                                              discarded, so the write takes effect wholly or not at all
   ===========  ============================  =============================================================

An APB access that starts while ``rst_n`` is low as seen in ``pclk`` (the
fall takes two to three ``pclk`` cycles to arrive, and so does the release)
completes at once with PSLVERR = 1. An access in progress when ``rst_n``
falls completes within four ``pclk`` cycles: normally if its answer reaches
``pclk`` before the fall does, otherwise with PSLVERR = 1; a write it carried
may or may not have taken effect before the reset. After either reset ends
and its release has reached ``pclk``, the first APB access behaves normally:
no half-finished handshake survives either reset. After ``presetn``, an
access set up while the release is still passing the synchronizer is taken
once the release arrives, with one more wait state.

Scan
----

``scan_en`` = 1 shifts all 16 chains at 100 MHz, with both clocks from the
tester. Chains are balanced within 5%. In functional mode ``scan_en`` must be
0 and ``scan_in`` is ignored.

While ``scan_en`` is 1 no macro gets a clock edge or a chip enable, so the
table and the line stores are neither read nor written in shift. In a
capture cycle (``scan_en`` = 0) a macro is clocked and enabled where its
chip enable register holds a 1, so capture can read and write the macros at
random. After a scan test both resets must be applied at their minimum
lengths, with both clocks running, before any APB access, and the table must
then be loaded again.

The TAPS = 4 derivative
-----------------------

The derivative ``dmap_taps4`` is the same RTL built at TAPS = 4, with the
same ports, registers, resets and scan. What follows from TAPS changes with
it, exactly as the sections above state in terms of TAPS:

.. table:: What differs at TAPS = 4

   ==============================  ==================================  ==================================
   item                            ``dmap`` (TAPS = 10)                ``dmap_taps4`` (TAPS = 4)
   ==============================  ==================================  ==================================
   TAPS register (0x004)           10                                  4
   HCOEF, VCOEF                    20 at 0x040 to 0x08C, 10 at 0x0A0   8 at 0x040 to 0x05C, 4 at 0x0A0 to
                                   to 0x0C4                            0x0AC; the rest are refused
   vertical blanking               at least 8 line periods             at least 5 line periods
   latency of HD pixel (x, y)      7 line periods plus at most 64      4 line periods plus at most 64
                                   cycles                              cycles
   macros                          8 table banks, 10 line macros       8 table banks, 4 line macros
   ==============================  ==================================  ==================================

The table, its access and every error response are unchanged. The
testbench measures the latency of both blocks: 7 line periods plus 59
cycles at TAPS = 10 and 4 line periods plus 53 cycles at TAPS = 4.
