Runs
====

Every flow run that decided something has a record beside this table. Figures are from the
project's own reports of the stage named (setup at SS, hold at FF, both with 5% OCV, the 10% macro
derate and the specified uncertainty). Cells are placed standard cells without taps and fill, and
area is their area. Utilization counts those cells, the taps and the macros over the core, as
sign-off's placement check does. Placement and clock-tree figures use estimated parasitics,
global-route figures the router's. Area figures come from the run's reports or from its database
of the stage named, and are marked not recorded where neither survives.

============  ===================  ==============  ======  =======  ========  =========  =====  ======  ============  ============  ======================
Run           Netlist              Stage reached   WNS ps  TNS ps   Hold ps   Overflow   DRC    Cells   Area um2      Utilization   Record
============  ===================  ==============  ======  =======  ========  =========  =====  ======  ============  ============  ======================
place-1       depth 4, first RTL   placement       +21.7   0        -22.5     n/a        n/a    28,118  not recorded  54.6%         `placement <placement.rst>`_
place-2       depth 4              placement       +43.6   0        -25.7     n/a        n/a    29,453  not recorded  not recorded  `placement <placement.rst>`_
place-3       depth 4              global route    +16.2   0        -24.0     0          n/a    29,138  not recorded  54.7%         `placement <placement.rst>`_
place-4       depth 4              floorplan       n/a     n/a      n/a       n/a        n/a    n/a     not recorded  not recorded  `placement <placement.rst>`_
place-5       depth 6              placement       +22.4   0        -25.8     n/a        n/a    34,345  5,553.6       54.7%         `placement <placement.rst>`_
cts-1         depth 4              global route    +0.22   0        +5.01     0          n/a    31,501  4,969.6       58.6%         `clock tree <clock_tree.rst>`_
cts-2         depth 4              clock tree      +0.16   0        +4.82     n/a        n/a    33,137  5,067.3       59.4%         `clock tree <clock_tree.rst>`_
full-1        depth 6              detailed route  -8.24   -10.85   -0.8      0          0      n/a     5,988.8       57.8%         `routing <routing.rst>`_
full-1 ECO    depth 6              ECO two passes  +5.9    0        -4.2      0          0      n/a     not recorded  not recorded  `ECO <eco.rst>`_
full-2        depth 6              sign-off        +2.8    0        +3.9      0          0      37,693  not recorded  not recorded  `full-2 <full_2.rst>`_
full-3        depth 6              ECO (stopped)   n/a     n/a      n/a       0          0      n/a     not recorded  not recorded  `full-2 <full_2.rst>`_
full-4        depth 6              sign-off        +2.2    0        -2.8      0          0      37,235  5,981.7       57.7%         `full-4 <full_4.rst>`_
full-5        depth 6              sign-off pass   +2.8    0        +4.2      0          0      37,898  6,034.3       58.1%         `full-5 <full_5.rst>`_
eco-3         depth 6              sign-off pass   +1.9    0        +1.0      0          0      37,428  6,000.1       57.8%         `eco-3 <eco_3.rst>`_
full-6        depth 6              sign-off pass   +1.9    0        +1.0      0          0      37,428  6,000.1       57.8%         `full-6 <full_6.rst>`_
full-7        depth 6              sign-off        +2.0    0        +3.2      0          0      38,935  6,166.1       59.0%         `full-7 <full_7.rst>`_
trial-12      depth 6              sign-off        +2.6    0        +2.6      0          0      38,929  6,164.7       59.0%         `full-8 <full_8.rst>`_
full-8        depth 6              sign-off pass   +2.6    0        +2.6      0          0      38,929  6,164.7       59.0%         `full-8 <full_8.rst>`_
trial-13      depth 6              route, stopped  n/a     n/a      n/a       n/a        n/a    n/a     not recorded  not recorded  `full-10 <full_10.rst>`_
trial-14      depth 6              sign-off        +2.7    0        +2.5      0          0      38,688  6,147.6       58.9%         `full-10 <full_10.rst>`_
trial-15      depth 6              ECO and finish  +3.3    0        +1.8      0          0      38,681  6,146.5       58.9%         `full-10 <full_10.rst>`_
full-9        depth 6              sign-off, cut   n/a     n/a      n/a       0          0      n/a     not recorded  not recorded  `full-10 <full_10.rst>`_
full-10       depth 6              sign-off pass   +3.3    0        +1.8      0          0      38,681  6,146.5       58.9%         `full-10 <full_10.rst>`_
full-11       depth 6              sign-off        +3.3    0        +3.0      0          0      38,687  6,146.9       58.9%         `full-12 <full_12.rst>`_
full-12       depth 6              sign-off pass   +3.3    0        +3.0      0          0      38,687  6,146.9       58.9%         `full-12 <full_12.rst>`_
trial-16      depth 6              sign-off pass   +3.3    0        +3.2      0          0      38,692  6,147.4       58.9%         `full-13 <full_13.rst>`_
full-13       depth 6              sign-off pass   +3.3    0        +3.2      0          0      38,692  6,147.4       58.9%         `full-13 <full_13.rst>`_
trial-17      depth 6              ECO             +3.3    0        +3.2      0          0      38,692  6,147.4       58.9%         `full-13 <full_13.rst>`_
trial-18      depth 6              ECO             +3.3    0        +3.2      0          0      38,692  6,147.4       58.9%         `full-13 <full_13.rst>`_
============  ===================  ==============  ======  =======  ========  =========  =====  ======  ============  ============  ======================

The size study and the throughput miss that set ``QUEUE_DEPTH`` are recorded in
`queue depth <queue_depth.rst>`_, and the grid study on full-1 in `power grid <power_grid.rst>`_.
The ECO trials on the full-4 database are in `ECO trials <eco_trials.rst>`_, and the cause of
the router stop of full-4 in `DRT-1231 <drt_1231.rst>`_. Trial eco-3 ran the ECO and every later
stage on the routed database of full-5. Run full-6 is the release 1.0 build, and reproduced eco-3's
final database byte for byte. Run full-7 was the first build with the transition limits, and
trial-12 the build of the release 1.1 flow; run full-8, the first release 1.1 build, took
trial-12's stage outputs by content and ran the views, sign-off and own checks, and missed the port
register window. Trials 13 to 15 balanced the ungated register tree and mended a slew repair of the
ECO. Run full-9 built the result from a clean checkout and was cut off by the loss of its machine
during sign-off, and run full-10 is the release 1.1 build, every stage from a clean checkout on a
new machine. Trial-15's sign-off figures are from sign-off's electrical and slack checks alone,
and its final database is full-9's and full-10's, byte for byte. Run full-11 built release 1.2,
which reads the clock gates as sign-off does, and failed sign-off's exceptions check on two
shortened SDC comments. Run full-12 is the release 1.2 build, and its final database is full-11's,
byte for byte. Trial-16 ran the ECO of release 1.3, which delays the write clocks that come near
the 100 ps offset limit, on the routed database of release 1.2, and sign-off and the own checks
on its result; run full-13 is the release 1.3 build, and trial-17 ran the ECO again after a
comment change and gave full-13's database, as did trial-18 after the clock sink definitions were
shared. Further mutant draws on release 1.0 and
DRC window draws on the release 1.1 builds and on release 1.2 are in `review draws <review_draws.rst>`_.
Runs full-2 onward are sign-off figures after both ECO passes (setup at SS, hold the worst of both
modes at FF). full-2 failed equivalence, see its record.
