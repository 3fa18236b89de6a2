DRT-1231 in the ECO's detailed routing
======================================

The func pass of run full-4, and trial eco-1 after it, stopped in detailed routing on the scan
enable pin of ``u_front.u_desc_port.g_entry[0].stored[82]``. The stop was reproduced with the ECO
of run full-4 on the routed database of full-4 and full-5, which is the same file. The repair
steps came out as in full-4 (3 scan enable nets split, 56 hold buffers, 582 nets rerouted), and the
router followed the same course to the same stop::

   [INFO DRT-0199]   Number of violations = 1717.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_front.u_desc_port.g_entry\[0\].stored\[82\]$_DFF_P_/SE does not have access point

Pin access had finished without a miss before the first iteration, and the stop came from a
worker of the third iteration.

Cause
-----

The SE pin of SDFHx1 has a Metal2 bar 1.018 um long, longer than the 0.57 um GCell. Its Metal2
access points lie on the Metal3 half tracks, from x = 20.097 to 21.087 um, and the bar runs on to
21.101 um. The GCell line at x = 21.090 um (line 37) crosses the bar between the last access point
and the bar's end.

The pin's net, net6007 (53 scan enable pins, driven by ``place6008``), was routed in the route
stage with a Metal2 wire that starts on the pin exactly at that line and runs east to a via at
21.681 um. The end lies on a worker edge of the route stage, and the pin's own metal carries the
connection west to a via at 20.637 um. The ECO neither split nor touched net6007, so the wire was
kept.

In an iteration after the first, the router finds a net's pins from the ends of its kept wires. A
worker whose box starts on line 37 takes the SE pin from the wire end at 21.090 um, then keeps only
the access points inside its box, finds none and stops. Such a worker runs only where there are
violations to repair, which is why the route stage and full-5 passed over the same wire. The wire
is still there after full-5's func pass, so the current ECO has the same cause and avoided the
stop only because its violations fell elsewhere. The route database holds 133 nets with a kept wire
ending on a pin of their own at a GCell line (34 on flop pins, 99 on register-file pins).
After full-5's func pass there were 134, and 127 in its final database.

The cells around the flop play no part. Its own row and the three rows on each side are the same in
the routed database and in the ECO's database before routing, fill and decap included. The nearest
changes are fill re-placed 1.1 um above and 2.9 um west of the flop, and six hold buffers
(``hold7709``, ``hold7711``, ``hold7714``, ``hold7722``, ``hold7725``, ``hold7740``) 1.9 to 3.2 um
above it. None of them is on net6007.

Fix
---

Before detailed routing, each pass now removes the wires of every net that has a wire end, or a
via, on a pin of its own net exactly on a GCell line, and routes these nets again from their
guides. This takes about 10 s. On the routed database it finds the 133 nets above, net6007 among
them. In the reproduction it removed 132 nets beside the 582 that the ECO reroutes. The router
then ran through the iteration where it had stopped and reached 0 violations.

======================================  ==========================  ==========================
Item                                    ECO of full-4               with the clean-up
======================================  ==========================  ==========================
nets rerouted                           582                         582 + 132
violations after iteration 0            1,717                       2,160
violations after iteration 1            124                         144
iteration 2                             DRT-1231 stop               59 violations
end of detailed routing                 none                        0 violations, iteration 3
antenna violations                      not reached                 0
detailed routing time (4 threads)       not reached                 13 min after 7 min of pin access
======================================  ==========================  ==========================

The router makes such ends itself as it routes, and 47 nets had them after the trial's pass, 45 of
them among the 133 of the routed database. The next pass removes them again before it routes, but
a stop inside a pass stays possible.

The retry that the ECO has since gained is no help there. In full-4 it ended after 64 iterations
with 124 violations of the same kinds and numbers as the stopped run had after its second
iteration (79 recheck, 22 end-of-line keep-out, 16 metal spacing, 5 shorts, 2 end-of-line
spacing). That suggests that the second ``detailed_route`` in the session continued from the
router's state in memory and not from the database with the wires removed. The retry is therefore
removed, and a stop now fails the ECO stage.

Layout at the pin
-----------------

=============================  ==========================================================
Item                           Value
=============================  ==========================================================
instance                       SDFHx1_ASAP7_75t_L at (19.872, 80.190) um, MX, ROW_293
SE pin, Metal2                 x 20.083 to 21.101, y 80.406 to 80.424 um
SE pin, Metal1                 bars at x 20.088 and 21.078 um, each with a Via1 to the bar
SE access points               Metal2 at y 80.415 um, x 20.097 to 21.087 in 18 nm steps
preferred access point         Metal1 at (20.097, 80.343) um
GCell grid                     0.57 um, line 37 at x = 21.090 um
net6007 wire at the pin        Metal2 from (21.090, 80.415) east to 21.681 um, Via2 at
                               20.637 um on the bar
rails                          VSS Metal1 and Metal2 at y 80.451 to 80.469 um, 27 nm above
                               the bar, VDD at 80.181 to 80.199 um
nearest Metal5 strap           VSS at x 22.920 to 23.040 um, Via2 to Via4 stack on the VSS
                               rail, 1.8 um east of the bar's end
tap cells                      none within 3 um (2,304 in the block)
register files                 nearest one 23.6 um east and 8.8 um below, halo 1.08 um
=============================  ==========================================================

==============  =====================  ==================================================
Position        Cell                   Name
==============  =====================  ==================================================
west, same row  AOI21x1_ASAP7_75t_R    ``_35644_`` (19.440 to 19.872 um)
east, same row  DECAPx4_ASAP7_75t_L    ``FILLER_293_373`` (21.222 to 21.762 um)
east, same row  FILLERxp5_ASAP7_75t_L  ``FILLER_293_383`` (21.762 to 21.816 um)
east, same row  BUFx12_ASAP7_75t_SL    ``clkbuf_3_3__f_u_front.u_gen_a.descriptor_clock``
row below       AOI21x1_ASAP7_75t_R    ``_35582_`` (20.844 to 21.276 um)
row above       SDFHx1_ASAP7_75t_L     ``u_front.u_desc_port.g_entry[1].stored[82]``
row above       SDFHx1_ASAP7_75t_L     ``u_front.u_desc_port.g_entry[1].stored[83]``
==============  =====================  ==================================================

The neighbours are listed from the routed database and are the same in the ECO's.

Not checked
-----------

Only the func pass of the ECO of full-4 was run with the clean-up. Neither its shift pass nor the
current ECO with the clean-up was run, and nothing was signed off. Timing after the trial's pass
was not read, although 132 more nets were rerouted. The access points are the ones stored in the
routed database, and the worker's box was not printed. The retry was not run again, so the reading
of its 124 violations rests on the numbers above. Top-level pins are left out of the clean-up.
