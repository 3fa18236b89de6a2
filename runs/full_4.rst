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

The retry did leave a cost. The rerouted nets include net5292, a buffered net of 119 pins, whose
longer wiring puts 34 to 39 pins over the 320 ps slew limit (worst 355.7 ps at FF). The ECO repairs
slew only on the scan-enable nets, so these stand open.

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
(setup in shift then read +480.9 ps at SS, and every other slack figure was unchanged). The shift ECO pass ran with the miss in its constraints, and the 73 hold endpoints
on ``rd_data`` were left 2.8 ps short. No ECO has been run with the corrected file.

The project's own checks on the final database all pass: the scan shift simulation on 8 chains,
the four-state reset simulation (every chain now ends on a flop that resets), the shift-mode
exception proof, the clock-tree targets at SS, TT and FF (port registers 27.0 ps from their mean
at SS), the cell mix and the offset table. The clock-path slew check has nothing to measure,
because the SDC sets no clock transition limit.
