# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Final lsq, run R15, cells coloured by unit](runs/lsq_units.png)

The picture shows the final database of run R15 with its standard cells
coloured by unit, the six SRAM macros and the signal pins, without the
power grid (`make picture`).

**Release 1.1 is signed off.** Release 1.1 is the block of run R15, a
fresh clone of commit 8d55e45 (RTL 2b1ef07) built into an empty folder by
one `make signoff SIGNOFF_FLAGS=--record` at eight threads. Its sign-off
run S18 ends SIGNOFF PASS, with 30 checks passing, four having nothing to
judge and the project's own checks passing too, and the release run S19 (`signoff run signoff/lsq.toml
--release`) ends SIGNOFF PASS. The pending list is empty. Setup is met at
every corner in both modes (+0.077 ns at ss_100C_1v60) and so is hold
(+0.044 ns at ff_n40C_1v95). Every check, with its figure, is listed in the
[sign-off report](doc/signoff.rst). The figures below come from R15 and S18
unless a row names another run.

Release 1.0 (commit 8a5cc25, run R10) is the earlier release. Its sign-off
ended SIGNOFF OPEN on the slew of the clock root's net (0.753 ns against
0.75 ns), which its ECO had made long by routing the whole block again.
Release 1.1 repairs the routed block incrementally (123 and then 12 of
about 66,800 signal nets rerouted in two rounds, against all 67,190 before) and moves the clock
root's feed buffer and the port-register balance into the clock tree stage
([record](runs/r15_release.rst)). It gives up setup margin for that: the
worst setup slack at ss_100C_1v60 fell from +0.257 ns (S14) to +0.077 ns,
below the +0.160 ns that the release was to keep (section State).

HEAD differs from the release commit 8d55e45 in documents, in two
procedures that the flow now shares instead of writing twice (the ECO's
report parser and the detailed route with its antenna rounds, same
commands), and in one flow setting: setup repair at global route now aims
at +0.1 ns. That flow, run
from the release's clock tree database (R16), reached +0.136 ns of setup in
its sign-off run S20, which passed every check. It has not been built by a
clean make.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run or commit it comes from. Runs are recorded in
[runs/](runs/runs.rst). S18 is the sign-off run of R15's `make signoff` and
S19 the release run, both on R15's final database.

| Target | Specification | Measured | Run or commit | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | +0.077 ns | S18 | closed |
| Setup margin kept by release 1.1 | +0.160 ns at ss_100C_1v60 | +0.077 ns (S14: +0.257 ns; +0.136 ns in S20 with the flow at HEAD) | S18, S20 | open |
| Hold at every corner, both modes | slack >= 0 | +0.044 ns at ff_n40C_1v95 (S14: +0.022 ns) | S18 | closed |
| Placement slack target of the flow | >= -0.63 ns | +0.02 ns placed, +0.048 ns after the clock tree | P7, C2 | closed |
| Loads per cycle (workload) | >= 1.95 | 1.991 | S18 | closed |
| Stores per cycle | >= 0.98 | 0.995 | S18 | closed |
| Drains per cycle | >= 0.98 | 0.995 | S18 | closed |
| Bench runs | all pass | 16 of 16 items, and 24 of 24 gate-level runs | S18 | closed |
| Mutants | 26 of 30, 14 of 20 in control | pass (30 of 30, 20 of 20 at 17a2bca) | S18 | closed |
| Coverage | 90% of lines and branches | 100% and 98.9% | S18 | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | S18 | closed |
| Synthesized cells (size check) | at most 70,050 | 51,205 | S18 | closed |
| Placed cells | about 35,000 (estimate) | 66,660 in the final database at 24 SQ entries | R15 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan | P7 | closed |
| Utilization over the L core | | 52.2% of the L core (cells, taps and macros) | R15 own check | |
| Outline | L, 2:1 less the northeast quarter, die at most 4.70e6 um2 | six-vertex die polygon, 3,060 x 1,530 um, 4.68e6 um2 | S18 | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short, no antenna | S18 | closed |
| DRC | clean | clean | S18 | closed |
| LVS | clean | pass, with the SRAMs as black boxes | S18 | closed |
| Static IR drop | within 3% per rail | 0.42%, with 5 mW per macro, fed at the 110 strap ends per net | S18 | closed, estimate |
| Power | | 123.5 mW on the workload (estimate, typical-only macros) | S18 | |
| Clock slew at typical | at most 150 ps | 104.96 ps worst register clock pin | S18 | closed |
| Port register skew | within 500 ps of the mean | 0.467 ns at ss_100C_1v60 on core_clk | S18 | closed |
| Slew | 0.75 ns | no pin over, worst 0.670 ns at an SRAM address pin at ss_100C_1v60 | S18 | closed |
| Capacitance | Liberty limits | pass, worst SRAM read-data pin 23.53 fF against 27.56 fF | S18 | closed |
| Hold buffers | under 8% of cell area | 2.27% (2,737 buffers, 13,698 um2) | R15 own check | closed |
| Excluded cells | none in the final netlist | 0 | R15 own check | closed |
| Scan | eight chains | 7,802 bits shifted, 0 mismatches | R15 own check | closed |
| Unknown control outputs after reset | none | 0 | own check on the RTL (2b1ef07) | closed |
| Hand-off views | LEF, Liberty per corner, SDC per mode | match the database, largest arc difference 4.00 ps | V7 | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (30 checks pass, 4 have nothing to judge), pending list empty | S18 | closed |
| Release run | SIGNOFF PASS | SIGNOFF PASS (31 checks pass, 3 have nothing to judge) | S19 | closed |

The required size is about 35,000 cells. The placements at 32 store entries
held 59,038 to 64,921 cells (runs P1 to P5), so `SQ_ENTRIES` was set to 24,
the smallest accepted depth. At 24 entries the final database of run R15
holds 66,660 cells (67,050 in R10, 63,031 in R3, before the leaf buffers of
every gated tree). In run P5 the excess lay mainly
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
hold buffers bring it to 52.2% in the final database of run R15
(602,219 um2 of standard cells, 36,032 um2 of taps and 1,144,275 um2 of
SRAM macros over the 3,415,215 um2 L core), which routes without a marker.
The outline is now a goal in the specification's limits, which hold
`die_area_um2`, the bounding box of the L, to at most 4.70e6 um2. S18 passes
that goal with 4,681,800 um2.

### State

The specification, the interface, the review record, the two Murphi models,
the reference model and the testbench are complete, and the testbench meets
the stated throughput, mutant and coverage figures. The approved-cell views
and their check, the constraints of both modes, the flow from synthesis to
GDS by make (scan chains, clock trees, routing, an incremental ECO and the final
stage), the hand-off views (`make views`) and the project's own checks in
`make signoff` are complete too. CI runs the function checks with coverage,
the flow through global placement with the floorplan check, and the early
sign-off.

Nothing stands in `signoff/pending`. The slew item of release 1.0 is closed
by three changes, each at the stage that made the miss. The clock tree
stage moves the register tree's feed buffer to the clock root net's
Steiner point (routed root net 0.298 ns against 0.641 ns), and it delays
the early port-register leaves, which the ECO did until release 1.0. The
ECO repairs the routed database's extraction in two bounded rounds and
reroutes only the nets whose pins changed, so it makes no new long nets
and adds tens of antenna diodes instead of about 950 a round.

These items are open or were not done as asked:

- Setup margin. The release was to keep at least +0.160 ns at
  ss_100C_1v60. S18 reads +0.077 ns (the flow's own final report
  +0.082 ns). The routed database reads +0.054 ns before the ECO (R10:
  +0.144 ns), with the worst paths from the flush inputs to the store
  address queue's clock gates. Three attempts have missed the target:
  setup repair at global route with a 0.1 ns margin on the placement with
  repeaters (runs R13 and G7, whose global routes broke), the ECO's sizing
  on extraction (R15, +0.03 ns, with estimates that overstated the gain
  because a resized cell's nets fall back to estimates without wire), and
  the 0.1 ns margin at global route on the release's own placement (R16,
  S20: +0.136 ns, 0.024 ns short). The last is in HEAD.
- Long output-port nets. The `cmp0_data` nets are split by the ECO, with
  a buf_8 every 400 um on their route, rather than planned where the net
  is made. Repeaters on every wire over 500 um at placement (run R13) led
  to clock nets routed on detours of up to 4 mm and setup of -1.3 ns or
  worse at global route, and were not taken.
- Rebuffer chains. The rebuffer-chain removal of the placement repair,
  tried at global route, removed more buffers than it listed and was not
  taken. The nine rebuffer cells on R10's worst path came from the old
  ECO's setup repair, which the round no longer runs.

The records of runs R6 to S12, G5 to S16 and E5 to V7 give the data behind
each.
The design is flat, so the sign-off command's flat timing across a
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
| `make final` | clock trees, routing, the incremental ECO (two rounds at most) and the final database and GDS |
| `make signoff` | everything to GDS, the whole sign-off run, the project's own checks and the clock report, with `SIGNOFF_FLAGS=--record` to record the figures |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make check-views` | the LEF and Liberty views against the final database and flat timing |
| `make clock-report` | insertion delay, skew, port-register offset, OCV cost and SRAM read-data loads at each corner |
| `make feed-current` | supply current at each met5 feed point from the sign-off run's static IR solution |
| `make picture` | the layout picture with cells coloured by unit |
| `make npc-pairs` | the approved cell pairs that break npc.2 when abutted, which set the ECO's fill list |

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
