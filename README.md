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

The picture shows the routed GDS of run full-4, metal 3 to 7 (`make layout-picture`): the row of
eight register files in facing pairs below the north port band, under the M5 straps of their own
grid, with the M7 straps (cyan) and the M6 straps (yellow) of the power grid across the block.

## Targets and results

The figures come from run full-4, a `make signoff` from a clean checkout of commit dd76b8f that
stopped in its ECO on a router error (DRT-1231), was resumed from the routed database at commit
4c8ef20 with the ECO's retry, and then ran through both ECO passes, the GDS and one whole
`signoff run` in both modes at SS, TT and FF, followed by the project's own checks
([runs/full_4.rst](runs/full_4.rst)). The setup figures of shift mode were read again with the
corrected shift.sdc of commit 23e4473 on the same database. Setup and hold are with extracted
parasitics, 5% OCV and the specified uncertainty.

| target | specification | measured | source | status |
|---|---|---|---|---|
| clk_core period, setup | 888.8 ps | WNS +2.2 ps at SS, +149.1 ps at TT, +218.8 ps at FF | sign-off slack | met |
| hold, func | 0 ps at SS, TT and FF | +18.4 ps at SS, +9.6 ps at TT, +0.8 ps at FF | sign-off slack | met |
| hold, shift | 0 ps at SS, TT and FF | +18.4 ps at SS, +5.5 ps at TT, -2.8 ps at FF (73 rd_data endpoints) | sign-off slack | open |
| setup, shift | 10 ns scan_clk, 888.8 ps bound on the reset pins | +480.9 ps at SS (on the reset pins), +585.1 ps at TT, +640.9 ps at FF (-4.52 ns on the reset pins with the shift.sdc of the run) | sign-off slack | met |
| throughput, requests | 990 per 1000 cycles | 1000 | `+test=workload` | met |
| throughput, output lines | 990 per 1000 cycles | 994 | `+test=workload` | met |
| clk_core insertion delay | at most 350 ps | 337.9 ps SS, 258.2 ps TT, 214.7 ps FF | scripts/clock_tree.tcl | met |
| skew outside scheduled offsets | at most 80 ps | 59.2 ps SS, 45.8 ps TT, 40.9 ps FF | scripts/clock_tree.tcl | met |
| scheduled offsets | within 100 ps, none at port registers | write clocks -82.1 ps SS, -61.3 ps FF | runs/offsets.txt | met |
| north-edge port registers from their mean | within 30 ps | 27.0 ps SS, 21.2 ps TT, 18.0 ps FF | scripts/clock_tree.tcl | met |
| hold buffers | under 8% of standard-cell area | 1.95% at SS and FF | scripts/cell_mix.tcl | met |
| SLVT share | at most 32% of cells | 10.09% | scripts/cell_mix.tcl | met |
| static IR drop | at most 3% per rail | 2.41% (16.9 mV), bumps at 40 um | sign-off ir | met |
| slew, capacitance, fanout | Liberty and SDC limits | 34 to 39 pins over the 320 ps slew limit, worst 355.7 ps at FF | sign-off electrical | open |
| DRC, LVS, routing, antenna | clean | clean (antenna: no rules in ASAP7) | sign-off | met |
| equivalence, RTL match, crossings, structure | pass | pass | sign-off | met |
| gate-level simulation | pass | 22 of 22 runs on both netlists | sign-off gatesim | met |
| scan shift through every chain | pass | 8 chains, 9,355 flops, 0 mismatches | `make scan-sim` | met |
| four-state reset simulation | no unknown control output | RTL, synthesized and final netlists pass | `make reset-sim`, `reset-sim-final` | met |
| shift-mode hold exception | proved | 7 first stages, SE held at 1, D ignored | `make shift-exception` | met |
| utilization at start | 54% | 54.5% at floorplan, 57.7% routed | check-floorplan, sign-off placement | met |
| size | about 47,000 instances | 34,421 synthesized cells, 37,235 placed cells | sign-off size, placement | see runs/queue_depth.rst |

Sign-off power on the workload is 74.8 mW, of which 59.9 mW is the register files' Liberty internal
power and the specified 2 mW each. Figures that rest on the register file's typical-only timing
view (macro paths and the write offset) are estimates. The SDC sets no clock-path transition
limit, so `make clock-slew` has nothing to measure. Every run is recorded in
[runs/](runs/README.rst), and `runs/signoff.csv` holds the figures of full-4.

## RTL freeze

The RTL is frozen at `QUEUE_DEPTH` 6. The 54% starting utilization gave an outline of 172.80 x 86.40 um
(14,929.9 um2), with a core of 170.64 x 84.24 um. Later RTL changes need a reason from a report, a
review or a failing test.

## Status

The design is not signed off: the whole sign-off run of full-4 failed on slack and electrical
only, and each failing item stands in signoff/pending with its figure and cause.

- Closed: specification, interface and review table (doc/), two Murphi models of the tag and slot
  protocol, the full RTL, the self-checking testbench (eleven runs), coverage (100% of lines and
  branches) and mutants, gate-level simulation, equivalence, crossings, DRC, LVS, routing, power,
  static IR drop with the strengthened grid, the scan shift simulation, the four-state reset
  simulation on every netlist, the proof of the shift-mode exception, the clock-tree targets and
  the hand-off views.
- Open: hold in shift at FF on 73 `rd_data` endpoints (-2.8 ps), slew on 34 to 39 pins of one
  high-fanout net after the ECO's reroute, and a `make signoff` that runs from a clean checkout to
  the end without a stop.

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
