Run full-5
==========

Run full-5 is ``make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit a83aa96, started at 14:56 and ended at 16:54 without a stop. Against full-4 it
changes only the ECO stage (see `ECO trials <eco_trials.rst>`_):

- every net with an input pin within 10% of the slew limit, outside the clock network and with
  scan_en free, is rebuilt as a two-level tree of groups of at most 24 loads, and the old wire of a
  rebuilt net is removed before routing;
- in shift, hold is read and repaired with scan_en free, to 10 ps (func keeps 5 ps);
- the new buffers and nets have prefixes of their own.

The routed database before the ECO is byte for byte the one of full-4, since no input of the stages
before it changed.

ECO
---

================================  =========================  =========================
Item                              func pass                  shift pass
================================  =========================  =========================
start: setup, hold, slew misses   +2.2 ps, -2.1 ps, 136      +466.4 ps, -89.2 ps, 0
nets rebuilt for slew             4 (27 buffers)             0
hold endpoints repaired           56                         700
nets rerouted                     776                        4,941
router violations at the end      0, no DRT-1231 stop        0
================================  =========================  =========================

The shift pass's start hold of -89.2 ps is read with scan_en free; it includes paths from the
scan_en port that sign-off does not time under its case analysis. The hold buffers raised the
hold-buffer share of standard-cell area from 1.95% (full-4) to 2.71%.

Sign-off
--------

The whole ``signoff run`` of the make target (20 minutes on 11 cores) failed only on the seven
pending rows that full-4 had left: sign-off reported that nothing failed under them any more.
The rows were removed, and a second whole ``signoff run signoff/tge.toml -j 6 --record`` on the
same build printed::

   SIGNOFF PASS tge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ===========================================
Item                                  full-5
====================================  ===========================================
setup WNS, func                       +2.8 ps SS, +149.2 ps TT, +219.1 ps FF
hold WNS, func                        +28.1 ps SS, +16.3 ps TT, +5.0 ps FF
setup WNS, shift                      +463.2 ps SS, +575.1 ps TT, +635.7 ps FF
hold WNS, shift                       +28.1 ps SS, +16.0 ps TT, +4.2 ps FF
worst slew                            277.4 ps at FF (limit 320 ps)
static IR drop                        2.43% on VSS (17.0 mV), 2.27% on VDD
power                                 74.9 mW
routing, DRC, LVS, equivalence        pass
gate-level simulation                 22 of 22
====================================  ===========================================

The slack figures are from the make target's run; the second run, on the same database, recorded
the same WNS in runs/signoff.csv (setup +2.85 ps, hold +4.17 ps).

The project's own checks on the final database all pass: the scan shift simulation on 8 chains
(9,355 flops, 0 mismatches), the four-state reset simulation on the final netlist, the shift-mode
exception proof (7 pins), the clock tree (insertion 337.3 ps, skew 58.8 ps, north-edge port
registers 27.4 ps from their mean, all at SS), the cell mix (hold buffers 2.71%, SLVT 9.91%), the
offset table (write clocks -82.2 ps at SS) and the views. The clock-path slew check has nothing to
measure, because the SDC sets no clock transition limit.

Left open: the sign-off's mutant draw keeps one survivor in its control set, the reset term of
the return port's clock-gate enable inverted (``rd_valid | reset`` in rtl/tge_return.sv); it
survived in full-4 too.
