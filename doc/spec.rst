============================
Grapefruit-TGE Specification
============================

Grapefruit-TGE is a strided and 2D tile gather engine for one HBM pseudo-channel of an AI
accelerator's base die. The die carries 64 copies, one per pseudo-channel. The engine takes
128-bit descriptors, walks each one as a grid of 32-byte lines, requests the lines from the
channel controller, collects the returns out of order in a corner-turn buffer, and sends the
data out as 8x8 tiles of 32-bit elements, either by rows or by columns. It moves one line per
clock cycle in each direction.

The block is one flat hardened level named ``tge`` (top module ``tge``) in ASAP7. It contains eight
128x64 1R1W register-file macros (``fakeregfile_128x64``) and is planned at about 34,400
synthesized standard cells. The main clock ``clk_core`` runs at 1.125 GHz (888.8 ps). One level is
used because the block is small for a partition boundary, both of its critical paths lie inside it,
and the die integrates it as one macro.

The ports, transfers and registers are specified in Grapefruit-TGE Interface.

Function
========

Descriptors
-----------

A descriptor names a region of lines in the pseudo-channel. A line is 32 bytes and holds eight
32-bit elements. Element e of a line occupies bits 32e+31 to 32e. Addresses are line addresses
of 34 bits.

=============  =========  ===============================================================
Field          Bits       Meaning
=============  =========  ===============================================================
base           33:0       line address of line (0, 0)
elem_stride    67:34      step in lines from column c to column c+1, two's complement
row_stride     101:68     step in lines from row r to row r+1, two's complement
width_m1       104:102    tiles across, minus one (1 to 8 tiles)
height_m1      109:105    tile rows, minus one (1 to 32 tile rows, 8 lines each)
transpose      110        1 sends each tile as its 8 columns, 0 as its 8 rows
user           118:111    returned on ``tile_user`` with each line of the descriptor
reserved       127:119    must be zero
=============  =========  ===============================================================

A descriptor with W = width_m1 + 1 and H = height_m1 + 1 covers lines (r, c) for r from 0 to
8H-1 and c from 0 to W-1. Line (r, c) is at base + r * row_stride + c * elem_stride, modulo
2^34. Strides of zero, negative strides and walks that wrap past the top of the address space
are all legal, and a line address can repeat within a descriptor. Each line (r, c) is requested
once and delivered once.

A descriptor whose reserved bits are not all zero is dropped at the descriptor port. It produces
no request and no output line, and it is counted in ``DROPPED_DESCRIPTORS``.

Tiles and output order
----------------------

Tile (g, c) is the 8x8 block of elements formed by lines 8g to 8g+7 of column c, where line
8g+i is row i of the tile. A descriptor produces W x H tiles, and they leave in order of g,
then c. Each tile leaves as eight output lines, k = 0 to 7.

================  ==================================================================
Mode              Output line k of a tile
================  ==================================================================
row (0)           row k of the tile
column (1)        element j is element k of row j, for j = 0 to 7
================  ==================================================================

Descriptors leave in the order in which they were accepted. ``tile_user`` carries the
descriptor's user field on every line, and ``tile_last`` marks the last line of the last tile of
the descriptor.

Pipeline
========

The datapath is in ``clk_core``. The table lists the units in data-flow order.

=====================  ============================================================
Unit                   Function
=====================  ============================================================
descriptor port        port register, reserved-bit check, two-entry queue
address generators     A and B, one line per cycle each, taking descriptors in turn
slot allocation        tile slots in output order, tag formation
bank fold              line address to bank, one stage behind the address step
bank queues            16 queues of ``QUEUE_DEPTH`` entries
scheduler              one request per cycle, bank-group and row-hit preference
request port           two-entry output buffer with registered outputs
return path            ``rd_*`` port register, tag check, write stage with rotation
corner-turn buffer     eight macros, skewed addressing
read side              read issue, macro read, un-rotate, ``tile_*`` port register
=====================  ============================================================

Descriptor port and queue
-------------------------

``desc_data`` is registered at the port, and the reserved bits are checked in the port register.
A descriptor with reserved bits set is dropped in the cycle after it is accepted, and it does not
take a turn in the alternation between the generators. Other descriptors move on to a two-entry
queue in front of the generators. ``desc_ready`` is a register output, 1 when the port register
can take a descriptor at the next edge.

Address generators
------------------

Two generators, A and B, take descriptors from the queue in turn. Each walks its descriptor row
by row, with c as the inner loop, one line per cycle. The step is

   next = (end of row ? row start : address) + (end of row ? row_stride : elem_stride)

where the end-of-row flag comes from a registered column count, so the loop is a 34-bit add, a
compare and a select that close on themselves every cycle. The row start of the next row is the
current row start plus row_stride. The bank fold sits one stage behind the loop.

Each generator keeps a two-entry first-in first-out buffer of folded lines, so it pushes its lines
in walk order, and the bank queues have no combinational path back into the loop. A generator
takes a new descriptor once it has generated every line of the previous one.

Slots are allocated by one generator at a time. The allocation turn starts at A after reset and
passes to the other generator in the cycle after the holder has generated the last line of its
descriptor. The younger generator is loaded in advance and starts in that cycle, so a change of
descriptor costs no issue cycle. A younger tile group therefore holds no slot while the older
descriptor still walks its last group. Letting the younger generator start as soon as the older one
had allocated its last tile kept three to four tile groups in the slots at once, and the rate fell to
0.966 requests per cycle for descriptors 8 tiles wide and 2 tile rows high at a 60-cycle round trip.

Both generators may push a line in the same cycle when the lines go to different banks. When both
lines go to one bank, only the line of the older descriptor is pushed, and the other waits a
cycle. A generator stalls while its output buffer is full, and at a row 8g while it does not hold
the allocation turn or no slot is free.

Tile slots and tags
-------------------

The corner-turn buffer holds 32 tile slots. Slots are allocated in cyclic order (0 to 31, then 0
again), so allocation order, read order and release order are the same. The first slot allocated
after a core reset is slot 0. A slot is allocated lazily, at the cycle in which row 8g of a tile
group reaches column c, and holds the tile's transpose flag, user field and last-tile flag. At most
one slot is allocated per cycle.

The tag of line (r, c) is {slot[4:0], r[2:0]}, where the slot is the one that holds tile
(r / 8, c). The tag is therefore the buffer address of the line, and a return needs no lookup.

A slot is released when its line 7 is accepted at the tile port. A stall at the port of any
length therefore cannot expose a slot to reuse while its data is still to be sent. The free-slot
flag seen by the generators is a register, so a slot released at edge e can be allocated from
edge e+1.

The tag and slot protocol, with the core reset and the drain window, is model-checked as
described in Grapefruit-TGE Protocol Models, and the points that the models settled are stated
in this document.

Bank fold
---------

The bank of line address a is

   bank[3:0] = a[8:5] ^ f0 ^ f1 ^ f2 ^ f3 ^ f4 ^ f5

where fi is a[4i+12:4i+9] when bit i of ``FOLD_MASK`` is 1, and 0 when it is 0. With the reset
value 0x3f every group from a[12:9] to a[32:29] is folded in. The DRAM row used
for scheduling is a[33:9], and the bank group is bank[3:2].

Bank queues
-----------

Sixteen queues, one per bank, hold entries of {line address, tag, row hit}. The depth is the
parameter ``QUEUE_DEPTH`` in ``rtl/tge_pkg.sv``. It moves the block size more than any other
parameter (see Block size). It was planned at 4 and allowed from 2 to 6, and it is set to 6, the top
of its range. Every testbench run gives the same rates at depths 2, 4 and 6.

The full flag of a queue is a register, so a full queue that issues accepts a push one cycle
later. A queue that holds ``QUEUE_DEPTH`` - 1 entries pushes and issues in every cycle, which keeps
one line per cycle per bank at each depth from 2 to 6. Each queue issues in push order.

The row-hit bit is computed when an entry is pushed. It compares the entry's DRAM row with the
entry ahead of it in the queue or, in an empty queue, with the bank's open-row record (the row of
the last line pushed to that bank since the core reset). The bit travels with the entry, so a new
head is eligible for issue in its first cycle.

Scheduler
---------

The scheduler grants at most one request per cycle, and only while the request port's spare
entry is empty, fewer than 64 requests are outstanding and the drain window is closed. Every
nonempty queue offers its head. Head j is preferred over head i by the first of these rules that
separates them:

1. aged: an aged head beats one that is not aged, and between two aged heads rules 2 and 3 are
   skipped, so rule 4 decides
2. other group: a head whose bank group differs from that of the last granted request beats one
   in that group (after reset all groups count as other)
3. row hit: a head with its row-hit bit at 1 beats one at 0
4. oldest: the head that became head earlier wins, and between heads that became heads in the
   same cycle the lower bank wins

The order is total, so one head is granted. A head becomes head when it is pushed into an empty
queue or when the entry ahead of it is granted.

Each bank has a 4-bit pass count and an aged flag, both cleared by the core reset. At the edge at
which a head becomes head, its count is cleared, and its aged flag is set if ``AGE_LIMIT`` is 0 and
cleared otherwise. At each later edge at which a request is granted to another bank while the head
waits, the count is increased, saturating at 15, and the aged flag is loaded with the comparison of
the increased count against ``AGE_LIMIT`` (aged when the count is at least ``AGE_LIMIT``). The flag
is therefore set at the same edge at which the count reaches ``AGE_LIMIT``, after ``AGE_LIMIT``
grants to other banks. Both are updated only at these edges, so a new ``AGE_LIMIT`` value reaches a
waiting head at the next grant, and a head whose count is then below a raised limit loses its flag.
With ``AGE_LIMIT`` at 0 every head is aged from its first cycle and the choice is by waiting order
only.

Every pair of heads is ranked from registered state (a waiting-order matrix of 120 bits, the aged
flags, the group flags and the row-hit bits), so the select is one level of pairwise terms and
closes in one cycle. The group flags are set by the core reset and loaded at each grant. The
matrix has no reset. Its bit for a pair is written whenever either head of the pair becomes head,
so it holds for any two heads that are present.

While ``AGE_LIMIT`` is unchanged, a head counts each grant to another bank made since it became
head, so an older head is aged no later than a younger one. An aged head can then be passed only
by older aged heads, at most 15, so a head is granted after at most ``AGE_LIMIT`` + 15 grants to
other banks.

Request port
------------

A granted request enters a two-entry output buffer (the output register and a spare entry) at
the grant edge and is outstanding from that edge on. ``req_valid`` and ``req_data`` are register
outputs, and ``req_ready`` reaches only registers. A grant needs the spare entry empty, so with
``req_ready`` at 1 one request per cycle passes and the spare is not used. The outstanding count
rises at the grant edge and falls at the edge after a taken return's write stage.

Return path
-----------

A return is sampled in the ``rd_*`` port register at edge e0. In the following cycle the tag is
checked against a per-slot outstanding set, the line is rotated by its row, and the write address
and half select are formed. A taken return loads the write-stage register (placed next to the
macros) at e1, which also clears the tag's outstanding bit and sets the row's valid bit. The
macros are written at e2.

A tag becomes outstanding at the edge after the grant edge. A return is taken only if its tag is
outstanding in its check cycle. Any other return is dropped and counted in ``DROPPED_RETURNS``.
A return is ignored and not counted while the core reset is asserted, and it is dropped and
counted while the drain window is open. There is no ready on ``rd_*``. The outstanding limit and
the tile slots together guarantee room for each return that is taken.

Corner-turn buffer
------------------

The buffer is eight macros (banks 0 to 7) of 128 words of 64 bits, written a 32-bit half at a
time through the bit mask. Element (r, c) of the tile in slot s is stored in bank (r + c) mod 8,
at word {s, r[2:1]}, in half r[0] (bits 31:0 for r[0] = 0). A row write and a column read each
touch every bank once. The 32 slots of 8 rows of 8 elements of 32 bits fill the eight macros.

A returned line for row r is rotated so that bank b receives element (b - r) mod 8. All eight
banks are written at word {s, r[2:1]} with the half selected by r[0] through the mask.

For output line k, bank b reads the row shown below, and output element j is taken from bank
(j + k) mod 8, in the half given by bit 0 of the row read from that bank.

=========  ==================================
Mode       Row read from bank b for line k
=========  ==================================
row        k
column     (b - k) mod 8
=========  ==================================

Read side and output
--------------------

Slots are read in allocation order. A slot is read once it is allocated, all eight of its rows
have been taken and every earlier slot has issued its eight lines. Its lines are issued in order
k = 0 to 7, one per cycle without a stall, and line 0 of the next slot can follow line 7 in the
next cycle. Writes go only to incomplete slots and reads only to complete ones, so no word is read
and written in the same cycle. The last row of a slot is written at e2 and its first read is
sampled at e3.

The read side is three stages: the read-issue register (per-bank read address, placed next to
the macros), the macro read, and the ``tile_data`` port register. The half selects and the
rotate amount k travel in a read-select register, together with the line's tile_last and user
bits. It loads with the same enable as the macro read clock gates, on the edge at which the macros
sample the read address, so it stays aligned with the data. The column read (macro access, the
wire toward the north edge, the half select and the 8:1 un-rotate) is done in one cycle.

The stall is ``tile_valid`` and not ``tile_ready``. It stops the read-issue register, the
macros' read clock gates, the read-select register and the output register in the same cycle.
The macro holds ``rdata_out`` while it is not read, so no line is lost or repeated.

Latencies
---------

===============================================  ============================================
From                                             To
===============================================  ============================================
descriptor transfer at edge e0                   ``req_valid`` of its first request after e5
last missing line of a tile sampled at           ``tile_valid`` for the tile's first line
``rd_*`` at edge e0                              after e4
taken return sampled at edge e0                  outstanding count lowered at e2
===============================================  ============================================

The descriptor figure holds when nothing stalls: port register (e0), queue (e1), generator loaded
(e2), first line and its slot allocation into the generator buffer (e3), bank queue (e4) and
grant into the request port (e5). The tile figure holds when the tile is the oldest slot not yet
read, the read issue has finished the previous slot's line 7 by e1, and the port does not stall
in the cycles between e1 and e4. Each stall cycle in that window adds one cycle. The stages are the
port register (e0), the write stage (e1), the macro write with the read issue registered on the
same edge (e2), the macro read with the read-select register (e3) and the output register (e4).

Sizes and rates
===============

Block size
----------

The block is planned at about 34,400 synthesized standard cells with ``QUEUE_DEPTH`` at 6. The
queue depth study in the run records (Queue depth and throughput) synthesized the netlist at each
depth of the allowed range:

=====  =================
Depth  Synthesized cells
=====  =================
2      24,837
4      about 29,400
6      34,006
=====  =================

The frozen RTL synthesizes to 34,421 cells at depth 6. An earlier estimate of 47,000 instances lay
above the whole range, and it was replaced by the synthesized size after trial synthesis.

Throughput
----------

One line per cycle is 32 bytes at 1.125 GHz, or 36 GB/s, against the pseudo-channel's peak of
32 GB/s. The engine reaches that rate in both directions when the round trip is short enough for
the outstanding limit and the tile slots, as derived below. Descriptor changes cost no cycle
because the two generators overlap.

Outstanding limit and round trip
--------------------------------

Let R be the controller's round trip in cycles, from the edge at which a request transfer
completes to the edge at which its return is sampled. A request is counted from its grant edge,
one edge before the transfer, until two edges after its return is sampled, so it holds one of
the 64 places for R + 3 edges. The limit compares the registered count, so a place freed at an
edge is granted again one edge later, and each place serves one request every R + 4 cycles. The
rate is therefore one line per cycle while R is at most 60 cycles, and 64 / (R + 4) lines per
cycle beyond that. For example, R = 82 gives 0.74 line per cycle.

Tile slots
----------

At full rate a tile is allocated once in 8 cycles, so the slots in use equal the mean slot lifetime
divided by 8. Tile (g, c) of a descriptor W tiles wide is allocated when row 8g reaches column c,
its row 7 is generated 7W cycles later and returns about R + 4 cycles after that, its first line
leaves 4 cycles later at the earliest, and it then waits behind the c tiles ahead of it in its
group, each of which takes 8 cycles at the port. Its lifetime is about 7W + R + 16 + 7c cycles.

For W = 8 and R = 60 the mean over c is about 157 cycles, or about 20 slots. The other 12 slots
cover the depth of the front end and the reordering of requests among the bank queues. A longer
round trip or a stalled output fills the slots, and the generators then wait for a release.

The figure holds because one generator has the request port to itself. The allocation turn passes
only after the older generator's last line, so the two never walk tile groups at the same time.
Were they to overlap, each would take about twice as long to reach row 7 of a group, the lifetime
would grow to about 14W + R + 16 + 7c cycles, or about 27 slots on average for W = 8 and R = 60 with
peaks at all 32, and the slots would limit the rate. For descriptors 8 tiles wide and 2 tile rows
tall with a round trip of 60 cycles, ``+test=long_trip +seed=8`` measures 1.000 request per cycle.
The sustained workload (``+test=workload``, round trips of 16 to 48 cycles) measures 1.000 request
and 0.994 output line per cycle.

Latency budget
--------------

A tile's last line in must leave as its first output line within five cycles. The pipeline uses
four (see Latencies). The spare cycle is held for the floorplan and is not used to split the
column read.

Configuration and status
========================

Configuration and status are reached over the die's 8-bit daisy-chained register ring in
``clk_ring`` (100 MHz, asynchronous to ``clk_core``). The ring node (``u_ring``) is in the ring
domain. ``FOLD_MASK``, ``AGE_LIMIT`` and the two dropped counters are held in the core domain by
``u_config``. The frame format, the register map and the rules that a ring master sees are given
in Grapefruit-TGE Interface, section Ring.

Ring node
---------

The node has one register stage. A byte sampled from ``ring_in_*`` at a ``clk_ring`` edge is
loaded straight into the output registers, with any change made on the way, and is on
``ring_out_*`` until the next edge. A position counter counts the valid bytes of the current run
and is cleared by an idle cycle.

========  ==============  ============================================================
Edge      Byte            Action
========  ==============  ============================================================
e0        header          hop count decreased, or the frame marked as taken at hop 0
e1        address         register index and mapped flag recorded
e2        status          taken frame answered, read word loaded from the registers,
                          write taken or refused
e3        data 0          read data byte 0 replaces the byte, write data held
e4 to e6  data 1 to 3     read data bytes 1 to 3 replace the bytes
e7        closing idle    only after exactly seven bytes: a taken write raises the
                          write request, a refused write is counted
========  ==============  ============================================================

Handshakes
----------

Two four-phase request and acknowledge handshakes cross between the domains:

* the write handshake carries a configuration write (a register select and 6 data bits) from the
  ring node to the core
* the publish handshake carries a 56-bit snapshot of the core's configuration, status and
  counters into ring-domain mirrors, continuously

Each request and acknowledge passes a two-flop synchronizer (``tge_sync``) reset to its idle level
0 in the receiving domain, as in PS/2 Keyboard / Mouse, section 4 and section 5. Data crosses only
as held data. The sender loads it while request and acknowledge are both low and then raises the
request. The receiver captures it when it sees the synchronized request with its own acknowledge
still low, and raises the acknowledge on the same edge. A ring read is answered from the mirrors,
so it never waits for the core.

The core applies a captured write to ``FOLD_MASK`` or ``AGE_LIMIT`` one edge after capturing it,
so that the foreign select bit reaches no register enable directly. The write request rises at
the closing idle of the frame, and the core applies the write 4 ``clk_core`` edges later, or 5
when a synchronizer resolves late. The publish handshake completes about every 6 ``clk_ring``
cycles and at most every 8. The core side of each phase takes 3 to 4 ``clk_core`` cycles, which
is less than one ``clk_ring`` cycle.

The held data registers of both handshakes have no reset, and the load enables of their clock
gates or muxes do not include the reset. A reset of one domain clears its request or
acknowledge but leaves unchanged the data that the other domain may be capturing. After either
reset, a sender waits for acknowledge low before its first request. The publisher in the core
waits for a settled flag that follows core ready by one edge, so its first load is at the third
core edge after the reset ends, when the acknowledge synchronizer shows the real level.

``core_ready`` is a register in ``u_config``, 0 while the core reset is asserted. It enters the
ring domain through a ``tge_sync`` reset to 0. While the synchronized value is 0, the node
refuses write frames and withdraws a write request that it has raised.

Mirror age and read after write
-------------------------------

A publish cycle is at most 8 ``clk_ring`` cycles, and the mirrors capture at most 4 edges after
the core loads its snapshot, so a core value reaches its mirror within 12 ``clk_ring`` edges with
a late-resolving synchronizer allowed on each crossing. The mirror age bound in Grapefruit-TGE
Interface, section Ring registers, leaves margin over this.

A read answers from the mirror, so a read that follows a write sees the new value once the write
has crossed to the core and the next snapshot has come back. That takes at most 12 ``clk_ring``
edges after the closing idle of the write frame, and the read after write bound in the same
section leaves margin over this.

Clocks
======

=============  ============  ==========  ===================================================
Clock          Port          Period      Use
=============  ============  ==========  ===================================================
clk_core       clk_core      888.8 ps    datapath, macros, configuration registers
clk_ring       clk_ring      10 ns       ring node and mirrors, asynchronous to clk_core
scan_clk       scan_clk      10 ns       scan shift only
=============  ============  ==========  ===================================================

Each domain's root has a clock mux (``tge_clock_mux``) that selects ``scan_clk`` when
``scan_mode`` is 1. ``scan_mode`` is static in each mode, so the mux needs no glitch-free
switching. Clock gates are kit ICG cells behind the ``tge_clock_gate`` wrapper and are used
throughout, the macro clocks included. Each register group of 8 bits or more with a common load
enable is gated. Each gate's test enable is ``scan_en``, and its enable is ORed with its
domain's synchronized reset so that gated registers are reset too. The held data registers of
the two handshakes are the only exception.

The two functional domains meet only at the two handshakes and the core-ready synchronizer. Each
crossing is bounded by a maximum delay of one ``clk_core`` period.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are asynchronous active-low pins. Each is synchronized in its
own domain by two flops (``tge_reset_sync``) and applied synchronously, because no ASAP7 scan
flop has an asynchronous reset. No other logic sees the pins. The reset synchronizer itself has
no reset, so its output is unknown at power-up until the pin has been low for two edges.

=============  ==============  ============================  ================================
Pin            Minimum low     Synchronized reset asserts    Synchronized reset releases
=============  ==============  ============================  ================================
rst_core_n     64 clk_core     after the 2nd clk_core edge   after the 2nd clk_core edge
               cycles          after the pin falls           after the pin rises
rst_ring_n     8 clk_ring      after the 2nd clk_ring edge   after the 2nd clk_ring edge
               cycles          after the pin falls           after the pin rises
=============  ==============  ============================  ================================

Each edge count can be one more when the pin changes close to an edge. The clocks must run while
a pin is low. Registers take their reset values at the 3rd edge after the pin falls, and the 3rd
edge after the pin rises is the first normal edge. The port behaviour in the cycles around a
reset is given in Grapefruit-TGE Interface, section Resets at the ports.

Core reset alone
----------------

A core reset returns all core-domain state to its reset value. The descriptor queue and bank
queues are emptied, the generators stop, no request is outstanding, all slots are free, the read
pipeline is emptied, ``FOLD_MASK`` and ``AGE_LIMIT`` return to their defaults and the dropped
counters return to zero. Pure data registers (the ``rd_*`` port register, the write stage, the
read addresses and the slot metadata) have no reset value. Their clock gates are opened by the
reset, and their contents are rewritten before use. ``tile_last`` and ``tile_user`` are zero
after one edge of reset and ``tile_data`` after two.

``desc_ready``, ``req_valid`` and ``tile_valid`` are register outputs ANDed with the inverted
synchronized reset, so they are 0 in each cycle in which it is asserted, including the first.
``rd_*`` is ignored and nothing it carries is counted. The ring domain is not reset, and the
node refuses write frames while the synchronized core ready shows the reset.

A configuration write in flight across a core reset is lost. If the core applied it before the
reset, the reset restores the default. Otherwise the ring withdraws its request before the core
reset ends, so the write never lands after the reset.

Drain window
------------

Let edge D be the last ``clk_core`` edge at which the synchronized core reset is asserted (the
2nd edge after ``rst_core_n`` rises). The drain window is open while the reset is asserted and
for the 1024 cycles that follow edge D. Returns sampled at edges D+1 to D+1024 are dropped and
counted in ``DROPPED_RETURNS``, and no request is granted before edge D+1025, so the first
``req_valid`` after the reset comes after that edge. Descriptors are accepted meanwhile, and the
generators, slots and queues may fill. ``STATUS[1]`` shows the window.

Tags stay unique across a core reset only if the reset length plus the drain window exceeds the
controller's maximum return latency. With the latency stated as 1024 cycles, every return for a
request accepted before the reset arrives before the window closes. No return from before
the reset can land in a slot reused after it, and the controller never holds more than 64
requests from this engine. The window length is ``DRAIN_CYCLES`` in ``rtl/tge_pkg.sv`` and must
be a power of two.

Ring reset alone
----------------

A ring reset returns the ring node, the ring side of both handshakes, the mirrors and
``REFUSED_WRITES`` to their reset values. The mirrors reset to the core's default values
(``FOLD_MASK`` 0x3f, ``AGE_LIMIT`` 8, everything else 0) and are loaded by the first
publication, at the 5th ``clk_ring`` edge after the pin rises (6th with a late synchronizer). The
core does not see the ring reset, so that publication carries the snapshot that the core held
across the reset. The next one, by the 14th edge, carries a current snapshot.
Core traffic continues unaffected, and the core's configuration registers keep their values.

After the reset the node forwards nothing and takes nothing until it has sampled an idle cycle on
``ring_in_valid`` while out of reset, so it does not start in the middle of a frame. A write frame
whose closing idle was sampled before the reset reached the node's registers has left the node
whole and lands in the core. Any other write in flight is lost.

When both resets overlap, each domain behaves as under its reset alone, and a write in flight is
lost. If the core reset is asserted when the ring reset ends, the mirrors keep their reset values
until the core's first publication after its reset, within the mirror age bound from the end of
that reset.

Minimum reset lengths
---------------------

Before the core's write synchronizer leaves reset, the ring must see core ready fall and withdraw
a raised write request, and it must drop the publish acknowledge after seeing the publish request
fall, so that the core's acknowledge synchronizer shows a settled 0 when the publisher starts.
Each of these takes at most 4 ``clk_ring`` edges (40 ns) after the 3rd core edge. With the 2 core
edges of the reset synchronizer this is about 42 ns, against 56.9 ns for 64 ``clk_core`` cycles,
which leaves about 15 ns of margin. The core pipelines clear on the first edge of the
synchronized reset.

The ring reset needs 3 edges for its synchronizer and one reset edge, and the core must answer
the withdrawn request and the cleared acknowledge, which takes at most 4 ``clk_core`` cycles
(3.6 ns). 8 ``clk_ring`` cycles (80 ns) cover both with margin for a late-resolving pin.

Scan and modes
==============

========  ===========  =========  ======================================
Mode      scan_mode    scan_en    Clocks
========  ===========  =========  ======================================
func      0            0          clk_core, clk_ring
shift     1            1          scan_clk at both roots
========  ===========  =========  ======================================

Scan is full. Every flop except the macro contents is a scan flop, stitched by the flow into 8
chains between ``scan_in`` and ``scan_out``. In the RTL ``scan_in`` is unused and ``scan_out``
is tied low. In ``shift`` the macro clocks toggle with ``scan_clk`` and the macro enables follow
scan data, so the buffer contents are lost. Every flop holds scan data after a shift, so both
resets are needed after scan.

=========  ============  =====================================================
Chain      Domain        Contents
=========  ============  =====================================================
0          clk_ring      every ring-domain flop
1 to 7     clk_core      the core-domain flops in seven bands of equal count,
                         chain 1 southernmost
=========  ============  =====================================================

Each core chain runs east along the upper half of its band and back west along the lower half,
so both of its ends are near its ``scan_in`` and ``scan_out`` pins on the west edge. No chain
crosses between clock trees. The first stage of each synchronizer is followed in its chain by its
own second stage, so no first stage feeds another flop's scan input or ends a chain. The chains
are stitched after the clock tree is built, and the flops of one clock-tree leaf stay together in
their chain, because a scan path between leaves of different arrival is what needs hold buffers.
Only the macro clocks are advanced, so no scan path leaves an advanced clock group. The scan flops
(SDFH) have only an inverting output, so the data inverts at each stage of a chain. Each chain
ends on a flop that resets, so that every ``scan_out`` bit is known after a reset. The flow finds
those flops by holding both reset pins asserted, settling the reset synchronizers and taking the
flops whose D input is then constant, and moves the one nearest the chain's end to the end. The
flow writes the chain order for the scan shift simulation.

In ``shift`` the synchronizer first stages have no hold check on their D input
(constraints/shift.sdc). ``scan_en`` holds SE at 1 on every scan flop, and the SDFH next state is
then the inverse of SI whatever D is, so the D pin is never captured in that mode. The path from
the other clock tree would otherwise need hold buffers for a value that is never used.
``make shift-exception`` proves both conditions on the final database, from the Liberty next-state
function and the SE value under the mode's case analysis, and CI runs it on the placed database.

Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle with its long side to the north, sized for 54% utilization of the
core area by the scan-inserted netlist and the macros. The core is inset by four rows (1.08 um)
on every side, and the height is rounded to whole rows (0.27 um). For an area A of cells and
macros the core needs A / 0.54, so the long side of the die is about the square root of 2A / 0.54
plus three insets (3.24 um). The floorplan script computes the outline from the synthesized
netlist. At ``QUEUE_DEPTH`` 6 the cells and macros take 7,762 um2 after the scan flops are swapped
in, which gives a die of 172.80 x 86.40 um (14,929.9 um2) and a core of 170.64 x 84.24 um. The
eight macros take 8 x 8.36 x 33.6 = 2,247 um2 of the core. The outline is frozen with the RTL, and
the die area must stay at most 14,930 um2.

Pins
----

The channel switch to the north is reused from the previous base die, so all wide ports are on
the north edge in its pin order, from west to east:

====================  ======
Interface             Pins
====================  ======
descriptors in        130
requests out          50
read data in          265
tiles out             267
total                 712
====================  ======

The pins are on M5, with bus bits in ascending order from west to east. They are spread evenly
from 2.16 um inside the west corner to 2.16 um inside the east corner, each on an M5 track
(0.048 um). On the 172.80 um edge the 711 gaps are 0.237 um on average, or 4.9 tracks. The
descriptor and request pins take the western quarter of the edge, and the read data and tile pins
the eastern three quarters.

The ring, clock, reset and scan pins are on the west edge on M4, at a pitch of 20 tracks
(0.96 um), from north to south in this order: ``ring_in_*``, ``ring_out_*``, ``clk_ring``,
``clk_core``, ``scan_clk``, ``rst_core_n``, ``rst_ring_n``, ``scan_mode``, ``scan_en``,
``scan_in``, ``scan_out``.

Placement
---------

The 712 port registers stand in a band 12.96 um deep along the north edge, under their pins. The
eight macros stand in one row just below that band, from the x of the ``rd_valid`` pin to the
east edge of the core, under the ``rd_*`` and ``tile_*`` pins. Each macro is 8.36 x 33.6 um, with
its pins on the west edge on M4 and its read data at the south end in R0. The macros are placed
in four pairs spread evenly along the row. In each pair an R180 macro on the west faces its pins
east into a shared channel, toward an MX macro on the east whose pins face west. Each logic
channel then serves the pins of two macros, the read data of each macro comes out at the north
end next to the band, and neighbouring pairs stand back to back. The row is placed on every
eighth core row, which puts the mirrored M4 pins on their tracks. The write stage, the read
issue, the half select and the un-rotate sit in the channels and in the band above them. The
macros have a 1.08 um halo.

The descriptor queue, the address generators, the bank queues and the scheduler are west of the
macro row, under the ``desc_*`` and ``req_*`` pins. Tile slot state sits between the scheduler
and the macro row. The ring node, the reset synchronizers, the clock muxes and the scan ports are
at the west edge. The band south of the macro row takes the overflow of the bank queues.

Routing and power
-----------------

Signals route on M1 to M7, with M1 used for pin access. M8 and M9 carry power only. The grid has
M1 and M2 rails along the rows, M5 straps, M6 straps, and an M8 and M9 mesh with the block's
supply pins on M9. M6 and M8 both run east to west, so M7 straps join them at the 5.4 um pitch of
the M6 straps. These are the only power shapes on a signal layer above M6, and they take about a
quarter of the M7 tracks, which the signal routing barely uses. The macros draw about four fifths
of the power through M4 supply pins that run across them, so each macro has its own grid of four
M5 strap pairs at a 2.16 um pitch, with vias down to every supply pin it crosses and up to M6.
The pitches were set by the grid study in the run records.

======  ==========  ==========  ===================================
Layer   Width (um)  Pitch (um)  Use
======  ==========  ==========  ===================================
M1, M2  0.018       0.54        rails on the rows
M5      0.12        5.4         straps, and 2.16 over the macros
M6      0.288       5.4         straps
M7      0.544       5.4         straps between M6 and M8
M8      1.6         5.4         mesh
M9      1.6         5.4         mesh and supply pins
======  ==========  ==========  ===================================

Static IR drop is limited to 3% per rail, taking 2 mW per macro at full rate. The supplies are
fed at the die's bump positions on the M9 straps, one bump per rail every 40 um in each
direction, rather than along the whole straps. The figure therefore covers the path from the
bumps to the cells, which is the share of the drop that belongs to this level.

Clock tree
==========

``clk_core`` insertion delay is at most 350 ps, and skew is at most 80 ps apart from scheduled
offsets. The 712 north-edge port registers, and the registers that ``req_ready`` and
``tile_ready`` reach, must stay within 30 ps of their mean clock arrival, because sign-off holds
registers on port paths to that window. Most of them sit in one band along the north edge, but
the registers that the ready inputs and the return port reach lie deeper in the block. Port
registers are not moved between leaves of the tree: such a move, to leaves that arrive near the
mean, was withdrawn after run full-2, because it put registers from behind clock gates onto other
gates' leaves and changed their enables. Only whole branches are balanced: the ungated register
tree and the gated branches (below). ``make clock-tree`` measures the window: 20.7 ps at SS,
20.5 ps at TT and 20.6 ps at FF in releases 1.1 to 1.3 (runs full-10, full-12 and full-13, which
share their tree). The first build of release 1.1 (run full-8) missed it at 39.0, 34.0 and
31.4 ps, from ungated registers of the return and read stages that the ungated tree brought late.

The clock muxes are placed at their clock pins. A BUFx16f_ASAP7_75t_SL (``core_clock_root``) at
the output of the ``clk_core`` mux drives the root, because the AO22 mux alone gives a slow edge
and adds to the insertion delay. The tree is built of BUFx12_ASAP7_75t_SL. The
clock gates are sized to ICGx4_ASAP7_75t_R and are held in place while the tree is built so that
they are not cloned. Each macro clock pin has its own gate, an ICGx8DC_ASAP7_75t_R, because into
the 25 fF macro clock pin an ICGx1 gives an edge of about 390 ps and an ICGx4 up to 88 ps at SS,
over the clock transition limit. These 16 gates are left off the tree while it is built and are
then hung on the tree buffer output whose arrival, with the gate delay, puts the macro pin at the
wanted time. A tap is chosen for its arrival and its distance together, so the eight write clocks
do not share one arrival: they spread over about 20 ps at SS. The ECO's first round therefore
measures each ``wclk`` on the routed database at SS, in a session of its own
(flow/write_clocks.tcl), and puts a BUFx4f_ASAP7_75t_SL (``write_clock_delay_*``) ahead of the
clock pin of each write gate whose ``wclk`` arrives more than 95 ps before the flop mean, 5 ps
inside the limit on scheduled offsets. The buffer delays that pin by about 14 ps at SS.

The tree builder gives the 613 ungated registers a tree of their own and delays its root with a
chain of buffers to the arrival of the clock gates' pins, not of the registers behind the gates. In
run full-8 the ungated registers then arrived 10 to 40 ps after the register mean at SS (23 ps on
average), and the port registers among them up to 39 ps after the mean of the port registers.
When the mean of the ungated registers lies more than 10 ps from that of the gated ones, the highest
buffer that drives ungated registers alone is hung again, by its input, on the tree buffer output
that brings the two means together; taps in its own subtree are left out. In runs full-10, full-12
and full-13 the estimate after the tree read 8.6 ps and left the buffer in place, and the
global-route parasitics read 16.6 ps, after which the buffer was hung from the last net of the
delay chain on a net of the tree's first level (flow logs of the tree and balance steps).

The tree builder also balances a gated branch against the free ones only coarsely. After the macro
gates are hung, every other clock gate whose registers arrive more than 25 ps from the register mean
is hung again on the tree buffer output that brings them to it. Both steps run first on the
placement estimate, then in a session of its own on global-route parasitics of the built tree, where
a long wire below a gate shows. In run full-7 the tile output registers arrived 43 ps after the mean
on the routed layout, while the estimate had them within 25 ps.

Scheduled offsets stay within 100 ps either way at every pin of the group and are not applied to
port registers. ``make clock-tree`` holds each ``wclk`` pin to that window at SS, TT and FF and
counts each one's distance from the group's offset in the skew.

=====================  ==================================  ===================================
Sink group             Offset                              Path served
=====================  ==================================  ===================================
macro write clocks     advanced by the missing macro       hold at the macro write inputs
                       input hold plus 10 ps, in steps of  (50 ps, typical view) from the
                       10 ps, at most 90 ps; a pin more    write stage
                       than 95 ps early is delayed by a
                       buffer in the ECO
macro read clocks      none, level with the mean of the    column read starts on time, so the
                       registers                           ``tile_ready`` stall budget is kept
=====================  ==================================  ===================================

Hold at the macro read address inputs is repaired by hold buffers next to the macros.

A read-clock advance is added only if placed timing of the column read needs one, and then the
``tile_ready`` stall budget shrinks by the same amount. An advanced launch moves hold risk onto
the 256-bit port registers and onto scan paths at the FF corner. That risk is repaired by hold
buffers, whose area is counted at both corners. The final table of offsets (runs/offsets.txt),
with the group's mean and worst pin offset and the slack of each path with and without its offset,
is produced from the final database.

Timing plan
===========

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 27 ps setup
uncertainty and 8 ps hold uncertainty. Hold buffers stay under 8% of standard-cell area, and
SLVT cells are at most 32% of cells. The macros have a typical view only (0.7 V), so they carry
a 10% derate, and every figure below that rests on them is an estimate.

Port budgets
------------

Each budget applies to every port of its interface in its direction in ``func``, against the
mean clock arrival at the port registers. The time left inside the block is the period less the
budget and the setup uncertainty.

=================  ==========  =========  ================================================
Interface          Direction   Budget     Left inside the block
=================  ==========  =========  ================================================
descriptors        in          400 ps     461.8 ps, pin to port register
requests           out         355 ps     506.8 ps, port register to pin
read data          in          445 ps     416.8 ps, pin to port register
tiles              out         400 ps     461.8 ps, port register to pin
``tile_ready``     in          400 ps     461.8 ps, pin to the read-side clock gates
ring               in, out     5 ns       5 ns less uncertainty, in ``clk_ring``
scan               in, out     50%        half of the clock period, both modes
=================  ==========  =========  ================================================

In ``shift`` every port is held to half of the ``scan_clk`` period. Resets and crossings are
bounded by a maximum delay of one ``clk_core`` period. Every port is driven by
BUFx4_ASAP7_75t_R and loaded with 10 fF.

Transition limits
-----------------

Both limits hold at every corner in both modes and bind at SS.

=========  =======  ==========================================================
Pins       Limit    Derived from
=========  =======  ==========================================================
data       160 ps   the last table step of the cells, 18% of the period
clock      80 ps    sign-off's 60 ps at TT, scaled by the tree buffer to SS
=========  =======  ==========================================================

The kit's cell tables are characterized for input transitions of 5 to 320 ps in steps of a
factor of two, and the register file's pins up to 227 ps. Above 160 ps every delay and setup
time is interpolated across the widest step of a table, so the data limit is 160 ps, 18% of the
888.8 ps period.

Sign-off holds every clock pin to 60 ps at TT. The SDC limit applies at every corner, so it is set
for SS. The tree buffer (BUFx12_ASAP7_75t_SL) gives an output transition 1.41 times as long at SS
as at TT across its table, and on the routed tree of release 1.0 (run full-6) the macro clock
pins measured 1.52 times their TT transition at SS. A clock limit of 80 ps at SS therefore keeps every clock pin
below 57 ps at TT, and is 9% of the period.

OpenSTA applies a clock-path transition limit to ideal clocks only, so neither the resizer nor
sign-off's electrical check sees it on the built tree. The tree is built to meet it at SS, and
``make clock-slew`` measures every pin of the clock network at each corner and mode on the final
layout and fails where one is over. Data repair leaves a margin on the estimated wires: 20% after
placement and after the tree, 10% at global route. The ECO rebuilds every net with an input pin
within 10% of the data limit on the extracted wires.

Critical paths
--------------

=============================  ==============================================================
Path                           Budget and plan
=============================  ==============================================================
column read                    The period less 27 ps of uncertainty and about 20 ps of setup
                               leaves 842 ps. The macro access is 240 ps (218 ps typical, with
                               the 10% derate). Only a 2:1 half select and an 8:1 one-hot
                               un-rotate follow, placed between the macros and the port
                               registers. Synthesized with ideal wires the path arrives at
                               about 416 ps, and with the wire toward the north band it is
                               about 650 ps by estimate, so the read clock is not advanced.
address step loop              The period less 27 ps of uncertainty, about 80 ps of clock to
                               output and about 15 ps of setup leaves about 765 ps for the
                               34-bit add and the two selects. It uses a parallel-prefix adder,
                               the fold is one stage later, and the loop registers are placed
                               together. The target is under 700 ps at SS before placement.
scheduler select               The row-hit bits, aged flags and pairwise age order are
                               registered per queue head, so the select is one level of
                               pairwise terms over 16 heads.
macro input hold               50 ps at all corners in the typical view. The write clocks are
                               advanced by a scheduled offset and hold buffers are placed next
                               to the macros.
``tile_ready`` to the stall    Reaches the read clock gates combinationally, within 461.8 ps
                               less the ICG setup of about 60 ps at SS, or about 400 ps.
=============================  ==============================================================

Flow
====

Synthesis runs in OpenROAD-flow-scripts with the clock in its SDC and the stock adder mapping
replaced by a parallel-prefix mapping. Floorplan, scan insertion, power grid, placement, clock
tree, routing, ECO and finishing are the project's own OpenROAD Tcl stages. Each stage saves a
database and is rerun only when the content of its inputs changes. The flow repairs timing at SS
and FF together. The hand-off views are the GDS, the LEF, a Liberty model per corner, the
netlist, the SPEF and an SDC per mode.
