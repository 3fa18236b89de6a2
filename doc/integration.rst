================================
Grapefruit-TGE Integration Notes
================================

Grapefruit-TGE is the strided and 2D tile gather engine of one HBM pseudo-channel, and the base die
carries 64 copies of it. Each copy is the hardened ASAP7 level ``tge``, one flat block with eight
``fakeregfile_128x64`` register files, and its main clock ``clk_core`` runs at 888.8 ps. Its four
wide interfaces face the channel switch on the north edge. The register ring, the clocks, the
resets and scan are on the west edge. The function behind the ports is given in Grapefruit-TGE
Specification and the transfers in Grapefruit-TGE Interface. The block is signed off on the database
of run full-13 (release 1.3), and every measured figure stands in a table or sentence that names its
run.

Outline and pins
================

Outline
-------

The outline is 172.80 x 86.40 um with its long side to the north, and the core is inset by 1.08 um
on every side (170.64 x 84.24 um). The block's own signals are routed on M1 to M7, and M8 and M9
carry only its power grid. The abstract obstructs every layer from M1 to M9 over almost the whole
outline, so no die wiring can cross the block. The eight register files stand in one row under the
``rd_*`` and ``tile_*`` pins, as described in Grapefruit-TGE Specification, section Placement.

North edge
----------

The channel switch to the north is reused from the previous base die, so the wide ports are placed
in its pin order from west to east, with bus bits ascending. The pins are on M5, each 0.024 um wide
and 0.4 um deep at the edge, and each pin centre is on an M5 track (0.048 um). The pins are spread
evenly from 2.16 um inside the west corner to 2.16 um inside the east corner, a nominal spacing of
0.237 um, so neighbouring pins are 0.240 um (5 tracks) or 0.192 um (4 tracks) apart. The
coordinates below are pin centres in the LEF views of runs full-6, full-8, full-10 and full-12, which agree,
measured from the west edge.

===============  =====  =====================================================  =======  =======
Interface        Pins   Order, west to east                                    First x  Last x
===============  =====  =====================================================  =======  =======
descriptors in   130    ``desc_valid``, ``desc_ready``, ``desc_data[0:127]``   2.172    32.748
requests out     50     ``req_valid``, ``req_ready``, ``req_data[0:47]``       32.988   44.604
read data in     265    ``rd_valid``, ``rd_tag[0:7]``, ``rd_data[0:255]``      44.844   107.388
tiles out        267    ``tile_valid``, ``tile_ready``, ``tile_data[0:255]``,  107.628  170.652
                        ``tile_last``, ``tile_user[0:7]``
total            712
===============  =====  =====================================================  =======  =======

West edge
---------

The ring, clock, reset and scan pins are on M4, each 0.4 um deep at the edge and 0.024 um wide, at
a pitch of 0.96 um (20 tracks). They are listed from north to south, bus bits ascending to the
south, and the column of 41 pins is centred on the edge. The y values are pin centres in the LEF
views of runs full-6, full-8, full-10 and full-12, which agree.

==========================================  ==================
Pins, north to south                        y (um)
==========================================  ==================
``ring_in_valid``, ``ring_in_data[0:7]``    62.412 to 54.732
``ring_out_valid``, ``ring_out_data[0:7]``  53.772 to 46.092
``clk_ring``                                45.132
``clk_core``                                44.172
``scan_clk``                                43.212
``rst_core_n``                              42.252
``rst_ring_n``                              41.292
``scan_mode``                               40.332
``scan_en``                                 39.372
``scan_in[0:7]``                            38.412 to 31.692
``scan_out[0:7]``                           30.732 to 24.012
==========================================  ==================

Supplies
========

The block has one supply pair, VDD and VSS, with its pins on M9. Its grid ends in a mesh of 1.6 um
straps on M8 (east to west) and M9 (north to south), at a pitch of 5.4 um per rail. M7 straps
(0.544 um at 5.4 um) join the M6 straps to M8, and each register file has its own M5 grid. The
layer table is given in Grapefruit-TGE Specification, section Routing and power, and the pin
straps below are those of the LEF views of runs full-6, full-8, full-10 and full-12, which agree.

=====  ====================  =================================  ==================
Rail   M9 pin straps         Centres (um)                       Extent in y (um)
=====  ====================  =================================  ==================
VDD    31, 1.6 um wide       x = 5.78 + 5.4 k, k = 0 to 30      1.071 to 85.329
VSS    32, 1.6 um wide       x = 3.08 + 5.4 k, k = 0 to 31      1.071 to 85.329
=====  ====================  =================================  ==================

The static IR drop figure assumes that each rail is fed at the die's bumps, one bump per rail every
40 um in each direction. Each bump is taken as one 1.6 um box on the nearest M9 strap of its rail, at
the positions below (the power sources of signoff/tge.toml), and each register file is taken to
draw 2 mW.

=====  ====================================  ============
Rail   x (um)                                y (um)
=====  ====================================  ============
VDD    21.98, 59.78, 97.58, 140.78           23.2, 63.2
VSS    40.88, 78.68, 121.88, 159.68          23.2, 63.2
=====  ====================================  ============

The die must feed both rails at these sixteen points, or more densely, through V9 onto the M9
straps. The limit of 3% per rail covers only the path from these points to the cells, so the drop
in the die's grid and bumps above them belongs to the die's own budget.

Clocks
======

=============  ==========  ======  ====================================================
Clock          Period      Mode    Use
=============  ==========  ======  ====================================================
``clk_core``   888.8 ps    func    datapath, register files, configuration registers
``clk_ring``   10 ns       func    ring node and mirrors, asynchronous to ``clk_core``
``scan_clk``   10 ns       shift   scan shift, at both clock roots
=============  ==========  ======  ====================================================

Each domain's root has a clock mux (``u_core_clock_mux``, ``u_ring_clock_mux``) placed at its clock
pin, which selects ``scan_clk`` when ``scan_mode`` is 1. The muxes are not glitch-free, so
``scan_mode`` must be static within a mode. A BUFx16f_ASAP7_75t_SL (``core_clock_root``) drives the
``clk_core`` tree from its mux. Every clock gate takes ``scan_en`` as its test enable, and the write
clocks of the register files are advanced by a scheduled offset, each within 100 ps of the
register mean.

The port budgets are counted from the mean clock arrival at the block's port registers. The die's
tree must therefore deliver ``clk_core`` to the channel switch's registers at the block's
``clk_core`` pin arrival plus the mean latency of the port registers (section Measured figures).
The ``clk_core`` insertion delay is held to 350 ps, and the port registers to within 30 ps of their
mean. The other ports are counted in the same way against the clocks named in section Timing model.
The Liberty views carry the tree of each clock as minimum and maximum clock-tree path arcs, so a die
analysis with the views needs no separate latency.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each enters a two-flop
synchronizer of its own domain and is applied synchronously. The clocks must run while a pin is
low. The synchronizers have no reset, so at power-up each synchronized reset is unknown until its
pin has been low for two edges. A pin held low for its minimum length resets its domain completely
from any state.

==============  ========================  ====================================================
Pin             Minimum low               Synchronized reset
==============  ========================  ====================================================
``rst_core_n``  64 ``clk_core`` cycles    asserts after the 2nd ``clk_core`` edge after the pin
                                          falls and releases after the 2nd edge after it rises
``rst_ring_n``  8 ``clk_ring`` cycles     asserts after the 2nd ``clk_ring`` edge after the pin
                                          falls and releases after the 2nd edge after it rises
==============  ========================  ====================================================

Each edge count can be one more when the pin changes close to an edge. The minimum lengths are
derived in Grapefruit-TGE Specification, section Minimum reset lengths.

A drain window follows every core reset. Let edge D be the last ``clk_core`` edge at which the
synchronized reset is asserted. Returns sampled at edges D+1 to D+1024 are dropped and counted in
``DROPPED_RETURNS``, and no request is granted before edge D+1025. Descriptors are accepted during
the window. Tags stay unique only if the channel controller keeps its maximum return latency of
1024 ``clk_core`` cycles across the reset.

The edges in the table below are counted from the change of the reset pin.

==============================================  =====  =================================================
Port                                            Reset  Behaviour
==============================================  =====  =================================================
``desc_ready``                                  core   0 from the 2nd edge after the pin falls, 1 after
                                                       the 2nd edge after it rises
``req_valid``                                   core   0 from the 2nd edge, and until after edge D+1025
``tile_valid``                                  core   0 from the 2nd edge
``desc_valid``, ``req_ready``, ``tile_ready``   core   no transfer completes from the 3rd edge
``req_data``                                    core   not defined
``rd_valid``, ``rd_tag``, ``rd_data``           core   ignored and not counted from the 3rd edge
``tile_last``, ``tile_user``                    core   0 from the 2nd cycle of reset
``tile_data``                                   core   0 from the 3rd cycle of reset
``ring_out_valid``                              ring   0 from the 2nd ``clk_ring`` edge
``ring_out_data``                               ring   not defined
==============================================  =====  =================================================

A core reset leaves the ring domain running. ``STATUS[0]`` then reads 0 and write frames are
refused (status 0x82). A ring reset leaves every core port unaffected. The full port timing around
each reset is given in Grapefruit-TGE Interface, section Resets at the ports.

Ring connection
===============

``ring_in_*`` comes from the previous node of the die's register ring and ``ring_out_*`` goes to
the next, both in ``clk_ring``. The node has one register stage, so a byte passes it in one
``clk_ring`` cycle, and idle cycles (``ring_in_valid`` at 0) pass as idle cycles. A frame is seven
consecutive valid bytes followed by at least one idle cycle.

=======  ========  ==========================================================
Byte     Name      Content
=======  ========  ==========================================================
0        header    operation in bits 7:6 (01 read, 10 write), hop count in
                   bits 5:0
1        address   register address
2        status    0x00 when sent, answer flags when taken
3 to 6   data      data bits 7:0 to 31:24
=======  ========  ==========================================================

Frames are addressed by hop count. A read or write frame with a nonzero hop count is forwarded with
the count decreased by one. A node takes a frame that arrives with hop count 0 and status bit 7 at
0, answers in the status byte with bit 7 set, and every later node forwards the answered frame
unchanged. A frame sent with hop count n is therefore taken by the node n places downstream of the
master, where the first node is place 0.

After ``rst_ring_n`` rises the node forwards nothing and takes nothing until it has sampled an idle
cycle at the 3rd ``clk_ring`` edge or later. The first frame that can be taken has its header
sampled at the 4th edge, after such an idle, and a run that starts before that idle is discarded
whole. The register map, the status codes and the spacing rules for the ring master are given in
Grapefruit-TGE Interface, section Ring.

Scan
====

=======  =============  ===========  =======================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  =======================================
func     0              0            ``clk_core`` and ``clk_ring``
shift    1              1            ``scan_clk`` (10 ns) at both roots
=======  =============  ===========  =======================================

Scan is full. Every flop except the register file contents is an SDFH scan flop, and chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. The chain lengths below are those of runs full-6,
full-8, full-10 and full-12, which agree.

=======  ===============  ===============  ===============================================
Chain    Func domain      Flops            Contents
=======  ===============  ===============  ===============================================
0        ``clk_ring``     136              every ring-domain flop
1        ``clk_core``     1,173            southernmost of seven core bands of equal count
2        ``clk_core``     1,174            core band 2
3        ``clk_core``     1,174            core band 3
4        ``clk_core``     1,173            core band 4
5        ``clk_core``     1,177            core band 5
6        ``clk_core``     1,174            core band 6
7        ``clk_core``     1,174            northernmost core band
total                     8,355
=======  ===============  ===============  ===============================================

The SDFH flops have only an inverting output, so the data inverts at every stage, and a chain of
odd length returns its input inverted. Each chain ends on a flop that resets, so every
``scan_out`` bit is known after a reset. In shift the register file clocks toggle with
``scan_clk`` and their enables follow scan data, so the buffer contents are lost. Every flop holds
scan data after a shift, so both resets are needed after scan. The flow writes the order of every
chain to build/tge/cts/scan_chains.txt, and ``make scan-sim`` shifts through every chain of the
final netlist.

Timing model
============

The block is timed in two modes at three corners, with 5% OCV on cells and wires, 27 ps of setup
uncertainty and 8 ps of hold uncertainty on every clock. Every port is specified with a
BUFx4_ASAP7_75t_R driver and a 10 fF load.

=======  ========================  ==============================  ===================================
Mode     Constraints               Clocks                          Case analysis
=======  ========================  ==============================  ===================================
func     constraints/func.sdc      ``clk_core``, ``clk_ring``      ``scan_mode`` 0, ``scan_en`` 0
shift    constraints/shift.sdc     ``scan_clk``                    ``scan_mode`` 1, ``scan_en`` 1
=======  ========================  ==============================  ===================================

=======  ========  ============  ====================
Corner   Voltage   Temperature   Checked at sign-off
=======  ========  ============  ====================
SS       0.63 V    100 C         setup and hold
TT       0.70 V    25 C          setup and hold
FF       0.77 V    0 C           setup and hold
=======  ========  ============  ====================

The register files have a typical view only (0.7 V), which is used at every corner with a 10%
derate in place of the 5%. Every figure that rests on it is an estimate. These are the macro paths
inside the block (the column read into the ``tile_data`` port register and the write stage into the
register files) and the scheduled advance of the write clocks. The Liberty views of the block carry
the same estimate at every corner.

A budget below is the largest external delay that the die may take on a port, counted from the
mean clock arrival at the port registers. The smallest external delay is 0 on every port, so the die
must not change an input before that arrival. The block keeps the rest of the period, less the
setup uncertainty, as derived in Grapefruit-TGE Specification, section Port budgets.

==============================================  ======  ========  ==========================================
Ports                                           Dir     Budget    Reference
==============================================  ======  ========  ==========================================
``desc_*``                                      in/out  400 ps    ``clk_core``
``req_*``                                       in/out  355 ps    ``clk_core``
``rd_*``                                        in      445 ps    ``clk_core``
``tile_*``                                      in/out  400 ps    ``clk_core``
``ring_*``, ``scan_in[0]``, ``scan_out[0]``     in/out  5 ns      ``clk_ring``
``scan_clk``, ``scan_mode``, ``scan_en``        in      444.4 ps  ``clk_core``
``scan_in[1:7]``, ``scan_out[1:7]``             in/out  444.4 ps  ``clk_core``
``rst_core_n``, ``rst_ring_n``                  in      888.8 ps  maximum delay in both modes, no hold check
every other port, in shift                      in/out  5 ns      ``scan_clk``
==============================================  ======  ========  ==========================================

Views
=====

``make views`` writes the hand-off views of the final database into build/tge/views. It runs after
``make finish`` and again whenever the final database, its parasitics, the view scripts, the Liberty
read or either constraints file changes. ``make signoff`` writes the views before the sign-off
command, so that the manifest records the checkout as committed before ``--record`` rewrites
runs/signoff.csv. ``make check-views`` checks the written views.

=====================================  =============================================================
File                                   Content
=====================================  =============================================================
``tge.gds``                            layout, with an empty cell for ``fakeregfile_128x64``
``tge.lef``                            abstract with the pins, the supply straps and the obstructions
``tge_<mode>_<corner>_late.lib``       Liberty view for the maximum (setup) analysis, func and shift at
                                       SS, TT and FF
``tge_<mode>_<corner>_early.lib``      Liberty view for the minimum (hold) analysis, the same set
``tge.v``                              netlist, without tap, filler and decap cells
``tge.spef``                           parasitics of the final database, one extraction
``tge_func.sdc``, ``tge_shift.sdc``    constraints of each mode, written from the final database
``MANIFEST.txt``                       commit, state of the checkout, run, database checksum, and the
                                       size and checksum of every view
=====================================  =============================================================

The area attribute of the Liberty views is not the outline area, which is taken from the LEF.

Liberty views
-------------

Each mode and corner has a late and an early view. They hold the same setup, hold and clock-tree
arcs and differ only in the clock-to-output of the outputs, because one Liberty arc carries one
delay.

======  ==========================================  ===============================================
View    Clock-to-output                             Serves
======  ==========================================  ===============================================
late    latest, with late derates                   the maximum analysis: setup at the block's inputs
                                                    and at the die's registers behind its outputs
early   earliest, with early derates                the minimum analysis: hold at the block's inputs
                                                    and at the die's registers behind its outputs
======  ==========================================  ===============================================

In OpenSTA the late view is read with ``read_liberty -max`` and the early view with ``read_liberty
-min`` for the same corner. A die analysis that reads the late view alone for hold is optimistic on
every output by the spread of the block's clock-to-output.

Each view is written by ``write_timing_model`` in a session with one corner loaded, from the
mode's constraints without the driving cells. The model would count the clock port's driving cell
into every arc. ``write_timing_model`` sets every ``set_timing_derate`` aside while it runs (it swaps
the derating factors out of the constraints in ``MakeTimingModel::saveSdc``), so a model written
with 5%, with 50% or with no derate is the same file. The session therefore writes the derates of
the constraints into the delays of every cell and net arc before the model is made, the early
factor into the minimum delay and the late factor into the maximum delay (0.95 and 1.05, and 0.90
and 1.10 on the register files). Timing checks carry no derate, as at sign-off.

The model keeps the latest clock-to-output only, and it adds an external load through the driver's
table alone, without the wire between the driver and the pin. Each clock-to-output table is
therefore shifted to the arrival that the derated timer finds at the pin with the specified 10 fF
load, the latest in the late view and the earliest in the early view. Its slope against load is
the driver's table, without derate and without the wire.

The scalar arcs have no transition axis. The early paths of every view are timed with an ideal
edge at the pins, and the late paths with the slowest edge that the specified BUFx4_ASAP7_75t_R
gives at the first pins behind each port. The views hold for any transition at the pins up to that
edge, which is at most 34.2 ps (SS), 23.7 ps (TT) and 18.3 ps (FF), on ``rd_valid`` (runs full-10, full-12 and full-13;
34.8 ps at SS in run full-8, 24.8 ps at SS on ``rd_data[24]`` in run full-6).

The shift views hold ``scan_en`` at 1, as sign-off does, and so does the reference session. Every
timing session of the flow reads the clock gates (ICG cells) with the condition taken off their
falling clock arc, which is how sign-off reads them. With the condition, OpenSTA passes no clock
edge through a gate whose test enable is held at 1, so that in shift 7,710 of the 8,363 registers
had no clock (run full-10's database). Release 1.1's shift views therefore left ``scan_en`` free
instead. The reset pins become setup arcs against the clock
of their synchronizer, without hold or removal arcs.

Check of the views
------------------

``make check-views`` checks that every port of the netlist is a LEF pin on the edge, layer and
position in the order that flow/floorplan.tcl places it, that the LEF pins equal the layout's, that
every port has the arcs of its constraints in both views, and that the two views differ in
clock-to-output only.

It then compares every arc with a reference session of its own, which times the final database at
the same corner with the constraints of sign-off, derates and driving cells included. OpenSTA adds a
driving cell's load-dependent delay to the wire edges of its port. A die analysis computes that
delay itself from the pin capacitance of the view, so the reference refers each arrival to the pin
by taking the driver's share out of the wire edges. With the timer's arrivals at the data pin
(*A*) and at the clock pin (*C*), the late and early values marked *l* and *e*, the period *T*, the
uncertainties *u* and the bound *B* of a reset, each arc is compared on each edge as follows.

=====================  ========================================================  ===========================
Arc                    Slack or arrival that the view gives                      Timer's figure
=====================  ========================================================  ===========================
input setup            *T* - *u* + *C*\ :sub:`e` - *A*\ :sub:`l` - setup         setup slack of the port
input hold             *A*\ :sub:`e` - *C*\ :sub:`l` - *u* - hold                hold slack of the port
reset                  *B* - *A*\ :sub:`l` - setup - synchronizer clock (early)  setup slack of the bound
late clock-to-output   *C*\ :sub:`l` + late table at pin capacitance + 10 fF     latest arrival at the pin
early clock-to-output  *C*\ :sub:`e` + early table at pin capacitance + 10 fF    earliest arrival at the pin
=====================  ========================================================  ===========================

No arc may be more optimistic than the timer, to 0.005 ps of rounding, or more pessimistic by more
than 15 ps. The bound follows from what the views cannot represent:

* Rise and fall are kept apart in every arc, so they add nothing.
* Each arc takes the worst path of its port and edge, as the timer's port slack does, so the merge of
  paths adds nothing.
* The views carry the timer's early and late derates on every cell and net, the clock paths
  included. The timer finds no common clock path between a port and its register, because the
  launch starts outside the tree, so no reconvergence credit is lost.
* The ideal edge on the early paths makes the first cell behind a pin faster than the specified
  driver's edge does. The first cells are BUFx2, BUFx8 and the AO22x2 clock muxes, whose delay in
  the kit's tables rises by at most 0.385 ps per ps of input transition up to 40 ps at SS, at any
  load of the tables (the slope falls as the transition grows). With at most 34.8 ps at the first
  pins (run full-8; 34.2 ps in runs full-10, full-12 and full-13), an early path is at most 0.385 x 34.8 = 13.4 ps too fast. Hold arcs take this on the data pin, and setup arcs, resets and
  the early clock-to-output on the clock pin. The late paths add the degradation of the port's own
  wire once more, below 1 ps.

The bound is therefore 15 ps. A transition at the first pins of more than 36 ps at SS needs a new
bound. Release 1.1's views were first checked against 10 ps, derived from run full-6's 24.8 ps, and
met it; the bound was raised with this derivation once run full-8 measured 34.8 ps. To see the check fail, lower one setup value in a copy of the views and point the check at
the copy::

    cp -r build/tge/views /tmp/views_low
    awk '/pin\("desc_data\[5\]"\)/ {p = 1} p && /setup_rising/ {s = 1} s && /values/ {match($0, /"[^"]*"/); v = substr($0, RSTART + 1, RLENGTH - 2) - 5; sub(/"[^"]*"/, "\"" v "\""); s = p = 0} 1' build/tge/views/tge_func_SS_late.lib > /tmp/views_low/tge_func_SS_late.lib
    python3 scripts/check_views.py --views /tmp/views_low

It reports ``FAIL func SS: setup arc of desc_data[5] (rise) is optimistic by 1.674 ps`` on the
database of trial-16, whose final database is run full-13's, as on runs full-12, full-10 and full-8
(1.677 ps on run full-6), besides the changed checksum.

Pessimism of the views against the timer on the database of run full-13, in ps (``make
check-views`` of that run, which gave the same figures on runs full-12 and full-10). The last column gives the same comparison for the release 1.0 views
on the database of run full-6 (one view per corner, without derates), where a negative figure is
optimistic:

======  ======  ============  ============  ============  =============  ============  =================
Mode    Corner  Input setup   Input hold    Reset         Late output    Early output  Release 1.0 worst
======  ======  ============  ============  ============  =============  ============  =================
func    SS      3.3 to 6.3    2.9 to 8.8    3.3 to 3.4    0.02           3.3           -30.0 setup,
                                                                                       -22.1 hold,
                                                                                       -36.2 late output
func    TT      2.0 to 4.8    1.7 to 4.8    2.0           0.02           2.0           -18.5, -16.3, -28.1
func    FF      1.2 to 3.5    1.1 to 2.9    1.2           0.02           1.2           -14.6, -13.2, -23.7
shift   SS      4.6 to 7.5    2.9 to 8.8    4.6           0.04           4.5           -29.8, -24.8, -38.9
shift   TT      3.0 to 5.8    1.7 to 4.8    3.0 to 3.1    0.04           3.0           -18.2, -18.3, -30.1
shift   FF      1.9 to 4.2    1.1 to 2.9    1.9           0.03           1.9           -14.5, -14.6, -25.1
======  ======  ============  ============  ============  =============  ============  =================

Release 1.0 had no early clock-to-output, and its late values were optimistic for hold by up to
181 ps at SS.

What the views do not represent:

* A transition at the pins slower than the one given above. The die must keep its edges at the
  pins below it or add the first cell's sensitivity.
* The slope of a clock-to-output table is the driver's, without derate and without the wire to the
  pin, so the views are exact at 10 fF only. At other loads the error grows with the difference.
* The register files keep their typical-only view at every corner, so every arc through them is an
  estimate.

Measured figures
================

The figures below are from run full-13, the release 1.3 build, with release 1.2 (run full-12)
beside them. The sign-off figures are from its whole ``signoff run``, and the clock and hold-buffer
figures are from the project's checks on its final database. The two builds share their tree and
routed databases; release 1.3's ECO adds a buffer ahead of the write clock gates of banks 0 and 1.

=============================================  ==========================================  ==========================================  ======================
Figure                                         Run full-13                                 Run full-12                                 Source
=============================================  ==========================================  ==========================================  ======================
sign-off                                       SIGNOFF PASS (``--record`` and              SIGNOFF PASS (``--record`` and              ``signoff run``
                                               ``--release``)                              ``--release``)
setup WNS, func                                +3.3 ps SS, +140.2 ps TT, +210.5 ps FF      +3.3, +140.2, +210.4 ps                     ``signoff run``
hold WNS, func                                 +18.2 ps SS, +10.1 ps TT, +3.2 ps FF        +18.2, +10.3, +3.2 ps                       ``signoff run``
setup WNS, shift                               +470.5 ps SS, +581.5 ps TT, +641.8 ps FF    +470.3, +581.5, +641.8 ps                   ``signoff run``
hold WNS, shift                                +18.2 ps SS, +10.1 ps TT, +3.2 ps FF        +18.2, +10.3, +3.0 ps                       ``signoff run``
worst data transition (limit 160 ps)           141.5 ps at SS, 137.8 ps at FF (trial-16,   141.5, 137.8 ps                             ``make transitions``
                                               whose final database is full-13's)
worst clock pin transition (limit 80 ps)       61.2 ps at SS                               61.2 ps                                     ``make clock-slew``
static IR drop (limit 3% per rail)             2.56% (17.9 mV)                             2.56% (17.9 mV)                             ``signoff run``
power on the workload                          75.2 mW, of which 59.9 mW in the register   75.2 mW                                     ``signoff run``
                                               files
``clk_core`` insertion delay (limit 350 ps)    320.6 ps SS, 248.6 ps TT, 209.4 ps FF       320.5, 248.6, 209.4 ps                      ``make clock-tree``
port registers from their mean (limit 30 ps)   20.7 ps SS, 20.5 ps TT, 20.6 ps FF          the same                                    ``make clock-tree``
skew outside scheduled offsets (limit 80 ps)   48.9 ps SS, 43.3 ps TT, 42.0 ps FF          48.7, 43.3, 42.0 ps                         ``make clock-tree``
``clk_ring`` skew (limit 80 ps)                16.4 ps SS, 10.6 ps TT, 7.6 ps FF           not measured                                ``make clock-tree``
scheduled offset of each write clock, either   -94.9 ps SS, -74.7 ps TT, -65.2 ps FF       -101.2, -80.0, -68.8 ps                     ``make clock-tree``
way (limit 100 ps)                             (worst pin)
cells                                          34,421 synthesized, 38,692 placed           34,421, 38,687                              ``signoff run``
                                               without fill
standard-cell area                             6,147.4 um2, 58.9% of the core with taps    6,146.9 um2, 58.9%                          ``signoff run``
                                               and macros
=============================================  ==========================================  ==========================================  ======================

The clock arrival that sign-off measures at the registers, which the port budgets count from, is
300.8 ps (SS), 228.0 ps (TT) and 188.2 ps (FF) for ``clk_core``, 158.6, 116.8 and 93.8 ps for
``clk_ring``, and 323.8, 243.5 and 199.1 ps for ``scan_clk`` (run full-13).

The port registers spread 20.7 ps at SS around their own mean, within the 30 ps that Grapefruit-TGE
Specification, section Clock tree, allows. The first release 1.1 build (run full-8) missed it at
39.0 ps, with ungated registers of the return and read stages late; releases 1.1 and 1.2 balance the
ungated registers' tree against the gated registers.

Hold buffers of the final database, by mode and corner (``make hold-buffers``, run full-13). A
buffer is counted as needed where the hold slack through it is smaller than its own delay, an
estimate that leaves out the change of its neighbours' loads. Shift is timed with ``scan_en`` at 1.
Release 1.2 had 1,608 buffers (117.2 um2, 1.91%), of which 0.49% (func) and 0.70% (shift) were
needed at FF.

======  =====  ============  ==========  =======  ======  =================  ============
Corner  Mode   Hold buffers  Area (um2)  Share    Needed  Needed area (um2)  Needed share
======  =====  ============  ==========  =======  ======  =================  ============
SS      func   1,611         117.4       1.91%    0       0.0                0.00%
SS      shift  1,611         117.4       1.91%    5       0.4                0.01%
FF      func   1,611         117.4       1.91%    401     29.2               0.48%
FF      shift  1,611         117.4       1.91%    582     42.4               0.69%
======  =====  ============  ==========  =======  ======  =================  ============

Limitations and open items
==========================

* The register file has no layout, so the GDS holds an empty ``fakeregfile_128x64`` cell that the
  die stream must fill.
* Macro paths and the write clock offsets rest on the register file's typical-only view and are
  estimates, at every corner and in every Liberty view.
* Only func and shift are constrained, so a capture cycle (``scan_mode`` 1, ``scan_en`` 0) is not
  timed.
* The constraints limit transitions to 160 ps on data pins and 80 ps on clock pins (Grapefruit-TGE
  Specification, section Transition limits). OpenSTA holds the clock limit on ideal clocks only, so
  sign-off's electrical check does not see it on the built tree, and ``make clock-slew`` measures it.
* ASAP7 has no antenna rules, so antenna is not checked.
* The IR drop figure stops at the bump positions of section Supplies.
* One mutant of the sign-off's control draw survives. It inverts the reset term of the return port's
  clock-gate enable (``rd_valid | reset`` in rtl/tge_return.sv). It changes no port, and the
  sign-off bench may not reach inside the design, so only the unit testbench of the return port
  (``make return-sim-mutant``) sees it.
