Trials 13 to 15 and runs full-9 and full-10 (release 1.1)
=========================================================

Run full-8, the first build of release 1.1, missed the port register window of the
specification (section Clock tree): 39.0 ps at SS against 30 ps. Trials 13 to 15 found the cause
and its fix, and a slew miss that the fix brought out in the ECO. Run full-9 built the result from
a clean checkout and was cut off by the loss of its machine before its own checks. Run full-10 is
the release 1.1 build, every stage from a clean checkout on a new machine.

Trials
------

Each trial ran in a checkout of its own whose build folder took run full-8's stage outputs, so
that make reran only the stages whose inputs had changed. All ran at 11 threads.

Cause
~~~~~

On the final database of run full-8 at SS, the 730 port registers spread from 19.5 ps before
their mean (the descriptor port registers behind ``u_front.u_desc_port.u_port_gate``) to 39.0 ps
after it (``u_back.u_read.output_valid``). The late ones were all ungated registers: the slot read
and release pointers, ``u_back.u_read.next_line``, ``read_enable``, the return stage's check
flags and the core reset register, 25 to 31 ps after the mean. The 613 ungated registers of ``clk_core`` as a whole arrived 10
to 40 ps after the mean of all 8,219 registers, 23 ps on average, while the 7,606 gated registers
sat around it.

The tree builder gives the ungated registers a tree of their own (``core_clock_regs``) and feeds
its root through a chain of five delay buffers (``delaybuf_32`` to ``delaybuf_36``, 22 to 40 ps
each at SS) to match the arrival at the clock gates' pins. The registers behind the gates arrive
later than the gate pins by the gate and its own subtree, and the gated branches are then
balanced to the register mean, so the ungated tree ends late against them. The placement estimate
saw 8.6 ps of this and the global-route parasitics 16.6 ps (trial-13, below), where the
extracted layout of run full-8 had the ungated registers 23 ps after the mean of all registers.

=========  =================================================================================
Trial      What changed and what it showed
=========  =================================================================================
trial-13   The highest buffer that drives ungated registers alone (``delaybuf_36``) is hung
           again, by its input, on the tap that brings the ungated registers' mean to the gated
           registers' mean, when they are more than 10 ps apart, on the placement estimate and
           again on global-route parasitics. The estimate read 8.6 ps and left it. At global
           route it read 16.6 ps, but the tap search, with the gates' tie-break of 0.5 ps/um,
           kept the buffer on its own net: the earlier chain net lay 22 um away and cost 11 ps.
           Stopped in routing.
trial-14   The tie-break for this buffer is 0.1 ps/um, about what a BUFx12 takes to drive a wire
           on M5 at SS. At global route the buffer was hung from ``delaynet_35_clk_core`` on
           ``clknet_1_0_0_core_clock``, and a separate global route of the result read the
           ungated mean 5.8 ps before the gated one. On the routed and extracted layout before
           the ECO, ``make clock-tree`` read the port window at 20.7 ps SS and 20.6 ps FF,
           insertion 320.6 ps and skew 49.0 ps at SS. Global route read setup +1.80 ps and hold
           +5.01 ps after its repair (full-8: +1.81 and -0.71). The whole sign-off run passed
           every check but electrical: two pins at 162.2 and 164.0 ps against the 160 ps data
           limit, on one net, in both modes at SS.
trial-15   The ECO's slew repair puts a single group's buffer beside the net's driver. In
           trial-14 the net above, from an AO32x1 34 um from its one load, was rebuilt in all
           four rounds, each time with a BUFx12f at the load's centre, so that a chain of four
           buffers stood beside the load and the AO32x1 kept its long wire. Trial-15
           reran the ECO and the finish stage on trial-14's routed database: func_2, shift_1
           and shift_2 read no slew miss, and sign-off's electrical and slack checks passed
           (setup +3.3 ps at SS, hold +1.8 ps at FF in shift). Its offset table is the one of
           the release commit.
=========  =================================================================================

The checkouts of trials 14 and 15 differed from commit 7d3e82e only in comments of
flow/gate_taps.tcl and flow/balance.tcl (trial-14) and in files that no stage reads; the release
commit 9bd9a2a further corrects a comment of flow/eco.tcl.

Run full-9
----------

Run full-9 was ``make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-9`` from a clean
checkout of 7d3e82e, every stage from an empty build folder. Its tree and routed databases were
byte-identical to trial-14's, its final database to trial-15's (sha256 c2f2e86b...), and its GDS
equal to trial-15's but for the dates in the stream headers (scripts/gds_same.py). Its sign-off run
with ``--record`` had passed every check up to gate-level simulation when the machine was replaced;
its own checks and the ``--release`` run did not run, and none of its files were kept.

Run full-10
-----------

Run full-10 is ``make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-10`` from a clean
checkout of 9bd9a2a on a new machine, every stage from an empty build folder. The commit differs
from 7d3e82e in a comment of flow/eco.tcl, in scripts/drc_review.sh and in the new
scripts/gds_same.py. Its final database has the sha256 of trial-15's and full-9's (c2f2e86b...), so
the flow repeated across machines at 11 threads. Synthesis to GDS took 65 minutes, and the whole
``make release`` 109 minutes.

=====================  ===========================================================================
Stage                  Figures (from the stage logs)
=====================  ===========================================================================
tree                   register mean 323.4 ps, macro gate delay 76.4 ps, write offset 90 ps;
                       ungated registers 8.6 ps from the gated mean, left; 13 gates hung again on
                       the placement estimate (9 late by 25 to 30 ps, 4 early by 25 to 34 ps)
balance                on global-route parasitics: ungated registers 16.6 ps from the gated mean,
                       ``delaybuf_36_clk_core`` hung from ``delaynet_35_clk_core`` on
                       ``clknet_1_0_0_core_clock``; ``u_back.u_read.u_output_gate`` +40.6 ps, one
                       slot gate +25.6 ps and two bank queue entry gates -27.3 and -25.2 ps, each
                       hung again
global route           no overflow; setup +1.80 ps and hold +5.01 ps after the repair
detailed route         0 violations
ECO func_1             extraction read setup +3.1 ps and hold +0.8 ps; 6 nets rebuilt for slew with
                       9 buffers, 5 hold buffers; setup +3.1 ps and hold +3.1 ps in the session
ECO func_2             extraction read setup +3.18 ps and hold +3.16 ps; nothing to change
ECO shift_1            extraction read hold -73.5 ps; 51 hold buffers; +3.1 ps in the session
ECO shift_2            extraction read hold +3.72 ps; nothing to change
=====================  ===========================================================================

Hold after the ECO
~~~~~~~~~~~~~~~~~~

Each mode's second round reads the first round's repairs on freshly extracted wires. In func it
read hold +3.16 ps where the first round's session had read +3.1 ps, and sign-off read +3.16 ps
at FF. In shift it read +3.72 ps where the first round's session had read +3.1 ps, and sign-off read
+1.77 ps at FF, on ``rd_data[8]`` into ``u_back.u_return.g_port[0].data[8]``. The ECO times the
``scan_clk`` ports against the clock arrival of its own pick among the registers
(``u_front.u_scheduler.order[117]``, at FF as at SS), where sign-off counts the port budgets from
another register's arrival (check-views reads ``u_front.u_desc_port.port_data[19]`` at FF). The
1.95 ps between the ECO and sign-off in shift may lie there; the path was not timed in an ECO
session to show it. The cause was found later and is recorded in `full-12 <full_12.rst>`_: with
the kit's clock gate views the flow's shift sessions left the registers behind the gates without a
clock, this endpoint among them, and chose the reference register among the others. The margin that remains at sign-off is +1.77 ps
in shift and +3.16 ps in func (full-8: +2.6 and +3.2 ps).

Of the 1,602 hold buffers of the final database, the ECO inserted 56 (5 in func, 51 in shift), and
the repairs after the tree and at global route the rest.

Sign-off, release 1.1 against release 1.0
-----------------------------------------

=================================  ======================================  ======================================  ======================================
Figure                             Run full-6 (release 1.0)                Run full-8 (first 1.1 build)            Run full-10 (release 1.1)
=================================  ======================================  ======================================  ======================================
setup WNS, func SS                 +1.9 ps                                 +2.6 ps                                 +3.3 ps
worst setup path                   ``u_front.u_gen_a.buffer_head[55]``     ``u_front.u_gen_b.buffer_count[1]``     ``u_front.u_gen_b.buffer_head[48]``
                                   (QN edge 209 ps into nine loads)        (QN edge 51 ps into five loads)         (QN edge 110 ps into 11 loads)
                                   to the gate enable of                   to the gate enable of                   to the gate enable of
                                   ``u_front.g_queue[15]`` entry 1,        ``u_front.g_queue[12]`` entry 1,        ``u_front.g_queue[15]`` entry 2,
                                   the gate 107 ps earlier in the          the gate 146 ps earlier                 the gate 107 ps earlier
                                   tree than the launch register
hold WNS at FF                     +3.3 ps func, +1.0 ps shift             +3.2 ps func, +2.6 ps shift             +3.2 ps func, +1.8 ps shift
worst hold path at FF              a shift path                            func: ``u_back.u_return.``              func: ``u_back.u_return.``
                                                                           ``g_write[2].stage_address[3]`` to      ``g_write[5].stage_data[4]`` to
                                                                           ``u_back.u_read.g_address[2].``         ``u_back.u_read.read_enable``;
                                                                           ``address[5]``; shift:                  shift: ``rd_data[8]`` to
                                                                           ``desc_data[1]`` to                     ``u_back.u_return.g_port[0].``
                                                                           ``u_front.u_desc_port.``                ``data[8]``
                                                                           ``port_data[1]``
hold buffers                       1,770, 129.0 um2, 2.15%                 1,852, 135.0 um2, 2.19%                 1,602, 116.8 um2, 1.90%
hold buffers needed at FF          0.88% func, 1.33% shift                 0.45% func, 0.44% shift                 0.49% func, 0.70% shift
placed cells, without fill         37,428                                  38,929                                  38,681
standard-cell area                 6,000.1 um2                             6,164.7 um2                             6,146.5 um2
utilization (sign-off placement)   57.8%                                   59.0%                                   58.9%
SLVT share of cells                10.03%                                  9.54%                                   9.50%
static IR drop                     2.41%                                   2.67% (18.7 mV)                         2.56% (17.9 mV)
power on the workload              74.9 mW                                 75.2 mW                                 75.2 mW
=================================  ======================================  ======================================  ======================================

The worst setup path of every build ends at a bank queue entry's clock-gate enable, whose gate sits
early in the tree, so the check has less time than a register-to-register path. The slack stays
near zero because the ECO repairs setup to a margin of 3 ps and then stops.

Transitions
~~~~~~~~~~~

Input pin transitions of the final layout, the worst of rise and fall (``make transitions`` and
``make clock-slew`` on run full-10). The full-6 figures were counted on the full-6 build, data input
pins at SS, with a script older than scripts/transitions.tcl.

==========================  =========================  ====================  =====================================
At SS                       Run full-6                 Run full-8            Run full-10
==========================  =========================  ====================  =====================================
data pins over 100 ps       30,742                     3,126 on 340 nets     3,309 on 379 nets
data pins over 150 ps       11,828 on 584 nets         0                     0
worst data pin              270.7 ps                   143.5 ps              141.5 ps (the SE pin of
                                                                             ``u_back.u_slots.g_slot[26].``
                                                                             ``slot_metadata[5]``)
worst clock pin             88.2 ps (register files)   59.5 ps               61.2 ps (``clkbuf_0`` of a return
                                                                             write stage clock), 0 of 11,382
                                                                             clock network pins over 80 ps
==========================  =========================  ====================  =====================================

In run full-10 the worst data pin is 137.8 ps at FF with 359 pins over 100 ps, and 135.6 ps at TT
with 426.

Clock tree
~~~~~~~~~~

=============================================  ======================  ======================  ======================
Figure (``make clock-tree``)                   Run full-6              Run full-8              Run full-10
=============================================  ======================  ======================  ======================
insertion delay (limit 350 ps), SS TT FF       337.8, 258.1, 214.6     340.1, 263.1, 221.3     320.5, 248.6, 209.4
skew outside offsets (limit 80 ps)             59.5, 45.9, 40.9        66.4, 56.7, 52.5        48.7, 43.3, 42.0
port registers from their mean (limit 30 ps)   27.4, 21.5, 18.2        39.0, 34.0, 31.4        20.7, 20.5, 20.6
write clock advance (limit 100 ps)             82.2, 68.5, 61.3        89.1, 69.9, 59.7        91.5, 72.2, 62.0
=============================================  ======================  ======================  ======================

Hanging the ungated tree earlier brought its registers to the register mean, which took the port
window from 39.0 to 20.7 ps, the skew outside offsets from 66.4 to 48.7 ps and the insertion delay
from 340.1 to 320.5 ps at SS (the latest register is now ``u_back.u_read.output_valid``).
