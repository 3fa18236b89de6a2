Trial-12 and run full-8 (release 1.1, first build)
==================================================

Run full-8 was the first release 1.1 build. It missed the port register window, and run full-10
(`full-10 <full_10.rst>`_) replaced it as the release 1.1 build.

Trial-12 ran ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=trial-12`` on a checkout
whose files equalled commit e063593 and its successors up to 55b973f in every stage input (the
RTL, constraints, flow scripts and settings; its documents and the offset table were older). It
started from the placed database of run full-7, whose placement inputs were unchanged, and ran the
tree, the balance session, routing, the ECO and the finish stage. Its sign-off run passed every
check but ``record`` (no ``--record``), and its own checks failed on the offset table (a new
database, then committed from this build) and on the port register window below.

Run full-8 is the release 1.1 build: ``make release FLOW_THREADS=11 SIGNOFF_CORES=11
RUN_NAME=full-8`` from a clean checkout of 55b973f, with its build folder seeded with trial-12's
stage outputs. make found every stage's inputs unchanged by content and reran none, so the
databases, parasitics and GDS of full-8 are trial-12's files. The views, ``make signoff`` with
``--record`` (the whole sign-off run and every own check) and then the whole sign-off run with
``--release`` ran in full-8. A first attempt from 8085323 ran ``make signoff`` with
``--release --record`` together; the sign-off command refused them in one run (``SIGNOFF ERROR:
CI and releases compare figures with the record; write it in a run of your own``), the attempt was
stopped during its own checks, and ``make release`` was changed to the two runs.

Stages of trial-12
------------------

=====================  ===========================================================================
Stage                  Figures (from the stage logs)
=====================  ===========================================================================
tree                   register mean 323.4 ps, macro gate delay 76.4 ps, write offset 90 ps; 13
                       gates hung again on the placement estimate (9 late by 25 to 30 ps, 4 early
                       by 25 to 34 ps)
balance                on global-route parasitics: ``u_back.u_read.u_output_gate`` +40.0 ps,
                       one slot gate +25.1 ps and two bank queue entry gates -25.8 and -27.8 ps,
                       each hung again
global route           no overflow; setup +1.81 ps and hold -0.71 ps after the repair
detailed route         0 violations
ECO func_1             extraction read setup -2.2 ps and hold -2.9 ps; 6 nets rebuilt for slew with
                       9 buffers, 3 cells resized, 4 hold buffers; +2.6 ps and +3.2 ps in the session
ECO func_2             extraction read hold -1.6 ps: the first round's +3.2 ps was 4.8 ps optimistic;
                       1 hold buffer; +3.2 ps in the session
ECO shift_1            extraction read hold -104.3 ps; 71 hold buffers; +3.2 ps in the session
ECO shift_2            extraction read hold +0.5 ps (2.7 ps optimistic); 3 hold buffers; +3.0 ps in
                       the session
=====================  ===========================================================================

Hold after the ECO
~~~~~~~~~~~~~~~~~~

The ECO repairs hold to 3 ps in its own session. After a hold buffer is placed beside a launch
register, that register's net keeps its extracted wire to the loads that the buffer took over, so
the session reads the register's clock-to-output late and the hold slack high. The first round of
each mode read 2.1 ps (full-7, shift), 2.7 ps (trial-12, shift) and 4.8 ps (trial-12, func) more
than the next extraction found. The second round reads every repair of the first on freshly
extracted wires and repairs what is left; its own repairs were 1 hold buffer in func and 3 in
shift, against 4 and 71 in the first round. Sign-off at FF then read +3.2 ps in func and +2.6 ps
in shift, so the second round's own repairs read at most 0.4 ps optimistic, and the margin that
remains at sign-off is the 2.6 ps of shift. Release 1.0 read +1.0 ps there.

Sign-off, release 1.1 against release 1.0
-----------------------------------------

=================================  ======================================  ======================================
Figure                             Run full-6 (release 1.0)                Run full-8 (release 1.1)
=================================  ======================================  ======================================
setup WNS, func SS                 +1.9 ps                                 +2.6 ps
worst setup path                   ``u_front.u_gen_a.buffer_head[55]``     ``u_front.u_gen_b.buffer_count[1]``
                                   (QN edge 209 ps into nine loads) to     (QN edge 51 ps into five loads) to
                                   the enable of the gate of               the enable of the gate of
                                   ``u_front.g_queue[15]`` entry 1, the    ``u_front.g_queue[12]`` entry 1, the
                                   gate 107 ps earlier in the tree than    gate 146 ps earlier in the tree than
                                   the launch register                     the launch register
hold WNS at FF                     +3.3 ps func, +1.0 ps shift             +3.2 ps func, +2.6 ps shift
worst hold path at FF              a shift path                            func: ``u_back.u_return.g_write[2].``
                                                                           ``stage_address[3]`` to
                                                                           ``u_back.u_read.g_address[2].``
                                                                           ``address[5]`` (SI); shift:
                                                                           ``desc_data[1]`` to
                                                                           ``u_front.u_desc_port.port_data[1]``
hold buffers                       1,770, 129.0 um2, 2.15%                 1,852, 135.0 um2, 2.19%
hold buffers needed at FF          0.88% func, 1.33% shift                 0.45% func, 0.44% shift
placed cells, without fill         37,428                                  38,929
standard-cell area                 6,000.1 um2                             6,164.7 um2
utilization (sign-off placement)   57.8%                                   59.0%
SLVT share of cells                10.03%                                  9.54%
static IR drop                     2.41%                                   2.67% (18.7 mV)
power on the workload              74.9 mW                                 75.2 mW
=================================  ======================================  ======================================

The worst setup path of both releases ends at a bank queue entry's clock-gate enable, whose gate
sits early in the tree, so the check has less time than a register-to-register path. The launch
edge of the worst path is 51 ps instead of 209 ps. The slack stays near zero in both releases
because the ECO repairs setup to a margin of 2 ps and then stops.

Transitions
-----------

Input pin transitions of the final layout, the worst of rise and fall, clock network apart
(``make transitions`` and ``make clock-slew``). The full-6 figures were counted on the full-6
build after its release, data input pins at SS; that build is no longer on this machine, so they
were not read again with scripts/transitions.tcl.

==========================  =========================  ===========================================
At SS                       Run full-6                 Run full-8
==========================  =========================  ===========================================
data pins over 100 ps       30,742                     3,126 on 340 nets
data pins over 150 ps       11,828 on 584 nets         0
worst data pin              270.7 ps                   143.5 ps (``_54570_/A2``)
worst clock pin             88.2 ps (register files)   59.5 ps (a macro write gate's output),
                                                       0 of 11,382 clock network pins over 80 ps
==========================  =========================  ===========================================

At FF the worst data pin is 134.8 ps with 410 pins over 100 ps, at TT 127.5 ps with 494.

Clock tree
----------

=============================================  ======================  ======================
Figure (``make clock-tree``)                   Run full-6              Run full-8
=============================================  ======================  ======================
insertion delay (limit 350 ps), SS TT FF       337.8, 258.1, 214.6     340.1, 263.1, 221.3
skew outside offsets (limit 80 ps)             59.5, 45.9, 40.9        66.4, 56.7, 52.5
port registers from their mean (limit 30 ps)   27.4, 21.5, 18.2        39.0, 34.0, 31.4
write clock advance (limit 100 ps)             82.2, 68.5, 61.3        89.1, 69.9, 59.7
=============================================  ======================  ======================

The port register window is missed. The late port registers are ungated ones on late leaves in
the return and read stages: ``u_back.u_read.output_valid`` 39.0 ps after the port register mean at
SS, the slot read and release pointers and ``u_back.u_read.next_line`` about 30 ps after it. The
balancing of this release moves clock gates only, and the tree builder's leaves are not moved. A
move of port registers between leaves was withdrawn after run full-2, because it moved gated
registers onto other gates' leaves; a move restricted to ungated registers, or a move of their
leaf buffers, on global-route parasitics was not built in time for this release.

Offset table by content
-----------------------

``make offsets`` now rebuilds the offset table from a content stamp of its inputs (the final
database and parasitics, the offset script, the Liberty read, the constraints and sign-off's SDC
helper), as the stages do. On the trial-12 build, after ``touch`` on the final database and
parasitics, ``make offsets`` reran no offset session: the table and its logs kept their times
(06:02), and the comparison ran on the existing table.
