# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Placed lsq](runs/lsq_layout.png)

The block is **not signed off**. It is routed to GDS with no router or
antenna marker, and a whole sign-off run on the final database (run S2, with
the grid, routing, DRC and LVS re-checked after the core rails were cut back
at the SRAM edges) ended SIGNOFF FAIL on the items in `signoff/pending`: one
setup path at the slow corner (-1.327 ns, a flush input into an SQ entry clock
gate through an ECO buffer), slew and capacitance on ECO buffers, port skew on
two drain registers, clock slew at the typical corner, and the record check.
Hold, IR drop, equivalence, gate-level simulation, mutants, faults and the
project's own checks pass. The final database of S2 was built by running the
final stage by hand on the ECO database; the committed scripts now cut the
rails in the grid stage, and the next `make` rebuilds from there. The picture
above is the globally routed database of run G3. The rows below that name S1
or earlier runs predate S2; the figures of S2 are in the pending list.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run or commit it comes from. Runs are recorded in
[runs/](runs/runs.rst).

| Target | Specification | Measured | Run or commit | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | -0.414 ns, 22 of 17,643 endpoints | S1 (sign-off, routed) | open |
| Hold at every corner, both modes | slack >= 0 | +0.043 ns at ff_n40C_1v95 | S1 | met, not signed off |
| Scan shift setup and hold | slack >= 0 | +16.4 ns setup, +0.043 ns hold | S1 | met, not signed off |
| Placed slack milestone | >= -0.63 ns | +0.02 ns placed, +0.048 ns after the clock tree | P7, C2 | closed |
| Loads per cycle (workload) | >= 1.95 | 1.991 | bench at e33db13 | closed |
| Stores per cycle | >= 0.98 | 0.995 | bench at e33db13 | closed |
| Drains per cycle | >= 0.98 | 0.995 | bench at e33db13 | closed |
| Bench runs | all pass | 12 of 12, and 24 of 24 gate-level runs | CI; S1 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | e33db13 | closed |
| Coverage | 90% of lines and branches | 100% and 98.9% | e33db13 | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | S1 | met, not signed off |
| Synthesized cells (size check) | at most 70,050 | 51,205 | S1 | closed |
| Placed cells | about 35,000 (estimate) | 59,769 after the clock tree at 24 SQ entries | C2 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan | P7 | closed |
| Utilization over the L core | | 50.4% (cells, taps, macros); the command reports 38.2% over the bounding box | G3; S1 | |
| Outline | L, 2:1 less the northeast quarter | six-vertex die polygon, 3,060 x 1,530 um | P7 | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short, no antenna | D2, S1 | met, not signed off |
| Static IR drop | within 3% per rail | 0.40% (7.2 mV) with 5 mW per macro, fed at the strap ends | S1 | met, estimate |
| Power | | 120.2 mW on the workload (estimate: typical-only macros) | S1 | |
| Clock slew at typical | at most 150 ps | 399.6 ps on 140 of 7,758 clock pins | S1 | open |
| Port register skew | within 500 ps of the mean | 734 ps on 2 of 1,127 registers | S1 | open |
| Slew and capacitance | Liberty and SDC limits | 587 slew and 2 capacitance misses at ss | S1 | open |
| Hold buffers | under 8% of cell area | 1.48% | G3 | met, not final |
| Excluded cells | none in the final netlist | 0 in the G3 netlist | G3 | met, not final |
| Scan | eight chains | 8 chains of 970 flops, shift simulation without mismatch | G3 | met, not final |
| DRC, LVS | clean | pass after the rails were cut at the SRAMs | S2 re-check | met, not signed off |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, misses in `signoff/pending` | S2 | open |

The statement of work plans about 35,000 cells. The first placement at 32
store entries held 62,000 cells, so `SQ_ENTRIES` was set to 24, the smallest
accepted depth. At 24 entries the design still places about 60,000 cells,
mainly in the load queue, the ordering check and the two store searches. The
planned size is corrected to that figure in the specification rather than
padded or cut.

### Closed and open

Closed: the specification and interface, the review record, the two Murphi
models, the reference model and the testbench with the stated throughput,
mutants and coverage, the approved-cell views and their check, the
constraints of both modes, and the flow through placement at the placed-slack
milestone, with the clock tree stage and global routing behind it. CI runs
the function checks, the flow through global placement with the floorplan
check and the early sign-off.

Open: the misses of the whole run S2 (setup, slew, capacitance, port skew,
clock slew, record), and a rebuild of the final database by make from the
grid stage with the committed rail cut. Each miss stands in `signoff/pending`. The
own checks that need the final database were run on the globally routed one
(runs/g3_excerpts.rst). The RTL
is not yet declared frozen. The design is flat, so the sign-off command's
flat timing across a hierarchy does not apply to it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks
(`make function`), the flow from synthesis through global placement with its
checks (`make ci-flow`) and the early sign-off of the placed database
(`make ci-early`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | builds and runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement and repair |
| `make final` | clock trees, routing, ECO and the final database and GDS |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit and its SRAM macros under
`$PDK_ROOT`. `make model` also needs the Debian package `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/`, `tests/cases/` | the testbench and its generated cases |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| `scripts/` | approved-cell views, floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, models, review record, integration, verification |
| `runs/` | the run table, run records, pictures and report excerpts |
