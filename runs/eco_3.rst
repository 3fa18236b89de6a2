Trial eco-3
===========

Trial eco-3 ran the ECO of commit 2cc0f3b and every later stage on the routed database of run
full-5, with 11 threads: ``make signoff`` in a clone of that commit, with the stages up to routing
copied from full-5, whose inputs had not changed. It tried the per-corner port references, the
3 ps hold margin and the removal of wire ends on pins before the release run, and its final
database gave the committed offset table.

Port references
---------------

Each ECO pass reads the SDC helper's pick in a session with SS alone and one with FF alone, as
sign-off does. The func pass logged::

   [INFO FLW-0055] func: clk_core ports timed against u_front.g_queue[14].u_queue.g_entry[0].stored[37]$_DFF_P_/CLK,
     minimum delays shifted by 0.59 ps for the FF pick u_front.g_queue[0].u_queue.g_entry[5].stored[39]$_DFF_P_/CLK
   [INFO FLW-0055] func: clk_ring ports timed against u_ring.u_registers.refused_writes[5]$_SDFF_PP0_/CLK,
     minimum delays shifted by 0.58 ps for the FF pick u_ring.read_word[1]$_SDFF_PP0_/CLK

With the picks of one session for SS and FF together, the same routed database read a worst hold of
-2.1 ps in run full-5. With the sign-off picks it reads -6.7 ps, on ``scan_in`` and ``desc_data``
port paths that the old pick had put 4.6 ps too late. OpenSTA keeps one reference pin per port and
clock edge, so the minimum and maximum delays cannot name different registers. The SS pick is
therefore the reference of both, and the minimum delays are shifted by the difference of the two
picks' early arrivals at FF. Setup at SS and hold at FF then match sign-off. Hold at SS and TT and
setup at FF are read against the SS pick, up to 0.6 ps off, where they have at least 8 ps (hold)
and 218 ps (setup).

In an ECO session on the final database of full-5 with the FF pick, the worst func hold was
5.00 ps, as in sign-off's own read.

ECO
---

================================  =========================  =========================
Item                              func pass                  shift pass
================================  =========================  =========================
setup at start                    +2.2 ps                    +473.4 ps
hold at start                     -6.7 ps                    -89.2 ps (scan_en free)
slew misses at start              136                        0
nets rebuilt for slew             4 (27 buffers)             0
hold endpoints repaired           101                        157
nets rerouted for changed cells   949                        1,234
nets rerouted for pin wire ends   132                        46
router violations at the end      0                          0
time                              17 min                     13 min
================================  =========================  =========================

In shift the paths from the ``scan_en`` port are now cut while it is free, so 157 endpoints needed
repair, against 700 in full-5. The hold buffers of the final database fell from 2,240 (163.3 um2,
2.71% of standard-cell area, full-5) to 1,770 (129.0 um2, 2.15%).

Sign-off
--------

The whole ``signoff run`` printed ``SIGNOFF PASS tge: 28 passed``.

=====================  ======================  ======================
Figure                 full-5                  eco-3
=====================  ======================  ======================
setup, func SS         +2.8 ps                 +1.9 ps
hold, func SS/TT/FF    +28.1 / +16.3 / +5.0    +17.4 / +8.7 / +3.3
hold, shift SS/TT/FF   +28.1 / +16.0 / +4.2    +17.4 / +8.7 / +1.0
worst slew (FF)        277.4 ps                277.5 ps
IR drop VSS / VDD      2.43% / 2.27%           2.41% / 2.28%
power                  74.9 mW                 74.9 mW
standard-cell area     6,034.3 um2             6,000.1 um2
=====================  ======================  ======================

The worst hold is now on internal paths, not on port paths. At FF in shift it is +0.95 ps on
``u_config.captured_data[3]``, fed from ``u_ring.u_registers.write_data[3]``, which the ECO had
repaired to at least 3.0 ps. Its clock paths are the same before and after the pass to 0.2 ps. The
difference is on the launch side: before the repair the register's output drove a long net, and
after the repair it drives a hold buffer beside it, which brought its clock-to-output from 35.4 to
33.6 ps. The ECO's session keeps the old net's extracted parasitics on the driver after a buffer is
inserted, so it reads the launch about 2 ps late. The 3 ps margin covers that with 1 ps left.
Estimating the changed nets again after the repair would remove this error, and was not done.

Not checked here
----------------

Only the offset table check failed among the own checks: it compared the regenerated table with
the one of full-5 that this commit still held, and every row differed by 0.1 to 0.6 ps. That
regenerated table was then committed. The setup at SS fell by 0.9 ps, which was not traced.
