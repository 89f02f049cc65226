# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Final lsq, run R3](runs/lsq_final.png)

The block is **not signed off**. The latest whole sign-off run (S5, on the
final database of run R3, figures recorded in `runs/signoff.csv`) ends
SIGNOFF OPEN. Every check passes but two, clocks and electrical, whose
misses stand in the three rows of `signoff/pending`. They are slew on 340
pins at ss_100C_1v60 (worst 0.98 ns against 0.75 ns), one SRAM read-data
pin 0.7 fF over its Liberty load, and port skew at ss_100C_1v60 (0.545 ns
against 0.5 ns on three SQ address registers). Setup is met at every corner
in both modes (+0.160 ns at ss_100C_1v60) and so is hold (+0.042 ns at
ff_n40C_1v95). DRC, LVS, antenna, IR drop, equivalence to the RTL,
gate-level simulation, mutants, coverage and faults pass. Every check of S5,
with its figure, is listed in the [sign-off report](doc/signoff.rst). The
project's own checks are not part of S5. They were run separately by their
make targets on the same final database of R3, and they pass. R3 was built
by make on a fresh clone from synthesis to GDS, except that its first ECO
round ran from the committed script outside make, at six threads instead of
eight (run record of R1 to R3, section "Run R3: ECO on estimates"). The
figures below come from the flow at commit 07ab901 and from sign-off runs
on commit 0a835ee, S5 with the pending list of the commit that follows it.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run or commit it comes from. Runs are recorded in
[runs/](runs/runs.rst). S4 and S5 are whole sign-off runs on the same
final database, S5 after the pending list was brought up to date.

| Target | Specification | Measured | Run or commit | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | +0.160 ns | S4 | met, not signed off |
| Hold at every corner, both modes | slack >= 0 | +0.042 ns at ff_n40C_1v95 | S4 | met, not signed off |
| Scan shift setup and hold | slack >= 0 | +16.22 ns setup at ss, +0.042 ns hold at ff | S5 | met, not signed off |
| Placement slack target of the flow | >= -0.63 ns | +0.02 ns placed, +0.048 ns after the clock tree | P7, C2 | closed |
| Loads per cycle (workload) | >= 1.95 | 1.991 | S4 | closed |
| Stores per cycle | >= 0.98 | 0.995 | S4 | closed |
| Drains per cycle | >= 0.98 | 0.995 | S4 | closed |
| Bench runs | all pass | 12 of 12, and 24 of 24 gate-level runs | S4 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | S4 (bench at 17a2bca) | closed |
| Coverage | 90% of lines and branches | 100% and 98.9% | S4 | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | S4 | met, not signed off |
| Synthesized cells (size check) | at most 70,050 | 51,205 | S4 | closed |
| Placed cells | about 35,000 (estimate) | 63,031 in the final database at 24 SQ entries | R3 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan | P7 | closed |
| Utilization over the L core | | 51.1% of the L core (cells, taps and macros), 38.4% over the bounding box by the sign-off command | R3 own check, S5 | |
| Outline | L, 2:1 less the northeast quarter | six-vertex die polygon, 3,060 x 1,530 um | P7 | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short, no antenna | S4 | met, not signed off |
| DRC, LVS | clean | pass (236 rules, LVS with the SRAMs as black boxes) | S4 | met, not signed off |
| Static IR drop | within 3% per rail | 0.42% (7.5 mV) with 5 mW per macro, fed at the 110 strap ends per net | S5 | met, estimate |
| Power | | 120.6 mW on the workload (estimate, typical-only macros) | S4 | |
| Clock slew at typical | at most 150 ps | 115 ps worst register clock pin | S5 | met, not signed off |
| Port register skew | within 500 ps of the mean | 545 ps on 3 of 1,127 registers | S4 | open |
| Slew and capacitance | Liberty and SDC limits | 340 slew misses and 1 capacitance miss at ss | S4 | open |
| Hold buffers | under 8% of cell area | 2.35% (2,652 buffers, 13,273 um2) | R3 own check | met, not signed off |
| Excluded cells | none in the final netlist | 0 | R3 own check | met, not signed off |
| Scan | eight chains | 8 chains, 7,758 flops, shift simulation with 0 mismatches | R3 own check | met, not signed off |
| Unknown control outputs after reset | none | 0 | own check on the RTL of R3 (2b1ef07) | met |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (28 checks pass, clocks and electrical open), three misses in `signoff/pending` | S5 | open |

The required size is about 35,000 cells. The placements at 32 store entries
held 59,038 to 64,921 cells (runs P1 to P5), so `SQ_ENTRIES` was set to 24,
the smallest accepted depth. At 24 entries the final database of run R3
still holds 63,031 cells. In run P5 the excess lay mainly in the load queue,
the ordering check and the two store searches. The planned size is
corrected to the figure of R3 in the specification rather than padded or
cut.

The SDC sets no separate slew limit on clock paths. Its design-wide
`set_max_transition` of 0.75 ns covers clock pins too, and the sign-off
command's electrical check reads it at every pin, corner and mode of the
final layout, so no own clock-slew script was written.

### RTL freeze

The RTL is frozen at commit 2b1ef07. `rtl/` and `rtl/files.f` have not
changed since, and every run from P7 on was built from it. Later RTL changes
need a reason from a report, a review or a failing test.

The die is sized at 45% starting utilization of the frozen netlist at the
floorplan, which gives 44.8% in run P7. Taps, repair, the clock trees and
hold buffers bring it to 51.1% in the final database of run R3
(565,865 um2 of standard cells, 36,032 um2 of taps and 1,144,275 um2 of
SRAM macros over the 3,415,215 um2 L core), which routes without a marker.
The outline is now a goal in the specification's limits, which hold
`die_area_um2`, the bounding box of the L, to at most 4.70e6 um2. S5 did
not check that goal, and its die area was 4,681,800 um2.

### State

The specification, the interface, the review record, the two Murphi models,
the reference model and the testbench are complete, and the testbench meets
the stated throughput, mutant and coverage figures. The approved-cell views
and their check, the constraints of both modes, the flow from synthesis to
GDS by make (scan chains, clock trees, routing, an ECO round and the final
stage), the hand-off views (`make views`) and the project's own checks in
`make signoff` are complete too. CI runs the function checks with coverage,
the flow through global placement with the floorplan check, and the early
sign-off.

Three misses stand open in `signoff/pending`. They are slew on long nets
that the ECO sizes on placement estimates, the load on one SRAM read-data
pin, and port skew on three SQ address registers behind buffers of the
clock leaf repair. A driver upsizing on extracted slew was tried outside the
flow and stopped on an OpenSTA error (STA-2204), so the flow does not
contain it. The design is flat, so the sign-off command's flat timing
across a hierarchy does not apply to it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (`make function`), the flow from synthesis through global placement with its
checks (`make ci-flow`) and the early sign-off of the placed database
(`make ci-early`).

The other targets are given in the following table.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | builds and runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement and repair |
| `make final` | clock trees, routing, an ECO round and the final database and GDS |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks, with `SIGNOFF_FLAGS=--record` to record the figures |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit and its SRAM macros under
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

## Layout of the repository

The folders of the repository are given in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, listed in `rtl/files.f` |
| `tb/`, `tests/cases/` | the testbench and its generated cases |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | approved-cell views, floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, models, review record, integration, verification, sign-off report |
| `runs/` | the run table, run records, pictures and report excerpts |
