Runs full-11 and full-12 (release 1.2)
======================================

Release 1.1 (run full-10) passed sign-off with shift hold at FF of +1.77 ps, where the ECO's last
shift round had read +3.72 ps. The gap came from the clock gates' Liberty views, which left most
registers without a clock in every shift session of the flow. Release 1.2 reads the gates as
sign-off does. Run full-11 built it and failed sign-off's exceptions check on two shortened SDC
comments, and run full-12 is the release 1.2 build.

Cause
-----

Each ICG cell of the kit has three clock arcs from ``CLK`` to ``GCLK``: a rising one without a
condition and two falling ones with the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``.
With the first condition in place, OpenSTA passes no clock edge through a gate whose test enable
is held at 1, which the shift constraints do for every gate. Sign-off reads the gates with that
condition taken off. The flow and the project's checks read the kit's file as it is.

One-corner sessions on the final database of run full-10, at FF in shift, with sign-off's FF
parasitics:

====================================  ===========================  ===========================
Figure                                Kit's gate views             Condition taken off
====================================  ===========================  ===========================
register clock pins without a clock   7,710 of 8,363               0 of 8,363
worst hold                            +3.72 ps                     +1.77 ps (sign-off: +1.77)
hold of ``rd_data[8]`` into           not timed                    +1.77 ps
``u_back.u_return.g_port[0].data[8]``
reference register of the ports       ``u_front.u_scheduler.``     ``u_front.u_desc_port.``
                                      ``order[117]``               ``port_data[19]``, as
                                                                   sign-off's
====================================  ===========================  ===========================

In func both views leave every register clocked and read the same worst hold (+3.16 ps). In
shift the SDC helper chose the ports' reference register among the 653 registers that kept a
clock, one 1.38 ps later at FF than sign-off's choice, and the registers behind the gates had no
hold check at all. The ECO's shift hold was therefore read on another set of paths than sign-off's.

The ECO freed ``scan_en`` for its shift hold view, and the hold-buffer check and the shift views
did the same. The reason given was that OpenSTA drops the SE-low hold check of a scan flop's D
pin under the case analysis. That is true of two of the SDFH cells' three D hold checks, but the
third has no condition and is timed with SE at 1; the paths that freeing ``scan_en`` brought back
were those behind the gates, which then had a clock again.

Fix
---

flow/icg_liberty.py writes a copy of each sequential Liberty file (three Vt, SS, TT and FF) into
build/tge/liberty with the condition removed from the falling clock arc of the ten ICG cells, and
fails unless it finds exactly one such arc in each of them. flow/libraries.tcl and
scripts/corner_liberty.tcl read the copies, so every stage, the ECO's port references, the views
and the own checks time the gates as sign-off does. The copies are stage inputs by content.
``scan_en`` is no longer freed for hold in the ECO, the hold-buffer check or the shift views,
which now hold it at 1 as sign-off does. The ECO still frees it to read and repair slew.

Run full-11
-----------

Run full-11 was ``make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-11`` from a clean
checkout of 486cd73, which also carried the comment pass over the flow, constraints, scripts and
testbenches. The tree and routed databases were byte-identical to those of run full-10, and so
were the two func rounds of the ECO. The shift rounds changed:

=========  ========================================================  ========================================================
Round      Run full-10 (kit's gate views)                            Run full-11 (condition taken off)
=========  ========================================================  ========================================================
shift_1    reference ``order[117]`` at SS and FF; setup +480.0 ps,   reference ``g_queue[10].u_queue.g_entry[1].stored[21]``
           hold -73.5 ps read; 51 hold buffers, 380 nets rerouted    at SS, FF pick 0.40 ps apart; setup +470.3 ps, hold
                                                                     -73.5 ps read; 56 hold buffers, 440 nets rerouted
shift_2    hold +3.72 ps read, nothing to change                     hold +0.9 ps read; 1 hold buffer, 18 nets rerouted
=========  ========================================================  ========================================================

Sign-off then read hold +3.03 ps at FF in shift and +3.16 ps in func, and passed every check but
exceptions: the comment pass had cut the reasons above the two ``set_case_analysis`` lines of
constraints/func.sdc to a two-word label, and sign-off takes a comment of three words or more as
a reason. The project's own checks all passed. Commit 82756a4 restores the reasons in both SDC
files and makes the tie-cell clean-up of flow/scan_chains.tcl start each cell without an output
net.

Run full-12
-----------

Run full-12 is ``make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-12`` from a clean
checkout of 82756a4, every stage from an empty build folder. Its tree, routed and final databases
are full-11's byte for byte, and its GDS is the same but for the dates of its stream headers
(scripts/gds_same.py). Sign-off printed ``SIGNOFF PASS tge: 27 passed`` with ``--record`` and
``SIGNOFF PASS tge: 28 passed`` with ``--release``, with signoff/pending empty, and every own
check passed.

Sign-off, release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ======================================  ======================================
Figure                             Run full-10 (release 1.1)               Run full-12 (release 1.2)
=================================  ======================================  ======================================
setup WNS, func SS                 +3.3 ps                                 +3.3 ps, the same path
hold WNS at FF, func               +3.16 ps                                +3.16 ps, the same path
hold WNS at FF, shift              +1.77 ps, ``rd_data[8]`` into           +3.03 ps, ``rd_data[11]`` into
                                   ``u_back.u_return.g_port[0].data[8]``   ``u_back.u_return.g_port[0].data[11]``
ECO's last shift read              +3.72 ps                                +0.9 ps, repaired to +3.0 ps
hold buffers                       1,602, 116.8 um2, 1.90%                 1,608, 117.2 um2, 1.91%
ECO hold buffers (func, shift)     5, 51                                   5, 57
hold buffers needed at FF          0.49% func, 0.70% shift (``scan_en``    0.49% func, 0.70% shift (``scan_en``
                                   free in shift)                          at 1)
placed cells, without fill         38,681                                  38,687
standard-cell area                 6,146.5 um2                             6,146.9 um2
worst data pin, SS                 141.5 ps, 3,309 pins over 100 ps        141.5 ps, 3,324 pins over 100 ps
view pessimism, worst              8.8 ps                                  8.8 ps
=================================  ======================================  ======================================

The clock-tree, offset, clock-slew and IR-drop figures equal release 1.1's, and the power differs
by 0.001 mW, because the tree and the routed layout are the same. The worst setup path is still the one from
``u_front.u_gen_b.buffer_head[48]`` to the clock-gate enable of entry 2 of ``u_front.g_queue[15]``.

The shift hold that remains at sign-off, +3.03 ps, is the ECO's 3 ps margin. The second shift
round read its own repairs on estimates, as the first round does, at +3.0 ps, and sign-off read
them at +3.03 ps. The DRC review of release 1.2, which drew every window, is in
`review draws <review_draws.rst>`_.

Not run on full-12: the mutant draws of seeds 2 and 3, which are recorded on the same RTL and
testbench (but for comments) in `review draws <review_draws.rst>`_, and any die-level timing with
the views.

