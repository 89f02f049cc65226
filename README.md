# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Final lsq of release 1.2, run R18, cells coloured by unit, the ECO's cells ringed](runs/lsq_eco1.png)

The picture shows the final database of release 1.2 (run R18, the ECO's
block) with its standard cells coloured by unit, the cells that the ECO
added ringed in red, the six SRAM macros and the signal pins, without the
power grid (`make picture-eco1`).

**Release 1.2 is the signed-off release; release 1.3 is not yet signed
off.** Release 1.2 is the block of run R18, a fresh clone of commit d2805d0
built into an empty folder by one `make -j2 signoff SIGNOFF_FLAGS=--record`
at eight threads. Its sign-off runs end SIGNOFF PASS for the base (S25) and
for the ECO (S26), and its release runs (`signoff run ... --release`) for
both (S27, S28). Setup and hold are met at every corner in both modes:
+0.133 ns of setup at ss_100C_1v60 and +0.048 ns of hold at ff_n40C_1v95 in
the ECO's block. Every check is listed in the [sign-off
report](doc/signoff.rst), which still gives release 1.2. The block that is
handed over is release 1.2's ECO block (views V8).

Release 1.3 replaces the clock trees and leaves the function as it was.
The tree builder, its leaf repair and the `clkbuf_2` chains that balanced
its branches at their roots give way to the flow's own clock stage
(`flow/cts.tcl`): inverter levels cut by bisection over the floor, an
inverter beside each entry clock gate, leaves of at most 24 pins, a
`reg_clk` chain beside `core_clk`'s upper levels, balance by sizing alone,
and port buffers ahead of early input registers (specification, section
2.1; design review, DR-24 to DR-37). Its release run R23 (commit 1da1b88)
built the base with +0.213 ns of setup at ss_100C_1v60 and +0.053 ns of
hold at ff_n40C_1v95 on the flow's extraction, 63,382 cells against 66,670
and 1.1% of the cell area in hold buffers. Its base sign-off run S31 failed
two checks, for 71 leaf inputs at up to 0.945 ns of slew at ss_100C_1v60
behind the gate inverters (limit 0.75 ns) and for 4 register clock pins at
up to 155.35 ps at tt_025C_1v80 (limit 150 ps). Every other check that it
ran passed, setup and hold included. HEAD halves an entry's leaves between
two gate inverters above 0.30 pF, which has not yet been through a
sign-off run. The tree's figures against release 1.2 are given in the
following table, on the final base databases of R19 (release 1.2 rebuilt)
and R23, from the clock report, the tree report, the flow's final report
and the sign-off runs S29 and S31 ([record](runs/c5_clock_tree.rst)).

| Figure, at ss_100C_1v60 unless given (arrivals derated) | Target | Release 1.2 (R19) | R23 | State |
|---|---|---|---|---|
| Mean insertion, ungated `core_clk` registers | at most 3.2 ns | 4.060 ns | 3.250 ns | open |
| Mean insertion, gated `core_clk` registers | at most 3.2 ns | 4.015 ns | 3.435 ns | open |
| Spread of all `core_clk` registers | at most 0.6 ns | 1.056 ns (3.541 to 4.597) | 0.919 ns (2.957 to 3.876) | open |
| `reg_clk` registers, mean | | 3.953 ns | 3.075 ns | |
| Port registers on `clk`, greatest offset from their mean | within 0.5 ns | 0.449 ns | 0.375 ns (S31: 0.354 ns) | met on R23 |
| Worst setup slack (base) | at least +0.160 ns | +0.136 ns (S29) | +0.208 ns (S31) | met on R23's base, ECO not run |
| Cost of the clock derate on the worst setup path | | 0.313 ns | 0.325 ns | |
| Hold at ff_n40C_1v95 | at least 0 | +0.048 ns (S29) | +0.049 ns (S31) | met on R23's base |
| Clock cells | | 2,849 | 1,636 | |
| Hold buffers, share of cell area | under 8% | 2.27% | 1.1% (flow's final report) | met on R23's base |
| Worst register clock slew at tt_025C_1v80 | at most 150 ps | 103.1 ps | 155.35 ps, 4 pins over | open, fix not yet run |
| Worst clock-pin slew at ss_100C_1v60 | at most 0.75 ns | under 0.663 ns | 0.945 ns, 71 leaf inputs over | open, fix not yet run |
| Clock group power, total power (workload) | below 17.04 mW, at most 123.5 mW | 17.04 mW, 123.55 mW | 14.72 mW, 120.61 mW (S31) | met on R23's base |

![Clock tree of R23 by level](runs/r23_clock_tree.png)

The picture shows R23's trees by level (`make clock-tree`), beside
[release 1.2's](runs/r19_clock_tree.png).

Release 1.2 changes the function of the ECC error log as a functional ECO
on the signed-off block. LAST_ERROR (0x1C) now logs the first error after a
clear, an uncorrectable error replaces a corrected record, bit 30 marks an
error that the record did not keep, an error in the cycle of a count clear
is counted and logged, and a register-domain reset no longer clears the
counts after an odd number of clears (interface, section 6.3; design
review, DR-23). The RTL, model and testbench change is a patch in `eco/`,
which make applies to a copy in `build/eco1/`, and the netlist change is
`eco/lsq_eco1.tcl`, sourced by the flow's incremental ECO round on the
base's final database ([record](runs/r18_release.rst)).

The base is the flow of commit b8ed838 (setup repair at global route aimed
at +0.1 ns), built clean for the first time in run R17, whose sign-off run
S21 ended SIGNOFF PASS. Its setup slack at ss_100C_1v60 is +0.136 ns,
against +0.077 ns in release 1.1 (R15) and +0.136 ns in R16.

HEAD differs from release 1.2's commit d2805d0 in its clock stage
(`flow/cts.tcl`), in the global route stage, which reads the SDC again
once the routed wire is estimated, in the tree report and picture
(`make clock-tree`, `flow/clock_tree_report.tcl`, `flow/clock_picture.py`),
in two make targets for the ECO's block (`views-eco1`, `picture-eco1`) and
in documents and records. The ECO and the sign-off configurations are the
same. A `make signoff` of HEAD builds the new tree, so it does not rebuild
release 1.2.

Release 1.1 (commit 8d55e45, run R15, S18 and S19 SIGNOFF PASS) and
release 1.0 (commit 8a5cc25, run R10, SIGNOFF OPEN on one slew item) are
the earlier releases.

## Targets and results

The following table gives each target of the specification against the
measured results of both levels of release 1.2, the signed-off release.
HEAD's flow builds the new clock tree instead, and its last measured build,
R23, is given in the clock tree table above. S25 is the sign-off run of
the base and S26 that of the ECO, both from R18's `make -j2 signoff`; the
own checks ran in the same make. Runs are recorded in
[runs/](runs/runs.rst).

| Target | Specification | Base (S25, R18) | ECO (S26, R18) | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | +0.136 ns | +0.133 ns | closed |
| Setup margin kept by the release | +0.160 ns at ss_100C_1v60 | +0.136 ns (release 1.1: +0.077 ns) | +0.133 ns | open |
| Hold at every corner, both modes | slack >= 0 | +0.048 ns at ff_n40C_1v95 | +0.048 ns | closed |
| Placement slack target of the flow | >= -0.63 ns | +0.02 ns placed (P7) | unchanged | closed |
| Loads, stores, drains per cycle (workload) | >= 1.95, 0.98, 0.98 | 1.991, 0.995, 0.995 | 1.991, 0.995, 0.995 | closed |
| Bench runs | all pass | 16 of 16 items, 24 of 24 gate-level runs | 16 of 16 items, 24 of 24 gate-level runs (patched bench) | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 98.9% | 100% and 98.9% | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | pass, against the patched synthesis and RTL | closed |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | not frozen | pass: 56 cells added, 3 removed, none resized or moved | closed |
| ECO size | at most 100 cells added, 400 nets rerouted | | 56 cells, 161 nets | closed |
| Synthesized cells (size check) | at most 70,050 | 51,205 | 51,167 (patched copy) | closed |
| Placed cells | about 35,000 (estimate) | 66,670 at 24 SQ entries | 66,723 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan (P7) | | closed |
| Utilization over the L core | | 52.2% (own check) | 52.2% (own check) | |
| Outline | L, 2:1 less the northeast quarter, die at most 4.70e6 um2 | 3,060 x 1,530 um, 4.68e6 um2 | unchanged | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short, no antenna | the same | closed |
| DRC, LVS | clean | clean, LVS with the SRAMs as black boxes | the same | closed |
| Static IR drop | within 3% per rail | 0.42% | 0.42% | closed, estimate |
| Power | | 123.5 mW on the workload | 123.6 mW | estimate |
| Clock slew at typical | at most 150 ps | 103.10 ps worst register clock pin | 103.10 ps | closed |
| Port register skew | within 500 ps of the mean | 0.472 ns | 0.472 ns | closed |
| Slew | 0.75 ns | no pin over, worst 0.663 ns at an SRAM address pin | the same | closed |
| Capacitance | Liberty limits | worst SRAM read-data pin 24.10 fF against 27.56 fF | the same | closed |
| Worst output-port slew after the ECO round | 0.75 ns | 0.664 ns (1.527 ns before the round) | 0.664 ns | closed |
| Hold buffers | under 8% of cell area | 2.27% (own check) | 2.27% (own check) | closed |
| Excluded cells | none in the final netlist | 0 (own check) | 0 (own check) | closed |
| Scan | eight chains | 7,802 bits shifted, 0 mismatches | 7,817 bits with the new one, 0 mismatches | closed |
| Unknown control outputs after reset | none | 0 | 0 on the patched RTL | closed |
| Hand-off views | LEF, Liberty per corner, SDC per mode | | match the ECO's database, 832 pins, largest arc difference 4.00 ps (V8) | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 have nothing to judge | SIGNOFF PASS, 31 checks pass, 3 have nothing to judge | closed |
| Release run | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, 3 have nothing to judge (S27) | SIGNOFF PASS, 32 checks pass, 2 have nothing to judge (S28) | closed |

The required size is about 35,000 cells. The placements at 32 store entries
held 59,038 to 64,921 cells (runs P1 to P5), so `SQ_ENTRIES` was set to 24,
the smallest accepted depth. At 24 entries the base's final database
holds 66,670 cells (66,660 in R15, 67,050 in R10, 63,031 in R3, before the
leaf buffers of every gated tree). In run P5 the excess lay mainly
in the load queue, the ordering check and the two store searches. The
planned size is corrected to the measured figure in the specification
rather than padded or cut.

The SDC sets no separate slew limit on clock paths. Its design-wide
`set_max_transition` of 0.75 ns covers clock pins too, and the sign-off
command's electrical check reads it at every pin, corner and mode of the
final layout, so no own clock-slew script was written.

### RTL freeze

The RTL is frozen at commit 2b1ef07, and `rtl/` equals the locked copy.
Every run from P7 on was built from it. The RTL change of release 1.2 is not
made in `rtl/` but in `eco/lsq_eco1.patch`, which make applies to a copy in
`build/eco1/` together with the model and testbench change, as an ECO on
the frozen design requires.

The die is sized at 45% starting utilization of the frozen netlist at the
floorplan, which gives 44.8% in run P7. Taps, repair, the clock trees and
hold buffers bring it to 52.2% in the base's final database (602,503 um2 of
standard cells, 36,032 um2 of taps and 1,144,275 um2 of SRAM macros over
the 3,415,215 um2 L core), which routes without a marker. The outline is a
goal in the specification's limits, which hold `die_area_um2`, the bounding
box of the L, to at most 4.70e6 um2, and both levels pass it with
4,681,800 um2.

### State

The specification, the interface, the review record, the two Murphi models,
the reference model and the testbench are complete, and the testbench meets
the stated throughput, mutant and coverage figures, on the base and on the
ECO's patched copy. The approved-cell views and their check, the
constraints of both modes, the flow from synthesis to GDS by make (scan
chains, clock trees, routing, an incremental ECO round and the final stage),
the functional ECO of release 1.2 with its own sign-off configuration, the
hand-off views and the project's own checks in `make signoff` are complete
too. CI runs the function checks with coverage and mutants on the base and
on the ECO's patched copy, the flow through global placement with the
floorplan check, and the early sign-off.

Nothing stands in `signoff/pending`, for either configuration. These items
are open or were not done as asked:

- Release 1.3. The clock tree of HEAD has not been through a whole
  release run. R23 (commit 1da1b88) met setup (+0.208 ns in S31, target
  +0.160 ns), hold and every other check that its base
  sign-off run S31 reached, and failed the slew items of `electrical` and
  `clocks` on the gate inverters and the leaves behind them. HEAD's fix, two
  gate inverters above 0.30 pF, was tried only at the clock stage (run
  C17). The ECO of release 1.2 was built on R23 unchanged (+0.213 ns,
  +0.053 ns), and its sign-off run S32 was stopped after `frozen` and
  `goals` had passed. The release runs and the views of release 1.3 were
  not made, and `doc/signoff.rst` and
  `doc/integration.rst` still give release 1.2's figures.
- Insertion delay and spread. The new tree reads 3.250 ns (ungated) and
  3.435 ns (gated) mean insertion and 0.919 ns of spread (R23), against
  targets of 3.2 ns and 0.6 ns. Three well-founded attempts missed them:
  the tree sized on the platform's wire (C5 to C8, G9), sized on wire
  scaled as global routing scales it (C9 to C14), and with the gates sized
  and the top matched (C16, R20 to R23). What limits them is that an
  entry's registers scatter over up to 500 um of the placement, so each gate
  inverter carries a whole entry and its subtree comes 0.2 to 0.5 ns after
  the districts beside it, and the trunk needs five upper levels to reach
  the 93 nodes over both arms ([record](runs/c5_clock_tree.rst)).
- Setup margin of release 1.2. Release 1.2 keeps +0.136 ns (S25) and
  +0.133 ns (S26) against +0.160 ns. R23's base has +0.208 ns (S31), which is not
  signed off.
- The ECO's setup. The ECO keeps hold where the base has it (+0.048 ns, 0.02 ps
  less) and loses 3.1 ps of setup on the base's own worst path, from
  `flush_sq_index[1]` to the clock gate of store entry 16, which the change
  does not touch. 1.1 ps of it is the mean core-clock arrival, to which the
  port budgets refer, moving later with the new sink and the rerouted wires;
  the rest was not traced (section 4 of the [record](runs/r18_release.rst)).
- Long output-port nets. The `cmp0_data` nets are split by the ECO round,
  with a buf_8 every 400 um on their route, rather than planned where the
  net is made. Repeaters on every wire over 500 um at placement (run R13)
  led to clock nets routed on detours of up to 4 mm and setup of -1.3 ns
  or worse at global route, and were not taken.
- DRT-1231. The round's retry of a detailed route that stops on a pin
  without access has never run. A routing blockage over a gate (run D3) made
  the router end with 12 violations instead, so the retry is not proven.
- Bench reach. The counts' saturation at 0xFFFF and a load-pipe error
  alone in the cycle of a clear are not reached by the patched bench.

The records of runs R6 to S12, G5 to S16, E5 to V7 and R17 to V8 give the
data behind each. The design is flat, so the sign-off command's flat timing
across a hierarchy does not apply to it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the base (`make function`) and on the ECO's patched copy
(`make function-eco1`), the flow from synthesis through global placement
with its checks (`make ci-flow`) and the early sign-off of the placed
database (`make ci-early`).

The other targets are given in the following table.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | builds and runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement and repair |
| `make final` | clock trees, routing, the incremental ECO (two rounds at most) and the final database and GDS |
| `make -j2 signoff` | the base and the ECO to GDS, both sign-off runs, the project's own checks and the clock report on both, side by side, with `SIGNOFF_FLAGS=--record` to record the figures |
| `make eco1` | the ECO: the patched copy and its synthesis, the netlist change and its incremental round on the base's final database, and the ECO's final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make check-views` | the LEF and Liberty views against the final database and flat timing |
| `make views-eco1`, `make check-views-eco1` | the same for the ECO's final database, the block that is handed over |
| `make clock-report` | insertion delay, skew, port-register offset, OCV cost and SRAM read-data loads at each corner |
| `make clock-tree`, `make clock-tree-eco1` | each clock path stage by stage, the clock cells by level and kind, and the tree's picture, at ss_100C_1v60 |
| `make feed-current` | supply current at each met5 feed point from the sign-off run's static IR solution |
| `make picture` | the layout picture with cells coloured by unit |
| `make picture-eco1` | the same for the ECO's block, with the ECO's cells ringed |
| `make npc-pairs` | the approved cell pairs that break npc.2 when abutted, which set the ECO's fill list |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit and its SRAM macros under
`$PDK_ROOT`, and GNU patch for the ECO's copy. `make model` also needs the
Debian package `rumur`.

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
| `eco/` | the release 1.2 ECO: its RTL, model and testbench patch and its netlist change |
| `signoff/` | sign-off configurations of the base and of the ECO, and the locked limits |
| `doc/` | specification, interface, models, review record, integration, verification, sign-off report |
| `runs/` | the run table, run records, pictures and report excerpts |
