# Grapefruit-TGE

Grapefruit-TGE is a strided and 2D tile gather engine for one HBM pseudo-channel of an AI
accelerator's base die. It takes 128-bit descriptors (base, element and row strides, a tile shape and
a transpose flag), walks each descriptor with two address generators, maps line addresses to sixteen
banks by XOR folding, and schedules one 48-bit request per cycle to the channel controller with
open-row and bank-group preference. Read data returns out of order as 256-bit lines with an 8-bit
tag, up to 64 outstanding, and is rotated into a corner-turn buffer of eight 128x64 1R1W register
files that doubles as the reorder store. Tiles of 8x8 32-bit elements leave as rows or columns on a
256-bit valid/ready port, one line per cycle. Configuration and status ride the die's 8-bit
register ring. The block is implemented flat in ASAP7 at 1.125 GHz (888.8 ps) as the level `tge`.

![Floorplan of the final database](doc/layout.png)

The picture is drawn from the final database of run full-13 (release 1.3) by `make layout-picture`
(scripts/layout_picture.py). It shows the eight register files with their pin edges (read data pins
in red), the placed standard cells coloured by unit, and the north and west pin bands, without fill
and power straps. Descriptors enter at the north-west and feed the address generators and the
sixteen bank queues to the south. Read data enters in the middle of the north edge above the return
stage and the register files, and tiles leave at the north-east.

## Releases

| release | commit | run | build | sign-off | project's own checks |
|---|---|---|---|---|---|
| 1.0 | a12d6a2 | full-6 | `make signoff FLOW_THREADS=11 SIGNOFF_CORES=11 SIGNOFF_FLAGS=--record`, every stage from a clean checkout | SIGNOFF PASS, 28 passed | all passed |
| 1.1 | 9bd9a2a | full-10 | `make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-10`, every stage from a clean checkout | `--record`: SIGNOFF PASS, 27 passed; `--release`: SIGNOFF PASS, 28 passed; pending empty | all passed |
| 1.2 | 82756a4 | full-12 | `make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-12`, every stage from a clean checkout | `--record`: SIGNOFF PASS, 27 passed; `--release`: SIGNOFF PASS, 28 passed; pending empty | all passed |
| 1.3 | 90ebfed | full-13 | `make release FLOW_THREADS=11 SIGNOFF_CORES=11 RUN_NAME=full-13`, every stage from a clean checkout | `--record`: SIGNOFF PASS, 27 passed; `--release`: SIGNOFF PASS, 28 passed (the record compared); pending empty | all passed |

Release 1.3 holds every register-file write clock (`wclk`) within 100 ps of the flop mean, either
way, at SS, TT and FF, and `make clock-tree` judges each pin. The write gates are hung on the tree
at the scheduled 90 ps advance, but the tap that the tree step picks for each gate weighs distance
against arrival, so the eight pins spread over about 20 ps; in release 1.2 the write clock of bank 1
arrived 101.2 ps before the flop mean at SS. The ECO's first round now puts a buffer ahead of each
write gate whose `wclk` is more than 95 ps early at SS on the routed database (flow/write_clocks.tcl,
flow/eco.tcl). The limits file sets `cells` to the planned 34,400 synthesized cells. The runs and
the measurements of release 1.2 against the new check are in [runs/full_13.rst](runs/full_13.rst),
and the earlier releases' changes in the records that [runs/](runs/README.rst) lists.

## Targets and results

Release 1.3 figures are from run full-13 and release 1.2 figures from run full-12. Setup and hold
are sign-off's, with extracted parasitics, 5% OCV and the specified uncertainty.

| target | specification | release 1.3 (full-13) | release 1.2 (full-12) | source | status in 1.3 |
|---|---|---|---|---|---|
| clk_core period, setup | 888.8 ps | WNS +3.3 ps at SS, +140.2 ps at TT, +210.5 ps at FF | +3.3, +140.2, +210.4 ps | sign-off slack | met |
| hold, func | 0 ps at SS, TT and FF | +18.2 ps at SS, +10.1 ps at TT, +3.2 ps at FF | +18.2, +10.3, +3.2 ps | sign-off slack | met |
| hold, shift | 0 ps at SS, TT and FF | +18.2 ps at SS, +10.1 ps at TT, +3.2 ps at FF | +18.2, +10.3, +3.0 ps | sign-off slack | met |
| setup, shift | 10 ns scan_clk, 888.8 ps bound on the reset pins | +470.5 ps at SS (on the reset pins), +581.5 ps at TT, +641.8 ps at FF | +470.3, +581.5, +641.8 ps | sign-off slack | met |
| throughput, requests | 990 per 1000 cycles | 1000 | 1000 | `+test=workload` | met |
| throughput, output lines | 990 per 1000 cycles | 994 | 994 | `+test=workload` | met |
| data transition | 160 ps (specification, section Transition limits) | worst 141.5 ps at SS, 137.8 ps at FF; 0 pins over (trial-16, whose final database is full-13's) | 141.5, 137.8 ps | sign-off electrical, `make transitions` | met |
| clock transition | 80 ps at every clock pin | worst 61.2 ps at SS, 0 of 11,386 pins over | 61.2 ps | `make clock-slew` | met |
| clk_core insertion delay | at most 350 ps, every sink | 320.6 ps SS, 248.6 ps TT, 209.4 ps FF | 320.5, 248.6, 209.4 ps | `make clock-tree` | met |
| skew outside scheduled offsets | at most 80 ps | clk_core 48.9 ps SS, 43.3 ps TT, 42.0 ps FF; clk_ring 16.4, 10.6, 7.6 ps | clk_core 48.7, 43.3, 42.0 ps | `make clock-tree` | met |
| scheduled offsets | within 100 ps either way at every pin, none at port registers | write clocks: worst pin -94.9 ps SS, -74.7 ps TT, -65.2 ps FF (group mean -88.0, -69.8, -60.1 ps) | worst pin -101.2, -80.0, -68.8 ps (mean -91.5, -72.2, -62.0 ps) | runs/offsets.txt, `make clock-tree`, `make offsets` | met (missed at SS in 1.2) |
| north-edge port registers from their mean | within 30 ps | 20.7 ps SS, 20.5 ps TT, 20.6 ps FF | the same | `make clock-tree` | met |
| hold buffers | under 8% of standard-cell area | 1.91% inserted; 0.48% (func) and 0.69% (shift) needed at FF | 1.91%; 0.49% and 0.70% | `make hold-buffers` | met |
| SLVT share | at most 32% of cells | 9.50% | 9.50% | `make cell-mix` | met |
| static IR drop | at most 3% per rail | 2.56% (17.9 mV), bumps at 40 um | the same | sign-off ir | met |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner and mode | met | sign-off electrical | met |
| DRC, LVS, routing, antenna | clean | clean (antenna: no rules in ASAP7); DRC 0 markers on all 162 windows over the 26 review seeds | clean; 0 markers on all 162 windows | sign-off, `make drc-review` | met |
| equivalence, RTL match, crossings, structure | pass | pass | pass | sign-off | met |
| gate-level simulation | pass | 22 of 22 runs on both netlists | 22 of 22 | sign-off gatesim | met |
| mutants | 85% of all, 70% of control | 100% (30 of 30), 95% (19 of 20) | 100%, 95% | sign-off mutants | met |
| scan shift through every chain | pass | 8 chains, 8,355 flops, 0 mismatches | the same | `make scan-sim` | met |
| four-state reset simulation | no unknown control output | RTL, synthesized and final netlists pass | pass | `make reset-sim`, `reset-sim-final` | met |
| shift-mode hold exception | proved | 7 first stages, SE held at 1, D ignored | the same | `make shift-exception` | met |
| timing views | never more optimistic than the derated timer | 0 optimistic arcs; at most 8.8 ps pessimistic (bound 15, derived in the integration notes) | the same | `make check-views` | met |
| outline | at most 14,930 um2 | 172.80 x 86.40 um, 14,929.9 um2 | the same | sign-off goals | met |
| utilization at start | 54% | 54.5% at floorplan; 58.9% routed (cells, taps and macros over the core) | 54.5%, 58.9% | check-floorplan, sign-off placement | met |
| size | about 34,400 synthesized cells (sign-off allows 1.5 times) | 34,421 synthesized, 38,692 placed without fill, 6,147.4 um2 | 34,421, 38,687, 6,146.9 um2 | sign-off size and placement | met |

Hold-buffer area of the final database, by mode and corner (`make hold-buffers`). A buffer counts
as needed where the hold slack through it is smaller than its own delay, so that the path would
miss without it. This is an estimate, since removing one buffer also changes its neighbours' loads.
The two write clock buffers of the ECO are not hold buffers and are not counted.

| release | corner | mode | hold buffers | area (um2) | share | needed | needed area (um2) | needed share |
|---|---|---|---|---|---|---|---|---|
| 1.3 | SS | func | 1,611 | 117.4 | 1.91% | 0 | 0.0 | 0.00% |
| 1.3 | SS | shift | 1,611 | 117.4 | 1.91% | 5 | 0.4 | 0.01% |
| 1.3 | FF | func | 1,611 | 117.4 | 1.91% | 401 | 29.2 | 0.48% |
| 1.3 | FF | shift | 1,611 | 117.4 | 1.91% | 582 | 42.4 | 0.69% |
| 1.2 | SS | func | 1,608 | 117.2 | 1.91% | 0 | 0.0 | 0.00% |
| 1.2 | SS | shift | 1,608 | 117.2 | 1.91% | 5 | 0.4 | 0.01% |
| 1.2 | FF | func | 1,608 | 117.2 | 1.91% | 410 | 29.9 | 0.49% |
| 1.2 | FF | shift | 1,608 | 117.2 | 1.91% | 588 | 42.9 | 0.70% |

Sign-off power on the workload is 75.2 mW in release 1.3, of which 59.9 mW is the register files'
Liberty internal power and the specified 2 mW each. Figures that rest on the register file's
typical-only timing view (macro paths and the write offset) are estimates. Every run is recorded
in [runs/](runs/README.rst), and runs/signoff.csv holds the figures of run full-13.

## Release 1.3

Release 1.3 is commit 90ebfed. Run full-13 is one `make release FLOW_THREADS=11 SIGNOFF_CORES=11
RUN_NAME=full-13` from a clean checkout of that commit, every stage from an empty build folder:
`make signoff` with `--record`, which writes the views, the whole sign-off run and the own checks,
and then the whole sign-off run again with `--release`, which compares the figures with that
record. The sign-off command refuses the two flags in one run. The commits after 90ebfed change the
README, doc/, runs/ (with runs/signoff.csv, the record of full-13) and doc/layout.png, one comment
of flow/eco.tcl, and the move of the clock sink definitions into scripts/clock_sinks.tcl (both
below); no check's bound.

- Signed off: `signoff run --record` printed `SIGNOFF PASS tge: 27 passed` and `signoff run
  --release` printed `SIGNOFF PASS tge: 28 passed`, the record check included, in both modes at SS,
  TT and FF, with signoff/pending empty. Not applicable there: lock (the clean checkout has no lock
  to compare; `signoff lock` passes in this checkout), frozen views, antenna (no ASAP7 rules),
  rebuilt views, levels (one flat level) and faults. The view manifest reads commit 90ebfed, tree
  clean, run full-13.
- The project's own checks all passed on the same build: the hand-off views and their check, the
  clock tree (every `wclk` pin, the insertion delay at every sink, both clocks' skew and the port
  register window), the offset check seen failing on the two moved copies of the arrivals at each
  corner, the cell mix, the hold-buffer table, the clock slew, the offset table against
  runs/offsets.txt, the shift-mode exception, the scan shift through all eight chains, the
  four-state reset simulation on the RTL, synthesized and final netlists, and the return port
  simulation with its mutant.
- DRC review, outside the release run (`make drc-review`): sign-off's DRC with the 26 seeds of
  `drc_seeds` in the Makefile found 0 markers in every draw and drew all 162 windows between them,
  each seed the windows that it drew on release 1.2. It ran on trial-16's GDS and database, which
  are full-13's ([runs/review_draws.rst](runs/review_draws.rst)).
- Commit 0a01370 corrects a comment in flow/eco.tcl (the delay of the write clock buffers), which
  makes the ECO stage run again by content. Trial-17 ran `make finish FLOW_THREADS=11` from that
  commit on a copy of run full-13's build: the ECO's output database was full-13's byte for byte,
  so the final stage, whose input it is, did not run again. The commit after it puts the arrival,
  scan flop and flop mean definitions, which the ECO's write clock list, the offset table and the
  clock-tree check each carried, into scripts/clock_sinks.tcl; trial-18 reran the ECO from it with
  the same result, and the regenerated clock arrivals and offset table equal full-13's.
- Open: one mutant of sign-off's control draw survives (19 of 20 caught). It inverts the reset term
  of the return port's clock-gate enable (`rd_valid | reset` in rtl/tge_return.sv). It changes no
  port, and the sign-off bench may not reach inside the design, so the sign-off draw cannot see it.
  The return port's unit testbench sees it (`make return-sim-mutant`: 5,266 misses).
- Thin figures: setup at SS is +3.3 ps and hold at FF +3.2 ps in both modes; the ECO repairs setup
  to 2 ps and hold to 3 ps and then stops, so these margins are what it leaves. The worst write
  clock is 5.1 ps inside the offset limit at SS (bank 3, -94.9 ps), the margin that the ECO's 95 ps
  threshold leaves to a pin that it does not buffer.

Release 1.2 (commit 82756a4, run full-12) passed sign-off with `--record` (27 passed) and
`--release` (28 passed), and its DRC review drew all 162 windows with 0 markers. Measured with
the per-pin check of release 1.3, its write clock of bank 1 arrived 101.2 ps before the flop mean at
SS, 1.2 ps beyond the specification's 100 ps; its former check judged only the group mean
(-91.5 ps). Release 1.0 (commit a12d6a2, run full-6) stays buildable from its commit.

`make views` writes the hand-off views into build/tge/views, and `make check-views` checks them
against the netlist, the floorplan's pin lists, the layout and a reference timer session.

| view | file |
|---|---|
| layout | tge.gds (the register file cell is empty) |
| abstract | tge.lef |
| timing models | tge_MODE_CORNER_late.lib (maximum analysis) and tge_MODE_CORNER_early.lib (minimum analysis) for func and shift at SS, TT and FF |
| netlist | tge.v |
| parasitics | tge.spef |
| constraints | tge_func.sdc, tge_shift.sdc |
| manifest | MANIFEST.txt (commit, state of the checkout, run, database and view checksums) |

The die team's reference is [doc/integration.rst](doc/integration.rst): pin map, supplies,
clocks, resets, ring, scan, timing views, their check and limitations.

Not run: a capture-mode timing (only func and shift are constrained), antenna checks (no ASAP7
rules), IR drop beyond the bump positions of signoff/tge.toml, and any die-level timing with the
views.

## RTL freeze

The RTL is frozen at `QUEUE_DEPTH` 6. The 54% starting utilization gave an outline of 172.80 x 86.40 um
(14,929.9 um2), with a core of 170.64 x 84.24 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
Verilator 5, Icarus Verilog, tclsh and, for `make model` only, Rumur (installed by the target from
the Debian package `rumur`).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/tge.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its constraint, macro and supply checks, the four-state reset simulation, the return
port simulation and its mutant, `signoff run --early` on the placed database, the floorplan check
and the proof of the shift-mode exception on the placed database.

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run, then the project's own checks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `RUN_NAME` names the run in the view manifest) |
| `make release` | `make signoff` with `SIGNOFF_FLAGS=--record`, then `signoff run --release` against that record: the release build |
| `make views`, `make check-views` | the hand-off views and their check |
| `make clock-tree`, `make clock-tree-cases` | the clock-tree targets of each corner on the final database's sink arrivals, and the offset check seen failing on copies of the arrivals with one `wclk` moved 106 ps either way |
| `make clock-slew`, `make transitions` | the clock pin transitions against the SDC limit, and a census of input pin transitions |
| `make drc-review` | sign-off's DRC on the seeds of `drc_seeds`, which draw every window of the current build between them, outside `make signoff` |
| `make drc-screen SCREEN="FIRST LAST"` | the windows that each seed in the range draws, read from the window files of sign-off's DRC, which is stopped before its deck runs; for choosing `drc_seeds` only |
| `make offsets`, `make offsets-update` | the offset table of the final database against runs/offsets.txt, and its replacement |
| `make hold-buffers` | the hold-buffer table by mode and corner |
| `make shift-exception` | the proof of the shift-mode hold exception on the final database |
| `make layout-picture` | the floorplan picture of the final database |
| `make model` | the Murphi models (outside CI) |
| `make reset-sim`, `make scan-sim`, `make return-sim` | the four-state reset, scan shift and return port simulations |

The design is one level, so there is no flat timing across a hierarchy to check.

The stream writer dates the GDS headers, so two builds of one database give GDS files with different
checksums; `python3 scripts/gds_same.py A.gds B.gds` compares them with those dates set aside.
