# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Final lsq, run R5, cells coloured by unit](runs/lsq_units.png)

The picture shows the final database of run R5 with its standard cells
coloured by unit, the six SRAM macros and the signal pins, without the
power grid (`make picture`).

**Release 1.0 is not signed off.** Release 1.0 is the block of run R5: a
clean rebuild by `make signoff SIGNOFF_FLAGS=--record` on a fresh clone,
from synthesis to GDS at eight threads (flow commit df298e1 for the ECO,
RTL 2b1ef07). Its sign-off run S6 ended SIGNOFF FAIL, because the pending
list had been emptied ahead of it, and the repeat S8, with the pending list
brought up to date, ends SIGNOFF OPEN (27 checks pass; drc, clocks and electrical open on the pending rows). Four misses stand in
`signoff/pending`: slew on 31 pins at ss_100C_1v60 (output ports on the
west edge, worst 2.20 ns against 0.75 ns), one SRAM read-data pin over its
Liberty load (35.4 fF against 27.6 fF), clock slew at tt_025C_1v80 on 324
register clock pins (worst 309 ps against 150 ps), and one npc.2 DRC
marker near the west edge. The release run S7
(`signoff run signoff/lsq.toml --release`) ends SIGNOFF FAIL, with 28 checks passing, because the release bars admit nothing open. Port skew,
open in S4, passes in S6. Setup is met at every corner in both modes
(+0.175 ns at ss_100C_1v60) and so is hold (+0.043 ns at ff_n40C_1v95).
LVS, antenna, IR drop, equivalence to the RTL, gate-level simulation, mutants, coverage and faults
pass. Every check, with its figure, is listed in the
[sign-off report](doc/signoff.rst). The project's own checks ran inside
`make signoff` after the command. The figures below come from R5 and S6
unless a row names another run.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run or commit it comes from. Runs are recorded in
[runs/](runs/runs.rst). S6 is the sign-off run of R5's `make signoff`, S8
its repeat with the pending list up to date, and S7 the release run, all on
R5's final database.

| Target | Specification | Measured | Run or commit | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | +0.175 ns | S6 | met, not signed off |
| Hold at every corner, both modes | slack >= 0 | +0.043 ns at ff_n40C_1v95 | S6 | met, not signed off |
| Placement slack target of the flow | >= -0.63 ns | +0.02 ns placed, +0.048 ns after the clock tree | P7, C2 | closed |
| Loads per cycle (workload) | >= 1.95 | 1.991 | S6 | closed |
| Stores per cycle | >= 0.98 | 0.995 | S6 | closed |
| Drains per cycle | >= 0.98 | 0.995 | S6 | closed |
| Bench runs | all pass | 16 of 16 items, and 24 of 24 gate-level runs | S6 | closed |
| Mutants | 26 of 30, 14 of 20 in control | pass (30 of 30, 20 of 20 at 17a2bca) | S6 | closed |
| Coverage | 90% of lines and branches | pass (100% and 98.9% in S4) | S6 | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | S6 | met, not signed off |
| Synthesized cells (size check) | at most 70,050 | 51,205 | S6 | closed |
| Placed cells | about 35,000 (estimate) | 66,990 in the final database at 24 SQ entries | R5 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan | P7 | closed |
| Utilization over the L core | | 52.4% of the L core (cells, taps and macros) | R5 own check | |
| Outline | L, 2:1 less the northeast quarter, die at most 4.70e6 um2 | six-vertex die polygon, 3,060 x 1,530 um, 4.68e6 um2 | S6 | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short, no antenna | S6 | met, not signed off |
| DRC | clean | one npc.2 marker near the west edge | S6 | open |
| LVS | clean | pass, with the SRAMs as black boxes | S6 | met, not signed off |
| Static IR drop | within 3% per rail | pass with 5 mW per macro, fed at the 110 strap ends per net | S6 | met, estimate |
| Power | | 124.1 mW on the workload (estimate, typical-only macros) | S6 | |
| Clock slew at typical | at most 150 ps | 309 ps on 324 register clock pins | S6 | open |
| Port register skew | within 500 ps of the mean | pass (0.464 ns by the own clock report at ss) | S6, R5 clock report | closed |
| Slew | 0.75 ns | 31 pins over at ss_100C_1v60, worst 2.20 ns on output port `cmp0_data[21]` | S6 | open |
| Capacitance | Liberty limits | 1 SRAM read-data pin, 35.4 fF against 27.6 fF | S6 | open |
| Hold buffers | under 8% of cell area | 2.43% (2,947 buffers, 14,749 um2) | R5 own check | met, not signed off |
| Excluded cells | none in the final netlist | 0 | R5 own check | met, not signed off |
| Scan | eight chains | 7,802 bits shifted, 0 mismatches | R5 own check | met, not signed off |
| Unknown control outputs after reset | none | 0 | own check on the RTL (2b1ef07) | met |
| Hand-off views | LEF, Liberty per corner, SDC per mode | match the database, largest arc difference 3.97 ps | V4 | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN (27 checks pass; drc, clocks and electrical open), four misses in `signoff/pending` | S8 | open |

The required size is about 35,000 cells. The placements at 32 store entries
held 59,038 to 64,921 cells (runs P1 to P5), so `SQ_ENTRIES` was set to 24,
the smallest accepted depth. At 24 entries the final database of run R5
holds 66,990 cells (63,031 in R3, before the leaf buffers of every gated
tree and the ECO's repair on extraction). In run P5 the excess lay mainly
in the load queue, the ordering check and the two store searches. The
planned size is corrected to the measured figure in the specification
rather than padded or cut.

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
hold buffers bring it to 52.4% in the final database of run R5
(607,643 um2 of standard cells, 36,032 um2 of taps and 1,144,275 um2 of
SRAM macros over the 3,415,215 um2 L core), which routes without a marker.
The outline is now a goal in the specification's limits, which hold
`die_area_um2`, the bounding box of the L, to at most 4.70e6 um2. S6 passes
that goal with 4,681,800 um2.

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

Four misses stand open in `signoff/pending`, with their figures, causes and
attempts. Slew on 31 pins comes from west-edge output ports whose port
buffers sit 1.1 to 1.35 mm away, nets that the ECO's repair on extraction
skips because it takes only cell loads. One SRAM read-data net grew over its
load limit when the ECO routed the block again after its load check. Clock
slew at tt_025C_1v80 comes from the clkbuf_2 cells of the ECO's port
register balance, which closed port skew but drive leaves of up to 16
flops. One npc.2 marker near the west edge was found by the release run and
is not yet diagnosed. The record of runs R4 to S8 gives the data behind
each. The design is flat, so the sign-off command's flat timing across a
hierarchy does not apply to it.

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
| `make signoff` | everything to GDS, the whole sign-off run, the project's own checks and the clock report, with `SIGNOFF_FLAGS=--record` to record the figures |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make check-views` | the LEF and Liberty views against the final database and flat timing |
| `make clock-report` | insertion delay, skew, port-register offset, OCV cost and SRAM read-data loads at each corner |
| `make picture` | the layout picture with cells coloured by unit |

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
