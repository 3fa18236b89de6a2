========================
Grapefruit-TGE Interface
========================

Grapefruit-TGE has four wide interfaces on its north edge (descriptors in, requests out, read
data in, tiles out), all in ``clk_core``, and the register ring, clocks, resets and scan on its
west edge. The function behind the ports is described in Grapefruit-TGE Specification. Where two
requests can meet on one address or resource, the outcome, or the freedom of order, is given in
the section Requests meeting on one resource.

Ports
=====

North edge
----------

The ports are listed from west to east in pin order. The budget is the external input or output
delay against the mean clock arrival at the port registers, in mode ``func``. The reset value is
the value while the core's synchronized reset is asserted.

================  =====  =====  ==========  ========  ==========================================
Port              Dir    Width  Clock       Budget    Reset value
================  =====  =====  ==========  ========  ==========================================
desc_valid        in     1      clk_core    400 ps
desc_ready        out    1      clk_core    400 ps    0
desc_data         in     128    clk_core    400 ps
req_valid         out    1      clk_core    355 ps    0
req_ready         in     1      clk_core    355 ps
req_data          out    48     clk_core    355 ps    not defined
rd_valid          in     1      clk_core    445 ps    ignored
rd_tag            in     8      clk_core    445 ps    ignored
rd_data           in     256    clk_core    445 ps    ignored
tile_valid        out    1      clk_core    400 ps    0
tile_ready        in     1      clk_core    400 ps
tile_data         out    256    clk_core    400 ps    0 from the 3rd cycle of reset
tile_last         out    1      clk_core    400 ps    0 from the 2nd cycle of reset
tile_user         out    8      clk_core    400 ps    0 from the 2nd cycle of reset
================  =====  =====  ==========  ========  ==========================================

West edge
---------

================  =====  =====  ==========  ========  ==========================================
Port              Dir    Width  Clock       Budget    Reset value
================  =====  =====  ==========  ========  ==========================================
clk_core          in     1                            888.8 ps period
clk_ring          in     1                            10 ns period, asynchronous to clk_core
scan_clk          in     1                            10 ns period, toggled in ``shift`` only
rst_core_n        in     1      async                 active low
rst_ring_n        in     1      async                 active low
ring_in_valid     in     1      clk_ring    5 ns
ring_in_data      in     8      clk_ring    5 ns
ring_out_valid    out    1      clk_ring    5 ns      0 while the ring reset is asserted
ring_out_data     out    8      clk_ring    5 ns      not defined
scan_mode         in     1      static                0 in ``func``, 1 in ``shift``
scan_en           in     1      scan_clk    50%       0 in ``func``, 1 in ``shift``
scan_in           in     8      scan_clk    50%
scan_out          out    8      scan_clk    50%       chain outputs after scan insertion
================  =====  =====  ==========  ========  ==========================================

In ``shift`` every port is held to half of the ``scan_clk`` period. Each port is specified with
a BUFx4_ASAP7_75t_R driver and a 10 fF load. The reset pins are asynchronous and are bounded by a
maximum delay of one ``clk_core`` period. ``req_data`` and ``ring_out_data`` are defined only
while their valid is 1. ``tile_data``, ``tile_last`` and ``tile_user`` hold their last line while
``tile_valid`` is 0.

Transfers
=========

Valid and ready
---------------

The descriptor, request and tile ports use valid and ready. A transfer completes at a rising
``clk_core`` edge at which valid and ready are both 1. Once the sender asserts valid, it holds
valid and the data unchanged until the transfer completes. The design follows this rule on
``req_*`` and ``tile_*`` outside reset, and a descriptor source must follow it on ``desc_*``.
Ready may change in any cycle. ``desc_ready``, ``req_valid`` and ``tile_valid`` are registers
ANDed with the inverted synchronized core reset, and ``req_data`` and the other ``tile_*``
outputs come straight from registers.

``rd_*`` has no ready. A return is one cycle with ``rd_valid`` at 1.

Descriptors
-----------

One descriptor is accepted per transfer. The descriptor format, the address walk and the output
order are given in Grapefruit-TGE Specification, section Function. A descriptor with a nonzero
reserved field is accepted, then dropped. It produces no request and no output line and adds one
to ``DROPPED_DESCRIPTORS``. The latency from a descriptor to its first request is given in
Grapefruit-TGE Specification, section Latencies.

Requests
--------

================  =========  ==============================================================
Field             Bits       Meaning
================  =========  ==============================================================
precharge         47         the entry behind this one in its bank queue is for another row
row_hit           46         the previous request to this bank had the same DRAM row
tag               45:38      {slot[4:0], r[2:0]}
bank              37:34      bank fold of the line address
line_address      33:0       line address
================  =========  ==============================================================

The DRAM row is line address bits 33:9, and the bank fold is given in Grapefruit-TGE
Specification, section Bank fold. ``row_hit`` is 1 when the previous request to the same bank
since the core reset had the same DRAM row, and 0 for the first request to a bank after the
reset. ``precharge`` is 1 when, in the cycle in which the request is granted, an entry is waiting
behind it in its bank queue and that entry's row differs. An entry pushed in the grant cycle does
not count, so ``precharge`` can be 0 when the next request to that bank misses.

Every line of an accepted descriptor is requested once. A tag is not held by two outstanding
requests. A request is outstanding from its grant edge, one edge before it can first transfer,
until two edges after its return is sampled, and at most 64 are outstanding. The controller
therefore holds at most 64 requests from this engine. The round trip that allows full rate is
derived in Grapefruit-TGE Specification, section Outstanding limit and round trip.

Returns
-------

The controller returns each accepted request once, with the request's tag on ``rd_tag`` and the
line's 32 bytes on ``rd_data`` (element e in bits 32e+31 to 32e), in any order and at any rate up
to one per cycle. Its maximum return latency is 1024 ``clk_core`` cycles, counted from the edge at
which the request transfer completes to the edge at which the return is sampled. A return whose
tag is not outstanding in the cycle after it is sampled is dropped and adds one to
``DROPPED_RETURNS``.

Tiles
-----

Each transfer carries one output line. ``tile_user`` carries the descriptor's user field on every
line, and ``tile_last`` is 1 only on line 7 of the descriptor's last tile. Lines leave in the
order given in Grapefruit-TGE Specification, section Tiles and output order, whatever the order of
the returns. ``tile_ready`` may stay low for any number of cycles without loss. The latency from
a tile's last return to its first output line is given in Grapefruit-TGE Specification, section
Latencies.

Ring
====

The ring is a daisy chain of nodes in ``clk_ring``. This node has one register stage: a byte
sampled from ``ring_in_*`` at a ``clk_ring`` edge is on ``ring_out_*`` from that edge until the
next, so it passes the node in one cycle. Idle cycles (``ring_in_valid`` at 0) pass through as
idle cycles.

Frames
------

A frame is seven consecutive valid bytes followed by at least one idle cycle.

=====  ===========  ===========================================================
Byte   Name         Content
=====  ===========  ===========================================================
0      header       operation in bits 7:6, hop count in bits 5:0
1      address      register address
2      status       answer flags, 0x00 when the master sends the frame
3      data 0       data bits 7:0
4      data 1       data bits 15:8
5      data 2       data bits 23:16
6      data 3       data bits 31:24
=====  ===========  ===========================================================

============  ===========================================
Operation     Meaning
============  ===========================================
00, 11        no operation, forwarded unchanged
01            read
10            write
============  ===========================================

Frames are addressed by hop count. A read or write frame with a nonzero hop count is forwarded
with the hop count decreased by one, whatever its status byte holds, because the header leaves
the node before the status byte arrives. A node takes a read or write frame that arrives with hop
count 0 and status bit 7 at 0. It forwards the frame with hop count 0 and answers in the status
byte, with bit 7 set, bits 6:3 passed through and one of bits 2:0 set. A frame with hop count 0
and status bit 7 set is forwarded unchanged, so an answered frame is not changed by later nodes.

=======  ==========  ============================================================
Bit      Name        Set when
=======  ==========  ============================================================
7        answered    the frame was taken by a node
2        unmapped    the address is not mapped, or a write is to a read-only
                     register
1        refused     a write to a writable register was not taken because a
                     write is pending or the core is in reset
0        done        the read or write was performed
=======  ==========  ============================================================

The status byte that this node returns, for a frame sent with status 0x00 and taken here:

===================================================  ==========  ==============================
Frame                                                Status      Data bytes
===================================================  ==========  ==============================
read of 0x00 to 0x06                                 0x81        register value
read of 0x07 to 0xff                                 0x84        zero
write to 0x01 or 0x02, taken                         0x81        unchanged
write to 0x01 or 0x02, refused                       0x82        unchanged
write to 0x00, 0x03 to 0x06, or 0x07 to 0xff         0x84        unchanged
===================================================  ==========  ==============================

The refusal is decided at the edge that samples the status byte. A write to a read-only or
unmapped address is not refused and not counted, even while a write is pending. A write to
``FOLD_MASK`` takes data bits 5:0 and one to ``AGE_LIMIT`` takes bits 3:0, and other data bits
are ignored.

A node changes bytes as they pass (hop count, status and read data) before it can know whether
the run is a whole frame. A run of fewer than seven valid bytes before an idle cycle is a partial
frame, and a run of more than seven valid bytes is not a frame. Such a run causes no write and no count, although a
read in it may have been answered in the bytes already forwarded. Its forwarded bytes are not a
frame for any later node.

A taken write is performed when the closing idle is sampled, and a refused write is counted in
``REFUSED_WRITES`` then. The ring master sees the status byte of a write before the write is
performed.

Ring registers
--------------

All registers are 32 bits. Bits not listed read as 0.

=======  ====================  ======  ============  =============================================
Address  Name                  Access  Reset         Content
=======  ====================  ======  ============  =============================================
0x00     IDENT                 r       0x54474531    block identifier
0x01     FOLD_MASK             rw      0x3f          [5:0] bank fold terms
0x02     AGE_LIMIT             rw      8             [3:0] pass-over count that gives priority
0x03     STATUS                r       0             [0] core ready, [1] drain active,
                                                     [14:8] outstanding count,
                                                     [21:16] slots in use
0x04     DROPPED_DESCRIPTORS   r       0             [15:0] wrapping count
0x05     DROPPED_RETURNS       r       0             [15:0] wrapping count
0x06     REFUSED_WRITES        r       0             [15:0] wrapping count
=======  ====================  ======  ============  =============================================

``FOLD_MASK``, ``AGE_LIMIT`` and the two dropped counters are held in the core domain and reset
by the core reset. ``REFUSED_WRITES`` is held in the ring domain and reset by the ring reset.

Reads of addresses 0x01 to 0x05 return ring-domain mirrors of the core values, except
``STATUS[0]``, which is read from the ring-side core-ready synchronizer when the status byte is
sampled. The four data bytes of a read come from one snapshot. The mirrors reset with the ring
reset to the core's default values (``FOLD_MASK`` 0x3f, ``AGE_LIMIT`` 8, the rest 0).

=====================================  ==============================================================
Rule                                   Bound
=====================================  ==============================================================
mirror age                             at any time a mirror shows a whole value that the core
                                       held within the preceding 16 ``clk_ring`` cycles, so a
                                       core value that does not change is in its mirror within
                                       16 cycles
read after write                       a read whose header is sampled 24 or more ``clk_ring``
                                       cycles after the closing idle of a taken write returns the
                                       written value
write after write                      a write whose header is sampled 1 to 3 ``clk_ring`` edges
                                       after the closing idle of a taken write is refused, one
                                       sampled 6 or more edges after it is taken. A taken write
                                       that a core reset drops leaves nothing pending (section
                                       Resets at the ports).
=====================================  ==============================================================

Between these bounds either outcome is correct. A read that comes sooner after a write returns
the old value or the new one, and a write that comes 4 or 5 edges after a taken write is taken or
refused.

After a ring reset, the mirror age and read after write bounds hold for reads whose header is
sampled from the 16th ``clk_ring`` edge after ``rst_ring_n`` rises.

Resets at the ports
===================

The minimum reset lengths are 64 ``clk_core`` cycles for ``rst_core_n`` and 8 ``clk_ring``
cycles for ``rst_ring_n``, with the clocks running, and they are derived in Grapefruit-TGE
Specification, section Resets. A pin held low for at least its minimum length resets its domain
completely, from any start state. Edge counts below are taken from the pin change, and each can be
one more when the pin changes close to an edge.

=========================================  ======================================================
Event                                      Seen at the ports
=========================================  ======================================================
``rst_core_n`` falls                       ``desc_ready``, ``req_valid`` and ``tile_valid`` are
                                           0 from the 2nd ``clk_core`` edge, and no transfer
                                           completes on those ports at the 3rd edge or later
                                           while the reset is asserted. Returns sampled from the
                                           3rd edge are ignored and not counted.
core reset seen in the ring domain         ``STATUS[0]`` reads 0, and write frames whose status
                                           byte is sampled from the 5th ``clk_ring`` edge after
                                           the pin falls to the 2nd edge after it rises are
                                           refused. A write whose status byte comes earlier,
                                           from the 3rd edge after the pin falls, may be refused
                                           too. A taken write whose closing idle is sampled then
                                           is dropped and leaves no write pending.
``rst_core_n`` rises                       ``desc_ready`` is 1 after the 2nd ``clk_core`` edge,
                                           so a descriptor offered in the first cycle after the
                                           reset is accepted at the 3rd edge. The drain window of
                                           Grapefruit-TGE Specification, section Drain window,
                                           follows. Write frames whose status byte is sampled
                                           from the 5th ``clk_ring`` edge after the pin rises are
                                           taken when no write is pending.
``rst_ring_n`` falls                       ``ring_out_valid`` is 0 from the 2nd ``clk_ring``
                                           edge. Core ports are not affected.
``rst_ring_n`` rises                       the node takes nothing until it has sampled an idle
                                           cycle at the 3rd ``clk_ring`` edge or later. A frame
                                           whose header is sampled at the 4th edge, after such an
                                           idle, is the first that can be taken. A run that starts
                                           before that idle is discarded whole and not forwarded.
                                           The mirrors hold their reset values until the first
                                           publication, at the 5th edge, which can carry values
                                           from before the reset.
=========================================  ======================================================

A transfer that completes at the 2nd ``clk_core`` edge after ``rst_core_n`` falls, or earlier, is
taken into a register that the reset then clears, so it is lost with the rest of the state. In a
``func`` test the controller must also keep to its maximum return latency across a core reset,
so that every return for a request accepted before the reset is sampled before the drain window
closes.

Requests meeting on one resource
================================

=============================================  =============================================
Case                                           Outcome
=============================================  =============================================
two generators push lines to one bank queue    the line of the older descriptor is pushed
in one cycle                                   first, and both are requested in that order
two generators push lines to different banks   both are pushed, and the order of the requests
in one cycle                                   is free
requests to one bank                           in the order in which their lines were pushed.
                                               Lines of one descriptor keep walk order, and
                                               lines of two descriptors may interleave.
requests to different banks                    order free, decided by the scheduler
returns                                        any order, the output order does not change
a return and a read on one slot                cannot meet on one word, because a slot is
                                               read only after all eight rows are written and
                                               written only while a row is missing
a stale tag (not outstanding)                  dropped and counted in ``DROPPED_RETURNS``,
                                               with no effect on the buffer or the output
a duplicate tag                                the first copy is taken and every later copy
                                               is dropped and counted, also in consecutive
                                               cycles, until the tag is issued again
a return whose tag is issued again in the      dropped and counted. A controller cannot do
cycle in which the return is checked           this, because it sees the request later.
a duplicate tag after the tag is issued        taken as the return of the new request, and
again                                          the real return that follows is dropped and
                                               counted. The controller must return each
                                               request once.
a return in the drain window                   dropped and counted
a return while the core reset is asserted      ignored and not counted
a ring write and a read of one register        the read after write rule of section Ring
                                               registers
two ring writes in a row                       the write after write rule of section Ring
                                               registers, a refused write is counted
a ring write while the core is in reset        refused (status 0x82) and counted
a ring read while the core is in reset         answered from the mirrors, ``STATUS[0]`` at 0
a ``FOLD_MASK`` write during traffic           a line's bank is folded with the mask in force
                                               when the line is generated. Lines already in
                                               a generator or bank queue keep their bank, so
                                               either mask can appear on requests around the
                                               write.
an ``AGE_LIMIT`` write during traffic          request order is free in any case
=============================================  =============================================

Resets during transfers
=======================

=======================================  ===================================================
Transfer in progress                     Outcome of a core reset alone
=======================================  ===================================================
descriptor accepted, lines still to      the descriptor is lost with all its lines, and no
request or deliver                       later request or output line belongs to it
request offered, not yet accepted        withdrawn, ``req_valid`` falls at the 2nd edge
request accepted, return pending         the return falls in the reset or the drain window
                                         and is ignored, or dropped and counted
tile line offered, not yet accepted      withdrawn, ``tile_valid`` falls at the 2nd edge
ring write taken, not yet applied        lost, ``FOLD_MASK`` and ``AGE_LIMIT`` are at their
                                         defaults after the reset. The frame may already
                                         have returned status 0x81.
status publication in progress           the mirror keeps its last whole value, then shows
                                         the values after the reset within the mirror age
                                         bound from the end of the reset
=======================================  ===================================================

=======================================  ===================================================
Transfer in progress                     Outcome of a ring reset alone
=======================================  ===================================================
frame passing through the node           cut, and the part already forwarded is a partial
                                         frame that no later node takes
write frame taken, not yet applied       lands in the core if its closing idle was sampled
                                         before the 3rd ``clk_ring`` edge after the pin
                                         fell, and is lost otherwise
status publication in progress           completed by the first publication after the
                                         reset, at the 5th ``clk_ring`` edge, with the
                                         snapshot that the core held across the reset. A
                                         read whose header is sampled before the 16th edge
                                         after the pin rises can return a value from before
                                         the reset.
descriptor, request, return and tile     not affected
transfers
=======================================  ===================================================

When both resets overlap, each domain behaves as under its reset alone, and a write in flight is
lost. If the core reset is asserted when the ring reset ends, the mirrors keep their reset values
until the core's first publication after its reset, within the mirror age bound from the end of
that reset.
