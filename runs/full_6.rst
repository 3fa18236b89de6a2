Run full-6 (release 1.0)
========================

Run full-6 is one ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record
RUN_NAME=full-6`` from a clean checkout of commit a12d6a2, with an empty home folder and without a
stop. It went through synthesis, placement, the clock trees, routing, both ECO passes, the GDS, one
whole ``signoff run`` in both modes at SS, TT and FF, the hand-off views and every own check.

Reproduction
------------

The netlist differs from that of run full-5 only in the source paths of its attributes. The
floorplan, placed, clock-tree and routed databases are byte for byte those of full-5, and the ECO
and final databases those of trial eco-3, which ran the same ECO on full-5's routed database. The
final SPEF differs from eco-3's in its date line only, and the GDS in the dates of its library and
cell records only. The offset table that eco-3 gave was committed before this run, and
``make offsets`` found it equal.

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
router violations at the end      0, no stop                 0, no stop
================================  =========================  =========================

Sign-off
--------

``signoff run`` printed::

   SIGNOFF PASS tge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =========================================  =========================
Figure                     full-6                                     full-5
=========================  =========================================  =========================
setup, func                +1.9 / +150.7 / +218.2 ps (SS/TT/FF)       +2.8 / +149.2 / +219.1
hold, func                 +17.4 / +8.7 / +3.3 ps                     +28.1 / +16.3 / +5.0
setup, shift               +463.4 / +575.1 / +635.0 ps                +463.2 / +575.1 / +635.7
hold, shift                +17.4 / +8.7 / +1.0 ps                     +28.1 / +16.0 / +4.2
worst slew                 277.5 ps at FF                             277.4 ps
IR drop, VSS / VDD         2.41% / 2.28%                              2.43% / 2.27%
power                      74.9 mW                                    74.9 mW
cells placed, area         37,428, 6,000.1 um2, 57.8%                 37,898, 6,034.3 um2, 58.1%
hold buffers               1,770, 129.0 um2, 2.15%                    2,240, 163.3 um2, 2.71%
mutants, all / control     30 of 30 / 19 of 20                        30 of 30 / 19 of 20
=========================  =========================================  =========================

The worst hold paths are internal. In func at FF it is ``u_front.u_gen_a.last_group`` (scan input,
+3.3 ps), and in shift at FF ``u_config.captured_data[3]`` (+1.0 ps), whose cause is traced in the
record of trial eco-3.

Own checks
----------

Every own check of ``make signoff`` passed:

=====================  ==========================================================================
Check                  Result
=====================  ==========================================================================
views, check-views     every port on its edge, layer and place, LEF pins equal to the layout,
                       arcs in all six Liberty files, model minus timer 0.0 ps on inputs and
                       +0.3 to +3.9 ps on outputs (tolerance 5 ps)
clock-tree             insertion 337.8 / 258.1 / 214.6 ps, skew 59.5 / 45.9 / 40.9 ps, port
                       registers 27.4 / 21.5 / 18.2 ps from their mean, write advance 82.2 /
                       68.5 / 61.3 ps
cell-mix               SLVT 10.03% of cells
hold-buffers           2.15% inserted, 0.88% (func) and 1.33% (shift) needed at FF
clock-slew             no clock transition limit in the constraints, nothing to measure
offsets                3 rows equal to runs/offsets.txt
shift-exception        7 first stages, SE held at 1, D ignored
scan-sim               8 chains, 8,355 flops, 0 mismatches
reset-sim              RTL (4 seeds), synthesized and final netlists, 0 misses
return-sim             3 seeds, 0 misses; the inverted reset term seen with 5,266 misses
=====================  ==========================================================================

The view manifest names commit a12d6a2 and run full-6, and records the tree as modified, because
the sign-off run had already rewritten runs/signoff.csv (``--record``) when the views were written.
No other file of the checkout differed.

Not run
-------

A capture-mode timing, die-level timing with the views, antenna checks (no ASAP7 rules) and IR drop
with bump positions other than those of signoff/tge.toml were not run.
