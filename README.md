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

![Routed layout, metal 3 to 7](doc/layout.png)

The picture shows the routed GDS of run full-5, metal 3 to 7 (`make layout-picture`): the row of
eight register files in facing pairs below the north port band, under the M5 straps of their own
grid, with the M7 straps (cyan) and the M6 straps (yellow) of the power grid across the block.

## Targets and results

The figures come from run full-5, one uninterrupted `make signoff FLOW_THREADS=11` from a clean
checkout of commit a83aa96: synthesis, placement, the clock trees, routing, both ECO passes, the GDS,
one whole `signoff run` in both modes at SS, TT and FF and the project's own checks
([runs/full_5.rst](runs/full_5.rst)). That sign-off run failed only on the pending rows that
full-4 had left, whose items now passed. With the rows removed, a second whole `signoff run` on the
same build printed SIGNOFF PASS; its figures are in runs/signoff.csv. Setup and hold are with
extracted parasitics, 5% OCV and the specified uncertainty. Since a83aa96 the flow has changed in
one comment of flow/eco.tcl only.

| target | specification | measured | source | status |
|---|---|---|---|---|
| clk_core period, setup | 888.8 ps | WNS +2.8 ps at SS, +149.2 ps at TT, +219.1 ps at FF | sign-off slack | met |
| hold, func | 0 ps at SS, TT and FF | +28.1 ps at SS, +16.3 ps at TT, +5.0 ps at FF | sign-off slack | met |
| hold, shift | 0 ps at SS, TT and FF | +28.1 ps at SS, +16.0 ps at TT, +4.2 ps at FF | sign-off slack | met |
| setup, shift | 10 ns scan_clk, 888.8 ps bound on the reset pins | +463.2 ps at SS (on the reset pins), +575.1 ps at TT, +635.7 ps at FF | sign-off slack | met |
| throughput, requests | 990 per 1000 cycles | 1000 | `+test=workload` | met |
| throughput, output lines | 990 per 1000 cycles | 994 | `+test=workload` | met |
| clk_core insertion delay | at most 350 ps | 337.3 ps SS, 257.3 ps TT, 213.6 ps FF | scripts/clock_tree.tcl | met |
| skew outside scheduled offsets | at most 80 ps | 58.8 ps SS, 45.2 ps TT, 39.8 ps FF | scripts/clock_tree.tcl | met |
| scheduled offsets | within 100 ps, none at port registers | write clocks -82.2 ps SS, -61.5 ps FF | runs/offsets.txt | met |
| north-edge port registers from their mean | within 30 ps | 27.4 ps SS, 21.5 ps TT, 18.1 ps FF | scripts/clock_tree.tcl | met |
| hold buffers | under 8% of standard-cell area | 2.71% at SS and FF | scripts/cell_mix.tcl | met |
| SLVT share | at most 32% of cells | 9.91% | scripts/cell_mix.tcl | met |
| static IR drop | at most 3% per rail | 2.43% on VSS (17.0 mV), 2.27% on VDD, bumps at 40 um | sign-off ir | met |
| slew, capacitance, fanout | Liberty and SDC limits | worst slew 277.4 ps at FF against 320 ps | sign-off electrical | met |
| DRC, LVS, routing, antenna | clean | clean (antenna: no rules in ASAP7) | sign-off | met |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off | met |
| gate-level simulation | pass | 22 of 22 runs on both netlists | sign-off gatesim | met |
| scan shift through every chain | pass | 8 chains, 9,355 flops, 0 mismatches | `make scan-sim` | met |
| four-state reset simulation | no unknown control output | RTL, synthesized and final netlists pass | `make reset-sim`, `reset-sim-final` | met |
| shift-mode hold exception | proved | 7 first stages, SE held at 1, D ignored | `make shift-exception` | met |
| utilization at start | 54% | 54.5% at floorplan; 57.6% routed (standard cells without fill and the macros, over the core) | check-floorplan, sign-off placement survey | met |
| size | about 47,000 instances | 34,421 synthesized cells, 37,898 placed cells without fill | sign-off size, placement survey | see runs/queue_depth.rst |

Sign-off power on the workload is 74.9 mW, of which 59.9 mW is the register files' Liberty internal
power and the specified 2 mW each. Figures that rest on the register file's typical-only timing
view (macro paths and the write offset) are estimates. The SDC sets no clock-path transition
limit, so `make clock-slew` has nothing to measure. Every run is recorded in
[runs/](runs/README.rst), and `runs/signoff.csv` holds the figures of the passing sign-off run on
the full-5 build.

## RTL freeze

The RTL is frozen at `QUEUE_DEPTH` 6. The 54% starting utilization gave an outline of 172.80 x 86.40 um
(14,929.9 um2), with a core of 170.64 x 84.24 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Status

The design is signed off at the commit that records run full-5: the whole `signoff run` on the
full-5 build printed SIGNOFF PASS with signoff/pending empty, and the project's own checks all pass
on the final database.

- Closed: specification, interface and review table (doc/), two Murphi models of the tag and slot
  protocol, the full RTL, the self-checking testbench (eleven runs), coverage (100% of lines and
  branches) and mutants, gate-level simulation, equivalence, crossings, DRC, LVS, routing, power,
  static IR drop with the strengthened grid, setup and hold in both modes at SS, TT and FF, slew,
  the scan shift simulation, the four-state reset simulation on every netlist, the proof of the
  shift-mode exception, the clock-tree targets, the hand-off views, and one `make signoff` from a
  clean checkout to the end without a stop.
- Open: one mutant of the sign-off's control draw survives in both full-4 and full-5 (the reset
  term of the return port's clock-gate enable, `rd_valid | reset` in rtl/tge_return.sv, inverted).
  The mutants group passes with it, but the bench has no check that sees it, and no better test has
  been written yet.
- Weaknesses: shift hold at FF has 4.2 ps of slack and func hold 5.0 ps, both on `rd_data` port
  paths into the return port registers, because the ECO times each pass with SS and FF loaded
  together and picks another port reference register than sign-off does at FF alone (see
  [runs/eco_trials.rst](runs/eco_trials.rst)). In shift the ECO reads hold with scan_en free, so it
  also repairs paths from the scan_en port that sign-off does not time.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
Verilator 5, Icarus Verilog and, for `make model` only, Rumur (installed by the target from the
Debian package `rumur`).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/tge.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its constraint, macro and supply checks, the four-state reset simulation,
`signoff run --early` on the placed database, the floorplan check and the proof of the shift-mode
exception on the placed database.

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through the sign-off command |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make signoff` | every stage to GDS, the whole sign-off run, then the views and the project's own scripts (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make shift-exception` | the proof of the shift-mode hold exception on the final database |
| `make layout-picture` | the picture of the routed layout |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make model` | the Murphi models (outside CI) |
| `make reset-sim`, `make scan-sim` | the four-state reset and scan shift simulations |

The design is one level, so there is no flat timing across a hierarchy to check.
