Trial-16 and run full-13 (release 1.3)
======================================

Release 1.2 held the scheduled offset of the register files' write clocks to 100 ps only as the
mean of the eight ``wclk`` pins, and only as an advance. Release 1.3 judges every pin both ways,
and its ECO delays the write clocks that come near the limit.

The check
---------

``make clock-tree`` runs scripts/clock_tree.tcl in one session a corner, which writes the clock
sink arrivals of the final database (the midpoint of early and late arrival, as before) to
build/tge/final/clock_arrivals_CORNER.txt, and scripts/clock_limits.tcl judges that file. Each
``wclk`` pin must lie within 100 ps of the flop mean, either way, and the worst pin is printed with
its offset. The insertion delay now counts every ``clk_core`` sink, the register files' clock pins
too, and ``clk_ring``'s skew is measured beside ``clk_core``'s. The skew still counts each ``wclk``
with its distance from the group's mean offset, so that a pin's spread around the scheduled offset
is skew. The offset table (runs/offsets.txt) gives the worst pin's offset beside the group mean, and
derives the slack without the offset macro by macro from each pin's own offset.

``make clock-tree-cases`` copies the arrivals of each corner with the ``wclk`` of bank 0 moved to
106 ps before the flop mean, and again to 106 ps after it, and passes only if the offset check
fails on both copies. On the release 1.2 database it did, at SS, TT and FF. The former test held
only the advance of the group mean to 100 ps; the group means of the two SS copies are -92.4 and
-65.9 ps (printed by ``make clock-tree-cases``), so that test would have passed both.

Release 1.2 against the check
-----------------------------

The release 1.2 database was rebuilt from 82756a4's flow inputs (final database sha256
088f66ff..., as in run full-12) and measured with the new scripts:

======  =============  ===========================================================  ==========
Corner  Group mean     Worst pin                                                    Result
======  =============  ===========================================================  ==========
SS      -91.5 ps       -101.2 ps, ``u_back.u_buffer.g_bank[1].u_bank.u_ram/wclk``   miss
TT      -72.2 ps       -80.0 ps, the same pin                                       met
FF      -62.0 ps       -68.8 ps, the same pin                                       met
======  =============  ===========================================================  ==========

At SS the eight pins lay between -101.2 and -80.9 ps, with bank 0 at -98.8 ps. The cause is in the
tree step: each write gate is hung on the tap whose arrival, with the gate delay, comes nearest the
register mean less the scheduled 90 ps, at a cost of 0.5 ps per um of distance, so the pins spread
over about 20 ps around the 90 ps that was scheduled for all of them. Every other figure of
``make clock-tree`` passed (insertion 320.5 ps, skew 48.7 ps, ``clk_ring`` skew 16.4 ps, port
window 20.7 ps at SS).

The repair
----------

The ECO's first round now lists, in a one-corner SS session on the routed database and the
round's extracted wires (flow/write_clocks.tcl), each write clock gate whose ``wclk`` arrives more
than 95 ps before the flop mean, 5 ps inside the limit. After its timing repair the round puts a
BUFx4f_ASAP7_75t_SL ahead of each listed gate's clock pin and routes it with the round's other
changes; the second func round and the shift rounds read it on extracted wires. The buffer goes in
after the repair, because until the tap net is extracted again the session would read that net
without its wire. A delay in the tree step was not chosen, because the tree and routed databases of
release 1.2 are signed off and a change there would rebuild every later stage.

Trial-16 was ``make finish FLOW_THREADS=11`` followed by ``make signoff`` in the working build: the
stages up to routing were release 1.2's, and the ECO ran again. Its first round listed bank 0
(-98.8 ps) and bank 1 (-101.3 ps) and added ``write_clock_delay_0`` and ``write_clock_delay_1``;
the second func round found no misses, and the shift rounds repaired as in release 1.2.

=====================  ==========================  ==========================
Write clock at SS      Release 1.2                 Trial-16
=====================  ==========================  ==========================
bank 0                 -98.8 ps                    -84.4 ps
bank 1                 -101.2 ps                   -87.2 ps
worst pin              -101.2 ps (bank 1)          -94.9 ps (bank 3)
group mean             -91.5 ps                    -88.0 ps
worst pin, TT and FF   -80.0, -68.8 ps (bank 1)    -74.7, -65.2 ps (bank 4)
=====================  ==========================  ==========================

The insertion delay, skew and port window are unchanged to 0.1 ps (320.6, 48.9 and 20.7 ps at
SS). Hold at the write inputs with the offset is +82.2 ps at SS and +26.4 ps at FF.

Sign-off of trial-16 (``make signoff FLOW_THREADS=4 SIGNOFF_CORES=4 RUN_NAME=trial-16``, without
``--record``) printed ``SIGNOFF PASS tge: 29 passed``, and every own check passed.

Run full-13
-----------

Run full-13 is ``make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-13`` from a clean
checkout of 90ebfed, every stage from an empty build folder. Its tree, routed, ECO and final
databases are trial-16's byte for byte (final database sha256 c9ddabd5...), and its GDS is the
same but for the dates of its stream headers (scripts/gds_same.py). Sign-off printed
``SIGNOFF PASS tge: 27 passed`` with ``--record`` and ``SIGNOFF PASS tge: 28 passed`` with
``--release``, with signoff/pending empty, and every own check passed.

=================================  ======================================  ======================================
Figure                             Run full-12 (release 1.2)               Run full-13 (release 1.3)
=================================  ======================================  ======================================
setup WNS, func SS                 +3.3 ps                                 +3.3 ps, the same path
hold WNS at FF, func               +3.16 ps                                +3.17 ps
hold WNS at FF, shift              +3.03 ps                                +3.17 ps
setup WNS, shift SS                +470.3 ps                               +470.5 ps
worst ``wclk`` offset, SS          -101.2 ps (bank 1)                      -94.9 ps (bank 3)
insertion delay, SS                320.5 ps                                320.6 ps
skew outside the offsets, SS       48.7 ps                                 48.9 ps
hold buffers                       1,608, 117.2 um2, 1.91%                 1,611, 117.4 um2, 1.91%
hold buffers needed at FF          0.49% func, 0.70% shift                 0.48% func, 0.69% shift
placed cells, without fill         38,687                                  38,692
standard-cell area                 6,146.9 um2                             6,147.4 um2
power on the workload              75.2 mW                                 75.2 mW
view pessimism, worst              8.8 ps                                  8.8 ps
=================================  ======================================  ======================================

The five extra cells are the two write clock buffers and three hold buffers of the rerun ECO.

Trial-17
--------

Commit 0a01370 corrects the comment on the write clock buffers in flow/eco.tcl (about 14 ps, not
10 ps), which changes the ECO stage's inputs by content. Trial-17 was ``make finish
FLOW_THREADS=11`` from a clean checkout of that commit with a copy of run full-13's build folder:
synthesis to routing were taken by content, the ECO ran its four rounds again and listed and
buffered the same two write gates, and its output database equalled full-13's byte for byte
(sha256 c9ddabd5...), so the final stage did not run again.

Trial-18
--------

The commit after 0a01370 moves the arrival, scan flop and flop mean definitions of
scripts/clock_tree.tcl, scripts/offset_table.tcl and flow/write_clocks.tcl into
scripts/clock_sinks.tcl, an input of the ECO stage. Trial-18 was ``make finish FLOW_THREADS=11``
in trial-16's build from that commit: the ECO listed the same two gates at the same offsets, and its
output database equalled full-13's byte for byte. ``make clock-tree``, ``make clock-tree-cases``
and ``make offsets`` then passed, and the regenerated arrival files of the three corners and the
offset table equal the earlier ones byte for byte.
