Runs full-2 and full-3
======================

Run full-2 (commit d3fd84e) was the first ``make signoff`` from a clean checkout. Against full-1 it
added three changes: north-edge port registers more than 10 ps from the mean ``clk_core`` arrival
were moved onto nearby leaves that arrive near the mean, each scan chain ends on a flop that
resets, and the ECO repairs hold to 5 ps instead of 3 ps. Run full-3 (commit 803c872) added the
grid of the `power grid study <power_grid.rst>`_ and was started 20 minutes later.

Both reached a routed database with no routing violation and no overflow. full-2 went on through
both ECO passes, the GDS and the whole sign-off run:

====================================  ==========================================
Item                                  full-2
====================================  ==========================================
setup WNS, func at SS                 +2.8 ps
hold WNS, func at FF                  +4.4 ps
hold WNS, shift at FF                 +3.9 ps
port registers from their mean, SS    18.1 ps (scripts/clock_tree.tcl)
routing, DRC, LVS                     clean
equivalence with synthesis            160 of 8,371 registers differ
gate-level benches, final netlist     0 of 11 pass
power and IR drop                     not computed, the workload fails
====================================  ==========================================

The functional failures came from the leaf moves. The leaves were taken from every ``clk_core``
tree buffer, including the buffers behind the clock gates. A register moved from one gated
subtree to a leaf behind another gate, or to the ungated tree, took that gate's enable
(``u_back.u_read.read_enable``, ``next_line`` and ``output_valid``, the ``u_back.u_return`` tag
check registers among them). Sign-off's equivalence and RTL checks named the registers, and every
final-netlist bench stopped on the watchdog. full-3 carried the same fault and was stopped in its
ECO.

Only 78 of the 206 moves are legal when a register may move only to a leaf behind its own gate,
and the window then grows from 20.8 to 22.2 ps at placement, because the late registers sit behind
gates whose whole subtree is late. The moves are withdrawn. A further guard keeps the register-file
clock gates on taps of the ungated tree. full-1 had hung every one of them there, which was
checked on its database, so no earlier run was affected.

The whole sign-off run also failed ``constrained``: in shift the reset pins were timed against
``scan_clk`` for setup while their hold was cut by the first-stage exception. shift.sdc now bounds
them with ``set_max_delay`` as func does. The next run starts from a clean checkout with these
fixes and the full-3 grid.
