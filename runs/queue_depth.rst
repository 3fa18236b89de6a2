Queue depth and throughput
==========================

``QUEUE_DEPTH`` was planned at 4 and may be set from 2 to 6 after the first synthesis, to come
nearest the planned size of 47,000 instances with throughput unchanged.

The first testbench pass found one run below the rate. Run ``+test=long_trip +seed=8`` (descriptors 8
tiles wide and 2 tile rows high, a 60-cycle round trip, ``tile_ready`` high) printed::

   MISMATCH core cycle 2451: round trip 60: 0.966 requests per cycle, expected 1.000

All 32 tile slots were in use while the younger address generator started its first tile group and
the older one still walked its last. The generators could run as far ahead of the scheduler as the
bank queues allowed, so the rate depended on the depth:

=====  =============================  ==========================
Depth  long_trip seed 8, requests/kc  Synthesized cells
=====  =============================  ==========================
2      1000                           24,837
4      966                            about 29,400
6      943                            34,006
=====  =============================  ==========================

The allocation turn now passes to the younger generator only after the older one has generated its
last line. The younger descriptor is loaded in advance, so the hand-over still costs no cycle, and a
younger tile group no longer holds slots while the older one finishes. After the change the run gives
1000 requests per 1000 cycles at every depth, and all ten testbench runs pass at depth 6.

The depth is set to 6, which comes nearest the planned size. The placed netlist has 34,345 standard
cells and 2,304 tap cells beside the 8 macros. The remaining distance to 47,000 is not made up by
adding logic.

The planned size was corrected after this study to the synthesized size at depth 6, about 34,400
cells, which is the setting ``cells`` of the limits; sign-off allows 1.5 times that (51,600). The
frozen RTL synthesizes to 34,421 cells.
