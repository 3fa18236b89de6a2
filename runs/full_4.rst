Run full-4
==========

Run full-4 started as ``make signoff FLOW_THREADS=11`` on a clean checkout of commit dd76b8f: the
full-3 grid, chains that end on flops that reset, no leaf moves of port registers, taps of the
ungated tree only for the register-file clock gates, a 5 ps hold margin in the ECO and the reset
bound in shift.

Synthesis to routing took 45 minutes. After the repairs at global route setup stood at +0.44 ps
and hold at +4.88 ps, with no overflow. Detailed routing ended with no violation.

ECO stop and retry
------------------

The func ECO pass split 3 scan-enable nets, added 56 hold buffers and rerouted 582 nets. Its
detailed routing fell from 1,717 violations to 124 and then stopped::

   [ERROR DRT-1231] Pin u_front.u_desc_port.g_entry\[0\].stored\[82\]$_DFF_P_/SE does not have access point

The ECO now sends the router's messages to eco/route_MODE.log, reads the pin from it when the
router stops, removes the wires of the nets on the cells within 2 um of that pin and routes again.
``make signoff`` was resumed at commit 4c8ef20, and the stages before the ECO were kept, because
their inputs had not changed. The retry removed the wires of 144 nets and routed, but 124
violations stayed through all 64 iterations of the func pass (Recheck 79, end-of-line keep-out 22,
metal spacing 16, short 5, end-of-line spacing 2). The shift pass, which rerouted 370 more nets,
reached 0 violations, and sign-off's routing and DRC checks pass on the final database.

Sign-off then found 34 to 39 pins over the 320 ps slew limit (worst 355.7 ps at FF), all on
net5292, a placement buffer's net of 119 pins. This record first put them down to the retry's
reroute. A later reading of the routed database before the ECO (see `ECO trials <eco_trials.rst>`_)
showed them there already, 345.4 ps at SS: global-route parasitics had put the net at 205 ps, and
the ECO repaired slew only on the scan-enable nets.

Sign-off
--------

The whole ``signoff run`` took 22 minutes on 11 cores. It passed 26 groups and failed two:

====================================  ===========================================
Item                                  full-4
====================================  ===========================================
setup WNS, func                       +2.2 ps SS, +149.1 ps TT, +218.8 ps FF
hold WNS, func                        +18.4 ps SS, +9.6 ps TT, +0.8 ps FF
hold WNS, shift                       -2.8 ps at FF (73 ``rd_data`` endpoints)
setup WNS, shift                      -4.52 ns at SS on the two reset pins
slew                                  34 to 39 pins over 320 ps
static IR drop                        2.41% (16.9 mV)
power                                 74.8 mW
routing, DRC, LVS, equivalence        pass
gate-level simulation                 22 of 22
====================================  ===========================================

The shift setup miss came from shift.sdc: the bound of 888.8 ps on the reset pins applied to
paths that the mode's blanket input delay of 5 ns had already started. Commit 23e4473 starts them
at zero input delay, as func does, and the slack group was run again on the same database with it
(setup in shift then read +480.9 ps at SS, and every other slack figure was unchanged). This record first put the 73 hold endpoints on ``rd_data``, 2.8 ps short, down to that
miss in the shift ECO pass's constraints. The cause found later is another (see
`ECO trials <eco_trials.rst>`_): sign-off times the hold check of a scan flop's D pin in shift,
which the library makes conditional on SE low and which OpenSTA drops in the ECO's session under
the case analysis on scan_en, so the ECO never saw these endpoints.

The project's own checks on the final database all pass: the scan shift simulation on 8 chains,
the four-state reset simulation (every chain now ends on a flop that resets), the shift-mode
exception proof, the clock-tree targets at SS, TT and FF (port registers 27.0 ps from their mean
at SS), the cell mix and the offset table. The clock-path slew check has nothing to measure,
because the SDC sets no clock transition limit.
