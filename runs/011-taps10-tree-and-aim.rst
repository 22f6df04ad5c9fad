011: macros in a skew-bounded tree, timing on sign-off's reading
================================================================

Run 010 left three faults that came from the clock tree and from the way
the flow read timing. The registers' clock arrivals spread 69 ps at SS and
43 ps at FF (sign-off's parasitics), four macros led their registers by only
35 to 40 ps at FF against the plan's 60, and hold repair placed 6,902
buffers against a budget of about 3,000. The flow also read setup 70 ps
worse than sign-off did, so repair chased misses that sign-off does not see.

Flow against sign-off
---------------------

We loaded run 010's final database with sign-off's own SPEF files and read
the worst slacks under each setting of the layout tool's aim. The
constraints, derates and corners are the same on both sides, so what is
left is the aim, the port reference and the extraction::

   aim                                    setup SS   hold FF
   as in run 010 (ports 0)                  26.6       4.8
   share on late data 1.0 only              47.4       5.0
   off, or tables alone (placed)            83.4      10.6
   tables alone, SDC read after the wires   92.7      10.6
   the same on the flow's own extraction    88.7      10.8
   sign-off                                 94.0      10.6

Two terms of the default aim account for 57 ps. One is a switching
neighbour term, which slows late edges by the coupled wire around them. It
cost 36 ps of setup and 5.6 ps of hold. The other is a 4% share on late
data for designs with clock gates under 1.2 V, which cost 21 ps. Sign-off
reads the libraries' tables alone, so the aim is now the one for a sign-off
by tables (``tools/hooks/setup.tcl``). A further 9 ps came from the input
budgets. These count from the mean clock arrival, and the flow had chosen
its reference register when the constraints were first read, before any
wire was in. Every stage with wires now reads the constraints again after
them. The last 4 ps are the two extractions' difference. The macros' wider
derate and the two corners in one session made no difference here.

With the aim at sign-off's reading, the flow's hold margin is the block's
own reserve. The chip's flat timing reads a block's internal hold 4 to 6 ps
worse than the block alone, so the margin is 7 ps.

Clock tree
----------

Register arrivals in run 010 at sign-off's SS reading fell into two groups:
the vertical decimator at 333 to 355 ps and the gamut stages at 376 to
396 ps. The tree had been built without a skew bound, and the layout tool's
tree builder then spends skew on the data paths. The macros were taken off
the net, and their buffers were hung on tree buffers after balancing. That
loaded those buffers after the fact and left four macros without a tap
early enough. A first experiment on run 010's placement built the tree
once more as before, macros off the net and no skew bound, but with the
aim at tables alone. It gave a spread of 33 ps right after the tree, so
the macro buffers and the repair that followed widened it.

The tree is now built in one pass for registers and macros together
(``flow/cts.tcl``). Each macro's clock pin gets a latency of -130 ps, and the
builder makes that latency into skew, so the macros sit on an early branch
balanced with the rest. A skew limit of 25 ps keeps the registers together
and stops repair from spending skew. The lead is set at the slow corner,
where the tree is built, and comes out at a little under half of it at FF.
The clock gates are placed with their registers: 5.4 um from their
registers' centre at the median, 52.5 um at most for a gate whose 380
registers span the vertical decimator.

The aim that a hand-built trunk would have served (a spread under 35 ps,
port skew under three quarters of its limit, every macro 60 ps ahead at FF)
was met by the builder with these two settings, so no trunk was drawn.
The price is insertion delay. The registers now wait for the macro branch,
and their mean arrival at SS rose from 342 to 443 ps (sign-off's figure).
The chip's tree must allow for that latency, which the timing view gives.

.. table:: Tree figures, run 010 and this run (flow reading at the tree stage unless marked)

   =====================================  ================  ================
   figure                                 run 010           run 011
   =====================================  ================  ================
   register arrival, SS (sign-off)        333 to 402 ps     see run 012
   register spread, SS                    70 ps             11.3 ps
   register spread, FF                    53 ps             12.5 ps
   mean insertion, SS (sign-off)          342 ps            443 ps
   port registers off the mean, SS        38.0 ps           2.7 ps
   port skew (sign-off)                   28.9 ps           13.6 ps
   macro lead at FF                       35.2 to 70.6 ps   63.5 to 70.7 ps
   macro lead at SS                       71.6 to 147.6 ps  129.8 to 140.1 ps
   hold buffers, whole flow               6,902             3,523
   =====================================  ================  ================

Scan enable
-----------

``scan_en`` reaches 9,292 scan flops and 96 clock gates. Repair had
buffered it as a chain 27 levels deep. It is now a tree built after global
placement (``build_scan_enable_tree`` in ``flow/scan.tcl``). The loads are
split at the median of the longer side into groups of at most 40, each with
a buffer at its centre, and the buffers of each level are grouped the same
way. In this run that gave 256 leaves, 32 and 4 buffers above them, and one
root. The latest arrival was 779 ps at SS, against a shift period of 10 ns,
but a leaf drove 37 loads with a slew of 286 ps, close to the library's
320 ps. Run 012 takes groups of at most 24.

Result
------

The layout routed with no router markers. Sign-off's timing groups passed
on it::

   PASS  electrical   13 of 13 items passed, 927 s
   PASS  slack        36 of 36 items passed, 928 s
   PASS  clocks       16 of 16 items passed, 1919 s
   figures: period_ns=0.74 setup_slack_ns=0.036241 hold_slack_ns=0.011512

The flow's last reading was setup 32.5 ps and hold 11.6 ps, within 3.7 ps
and 0.1 ps of sign-off's. Repair stopped at the real target, so SLVT ended
at 18.0% of the standard cells, and the SLVT recovery stage swapped
nothing. It was taken out of the flow. The layout still grew 30.5% over
synthesis, most of it in logic that high effort rebuilt (run 012).

Only sign-off's slack, electrical and clocks groups ran on this layout. The
run was made from the working tree of commit bf455e8, with leaves of 40
loads on ``scan_en``, high effort and the SLVT stage still in.
