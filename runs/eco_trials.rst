ECO trials on the full-4 database
=================================

Run full-4 failed sign-off on slew (34 to 39 pins of one net) and on hold in shift at FF (73
``rd_data`` endpoints, -2.8 ps). The ECO stage was changed and tried on the routed database of
full-4 before the next whole run. These trials ran flow/eco.tcl alone, in a build folder of their
own, and were not signed off.

Readings on the full-4 databases
--------------------------------

Slew. With the routed database of full-4 and its extracted parasitics, before any ECO, 43 pins
outside the scan-enable nets were already over 320 ps, all on net5292 (119 pins, driven by the
placement buffer place5293, BUFx10), worst 345.4 ps at SS. On global-route parasitics the same
pins had read about 205 ps, so no margin at global route would have caught the net. The old ECO
read every pin but split only scan-enable nets.

Hold in shift. On the final database of full-4, this project's OpenSTA session with shift.sdc
reports the path from ``rd_data[170]`` to ``u_back.u_return.g_port[5].data[10]`` as unconstrained:
the library makes the hold check of the scan flop's D pin conditional on SE low, and the session
drops it under the case analysis on scan_en. Sign-off times it. With scan_en left free the session
reads the path at +2.0 ps at FF, where sign-off read -2.8 ps. The 4.8 ps is the port reference of
the signoff SDC helper, the register nearest the mean clock arrival: with SS and FF loaded
together it is ``u_front.u_desc_port.ready_q`` (195.2 ps at FF), while sign-off, which loads FF
alone, picks ``u_front.u_req_port.req_data[28]`` (190.4 ps at FF). In func the same gap was 4.2 ps
(ECO at least 5 ps, sign-off +0.8 ps).

With scan_en free, 85 shift endpoints read below 5 ps at FF and 684 below 10 ps (345 D pins, 305
SI pins, 32 register-file read-address pins, 2 output ports). The 345 D endpoints had at least
223 ps of func setup slack at SS and the read-address pins at least 620 ps, so hold buffers on
them cost func nothing.

The DRT-1231 stop of full-4 is on ``u_front.u_desc_port.g_entry[0].stored[82]``, SE pin. No cell
within 3 um of it moved or changed between the routed database and the ECO's, so the stop is not
caused by a new neighbour. Its cause was not found.

Trial eco-1 (8 threads)
-----------------------

The ECO split every net with a pin within 10% of the slew limit by moving the slow pins to one
new buffer, and removed the split nets' old wires. The func pass split 4 nets (net5292 and three
scan-enable nets), added 56 hold buffers and rerouted 585 nets. Detailed routing stopped on
DRT-1231 at the same SE pin as in full-4, was retried, and kept 118 violations through its 64
iterations. Read again after the pass: setup +2.4 ps, hold +4.5 ps, and 38 pins over 320 ps, all on
the rerouted remainders of the three scan-enable nets and one new buffer's input (worst 355.3 ps).
The shift pass was stopped, since the change had failed.

Trial eco-2 (4 threads)
-----------------------

The ECO rebuilds every such net as a two-level tree: its loads are cut in halves along the longer
side of their box into groups of at most 24, and each group gets a BUFx12f at its centre. In
shift, hold is read and repaired with scan_en free to a 10 ps margin.

- func pass: 4 nets rebuilt with 27 buffers, no setup repair needed, 56 hold buffers, 776 nets
  rerouted, detailed routing from 2,083 violations to 0 with no stop. Read again on the pass's
  extracted parasitics in func: setup +2.3 ps, hold +4.5 ps, 0 slew misses (with the naming fault
  below, so the new nets' figures are not sure).
- shift pass: hold -89.2 ps with scan_en free at the start; 700 endpoints repaired to 10 ps,
  4,941 nets rerouted, detailed routing to 0 violations.

The trial was not signed off; run full-5 then ran the changed ECO from a clean checkout.

In this trial the new buffers and their nets had the same names, and the parasitics reader then
took net nodes such as ``NAME:12`` for pins (STA-1652). The names now differ.
