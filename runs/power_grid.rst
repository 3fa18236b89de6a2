Power grid study on full-1
==========================

Sign-off's static IR drop on run full-1 read 3.37% (23.6 mV) on VSS and 2.92% on VDD, against 3% per
rail. The supplies are fed at one 1.6 um box per bump on the M9 straps, one bump per rail every 40 um.
The eight register files draw 59.9 mW of the 74.9 mW, and they were the worst points on VSS (18.7 to
23.6 mV). The study below decided the grid of flow/pdn.tcl from run full-3 on.

Method
------

The grid of sign-off's own export of the full-1 database was removed and rebuilt from a variant of
flow/pdn.tcl, and the drop was then solved with the steps of sign-off's generated ir script (the
same layer resistances, per-instance powers and source boxes). Rebuilt from the unchanged grid, it
gave exactly the signed figures (3.37% and 2.92%), so the method reproduces sign-off. Signal wires
were left in place and not checked against the new straps. The figures are not sign-off results.

Where the drop is spent
-----------------------

Setting one group of layers' resistance near zero at a time gave the share of each in the worst VSS
point:

=====================================  ===================
Layers set near zero                   Worst VSS drop (mV)
=====================================  ===================
none                                   23.6
M9                                     13.2
M6 and V6                              15.9
M5 and V5                              16.0
V4                                     21.8
=====================================  ===================

About 10 mV is spreading on M9 around the bump box and about 8 mV the path from M6 through M5 to
the macros' M4 supply pins. The core pitch put only one 0.12 um M5 strap per rail over each 8.36 um
wide macro. The east macro also lay 27 um from the nearest VDD bump, which the sparse M7 straps
(10.8 um pitch) served poorly.

Variants
--------

The M7 figure is the share of its track length that the grid takes across the die, the M5 figure
the same share over one macro.

=================================================  ======  ======  ==========  ================
Variant                                            VSS     VDD     M7 tracks   M5 over a macro
=================================================  ======  ======  ==========  ================
full-1 grid                                        3.37%   2.92%   12.2%       6.3%
M5 pairs at 2.16 um over the macros                2.67%   2.80%   12.2%       22.7%
M5 pairs at 1.08 um over the macros                2.63%   2.61%   12.2%       45.4%
M7 at 5.4 um pitch                                 2.91%   2.32%   24.2%       6.3%
M5 pairs at 2.16 um and M7 at 5.4 um (chosen)      2.42%   2.24%   24.2%       22.7%
chosen, with M5 pairs at 1.08 um                   2.42%   2.21%   24.2%       45.4%
chosen, with M8 and M9 widened to 1.7 um           2.36%   2.24%   24.2%       22.7%
=================================================  ======  ======  ==========  ================

The chosen grid adds a macro grid of M5 strap pairs at 2.16 um, connected down to M4 and up to M6,
and puts the M7 straps at the M6 pitch. The macros' supply vias on VSS rise from 484 to 1,276. The
routed full-1 design carried only 740 um of signal wire on M7, so doubling its straps costs little.
Wider M8 and M9 straps gained 0.06% and are not used, because 1.7 um straps were not tried against
the rules. With the chosen grid the worst VSS points are standard cells beside the macro halos
(17.0 mV) and the worst VDD point is the east macro (15.7 mV).

For information, feeding each bump over a pad footprint instead of one box (the bump's own M9 strap
under a 10 um pad) read 1.65% and 1.62% on the chosen grid. Sign-off keeps the single box.

The chosen grid was then built, routed and signed off in run full-3 (see `the table <README.rst>`_).
