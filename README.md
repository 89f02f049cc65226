# Melodica-LSQ

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair. It holds 24 store entries (addresses in flops, data in two banks of
three SRAM macros with SEC-DED per 32-bit half) and 48 load entries, searches
older stores for two load pipes every cycle, checks each store address against
younger loads, drains committed stores to the data cache and keeps ECC logs
behind an AXI4-Lite slave. It is hardened flat as the block `lsq` on sky130hd,
restricted to the foundry's approved cells, at 79 MHz, in an L-shaped outline
whose northeast notch holds the data cache's tag array.

![Final lsq of release 1.2.2, run R28, cells coloured by unit](runs/lsq_eco2.png)

The picture shows the final database of release 1.2.2 (run R28, the block
that is handed over) with its standard cells coloured by unit, the six SRAM
macros and the signal pins, without the power grid (`make picture-eco2`).
The second ECO's three cells carry red squares, too small to see at this
scale.

**Release 1.2.2 is the signed-off release.** It is the block of run R28, a
fresh clone of commit 8267abb built into an empty folder by `make -j2 final
eco2` at eight threads, and signed off at commit 1eab900 by `make
signoff-base` and `make signoff-eco2` with `SIGNOFF_FLAGS=--record`, which
changed no flow file. Its sign-off runs end SIGNOFF PASS for the base (S38) and
SIGNOFF PASS for the block that is handed over (S39). Setup and hold are met at
every corner in both modes: +0.175 ns of setup at ss_100C_1v60 and
+0.046 ns of hold at ff_n40C_1v95 in the block that is handed over. The
project's own antenna check finds no piece of either GDS over the
technology LEF's limit. Every check is listed in the [sign-off
report](doc/signoff.rst). The hand-off views of that block are V10. The
release runs (`--release`) on the same databases, at commit c54abe0, end
SIGNOFF PASS for both (S42, S43).

Release 1.2.2 is release 1.2.1 with its antenna repair counted as the GDS
is drawn. The run-time cell LEF gives the antenna diode's pin no gate area
(the kit's LEF gives it 0.4347 um2, which the flow's and the sign-off
command's antenna checks added to each net's gates), the global route stage
gives each SRAM input pin whose driver lies over 100 um away a buffer beside
the macro, and the project's own check `make check-antennas` holds each
final GDS to the technology LEF's antenna rule with the gates and metal
inside the macros as drawn and each driver or diode counted from the layer
that joins it (verification plan, section 6.2; specification, section
8.8). The RTL, both ECOs' patches and netlist changes are release 1.2.1's;
the base is built anew from global routing on, and both ECOs are applied to
it again ([record](runs/r28_release.rst)).

Release 1.2.1 (commit ee274c1, run R25, S34 to S37 SIGNOFF PASS), release
1.2 (commit d2805d0, run R18, S25 to S28), release 1.1 (commit 8d55e45, run
R15, S18 and S19) and release 1.0 (commit 8a5cc25, run R10, SIGNOFF OPEN on
one slew item) are the earlier releases. Release 1.2.1's GDS breaks the
antenna rule on 21 pieces of met3 and met4 (run A1 on its base rebuilt as
run R26). HEAD differs from commit 8267abb in documents and records, in the antenna
check's figures (commit 4eecdb4) and in the Makefile's list of own checks,
which now holds the antenna check (commit b492f21).

### Clock tree built for the floor (not in the build)

The flow's own clock stage of inverter levels, which was to be release 1.3,
is kept in `flow/cts_floor.tcl`, outside the build, and `make` builds
release 1.2's tree (`flow/cts.tcl`). At commit 0495ccb it was the build's
`flow/cts.tcl`, with the global route stage reading the SDC again. Its last release run, R23 (commit
1da1b88), failed the slew items of `electrical` and `clocks` in its base
sign-off run S31, and its fix, two gate inverters above 0.30 pF, was tried
at the clock stage only (run C17). Its figures against release 1.2 are
given in the following table, on the final base databases of R19 (release
1.2 rebuilt) and R23, from the clock report, the tree report, the flow's
final report and the sign-off runs S29 and S31
([record](runs/c5_clock_tree.rst)).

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

## Targets and results

The following table gives each target of the specification against the
measured results of both levels of release 1.2.2. S38 is the sign-off run
of the base and S39 that of the block that is handed over (the second ECO),
both on R28's databases, with the own checks in the same makes (the antenna
check by its own make target, runs A4 and A5). Runs are recorded in
[runs/](runs/runs.rst).

| Target | Specification | Base (S38, R28) | ECO 2 (S39, R28) | State |
|---|---|---|---|---|
| Core clock, setup at ss_100C_1v60, 5% OCV | 12.66 ns, slack >= 0 | +0.175 ns | +0.175 ns | closed |
| Setup margin kept by the release | +0.160 ns at ss_100C_1v60 | +0.175 ns (release 1.2.1: +0.136 ns) | +0.175 ns (release 1.2.1: +0.133 ns) | closed in release 1.2.2 |
| Hold at every corner, both modes | slack >= 0 | +0.046 ns at ff_n40C_1v95 | +0.046 ns | closed |
| Placement slack target of the flow | >= -0.63 ns | +0.02 ns placed (P7) | unchanged | closed |
| Loads, stores, drains per cycle (workload) | >= 1.95, 0.98, 0.98 | 1.991, 0.995, 0.995 | 1.991, 0.995, 0.995 | closed |
| Bench runs | all pass | 16 of 16 items, 24 of 24 gate-level runs | 16 of 16 items, 24 of 24 gate-level runs (patched bench) | closed |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 98.9% | 100% and 98.9% | closed |
| Equivalence, RTL match, crossings, structure | pass | pass | pass, against the synthesis and RTL patched by both ECOs | closed |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | not frozen | pass against the first ECO's block: 3 cells added, 4 removed, none resized or moved | closed |
| ECO size | at most 20 cells added, 150 nets rerouted | | 3 cells, 30 nets | closed |
| Synthesized cells (size check) | at most 70,050 | 51,205 | 51,200 (patched copy) | closed |
| Placed cells | about 35,000 (estimate) | 66,536 at 24 SQ entries, without 5,582 antenna diodes | 66,588 | estimate corrected, see below |
| Starting utilization | 45% | 44.8% at the floorplan (P7) | | closed |
| Utilization over the L core | | 52.1% (own check) | 52.2% (own check) | |
| Outline | L, 2:1 less the northeast quarter, die at most 4.70e6 um2 | 3,060 x 1,530 um, 4.68e6 um2 | unchanged | closed |
| Routing | met1 to met4 for signals, no marker | no marker, no open or short | the same | closed |
| Antennas, database | no net over the LEF's limits (`check_antennas`) | 0 nets | 0 nets | closed |
| Antennas, GDS (own check) | no piece over the technology LEF's limit, macros as drawn, drivers and diodes from the layer that joins them | 0 over, worst 97.1% of its limit (met3), 1 piece over 90% (A4) | 0 over, worst 94.4% (met1), 1 piece over 90% (A5) | closed |
| DRC, LVS | clean | clean, LVS with the SRAMs as black boxes | the same | closed |
| Static IR drop | within 3% per rail | 0.42% | 0.42% | closed, estimate |
| Power | | 123.2 mW on the workload | 123.2 mW | estimate |
| Clock slew at typical | at most 150 ps | 102.51 ps worst register clock pin | 102.51 ps | closed |
| Port register skew | within 500 ps of the mean | 0.423 ns | 0.423 ns | closed |
| Slew | 0.75 ns | no pin over | the same | closed |
| Capacitance | Liberty limits | no pin over | the same | closed |
| Hold buffers | under 8% of cell area | 2.04% (own check) | 2.03% (own check) | closed |
| Excluded cells | none in the final netlist | 0 (own check) | 0 (own check) | closed |
| Scan | eight chains | 7,802 bits shifted, 0 mismatches | 7,817 bits shifted, 0 mismatches | closed |
| Unknown control outputs after reset | none, for every valid, ready and interrupt output, `cmt_store_ready` included | 0 in 978 core cycles (R28's make) | 0 on the copy patched by both ECOs (R28's make) | closed |
| Hand-off views | LEF, Liberty per corner, SDC per mode | | match the second ECO's database, 832 pins, largest arc difference 3.94 ps (V10) | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, 5 have nothing to judge (lock: run from a folder without the locked copy; S40 passed it) | SIGNOFF PASS, 30 checks pass, 4 have nothing to judge (lock: S41 passed it) | closed |
| Release run | SIGNOFF PASS | SIGNOFF PASS (S42), 30 checks pass, 4 have nothing to judge (lock: S44 passed it) | SIGNOFF PASS (S43), 31 checks pass, 3 have nothing to judge (lock: S45 passed it) | closed |

The required size is about 35,000 cells. The placements at 32 store entries
held 59,038 to 64,921 cells (runs P1 to P5), so `SQ_ENTRIES` was set to 24,
the smallest accepted depth. At 24 entries the base's final database
holds 66,536 cells and 5,582 antenna diodes (66,670 cells and 4,053 diodes
in release 1.2.1's, 66,660 cells in R15, 67,050 in R10, 63,031 in R3, before
the leaf buffers of every gated tree). In run P5 the excess lay mainly
in the load queue, the ordering check and the two store searches. The
planned size is corrected to the measured figure in the specification
rather than padded or cut.

The SDC sets no separate slew limit on clock paths. Its design-wide
`set_max_transition` of 0.75 ns covers clock pins too, and the sign-off
command's electrical check reads it at every pin, corner and mode of the
final layout, so no own clock-slew script was written.

### RTL freeze

The RTL is frozen at commit 2b1ef07, and `rtl/` equals the locked copy.
Every run from P7 on was built from it. The RTL changes of releases 1.2
and 1.2.1, which release 1.2.2 keeps, are not made in `rtl/` but in `eco/lsq_eco1.patch` and
`eco/lsq_eco2.patch`, which make applies in order to copies in
`build/eco1/` and `build/eco2/` together with the model and testbench
changes, as an ECO on the frozen design requires.

The die is sized at 45% starting utilization of the frozen netlist at the
floorplan, which gives 44.8% in run P7. Taps, repair, the clock trees and
hold buffers bring it to 52.1% in the base's final database of R28 (600,622
um2 of standard cells, 36,032 um2 of taps and 1,144,275 um2 of SRAM macros over
the 3,415,215 um2 L core), which routes without a marker. The outline is a
goal in the specification's limits, which hold `die_area_um2`, the bounding
box of the L, to at most 4.70e6 um2, and both levels pass it with
4,681,800 um2.

### State

The specification, the interface, the review record, the two Murphi models,
the reference model and the testbench are complete, and the testbench meets
the stated throughput, mutant and coverage figures, on the base and on the
patched copy of both ECOs. The approved-cell views and their check, the
constraints of both modes, the flow from synthesis to GDS by make (scan
chains, clock trees, routing, an incremental ECO round and the final stage),
the two functional ECOs with their own sign-off configurations, the hand-off
views and the project's own checks in `make signoff`, the antenna check on
the GDS among them, are complete too. CI runs the function checks with coverage and mutants on the base and on the
patched copy of both ECOs, the flow through global placement with the
floorplan check, the antenna check on a generated layout, and the early
sign-off.

Nothing stands in `signoff/pending`, for any configuration. These items
are open or were not done as asked:

- Clock tree built for the floor (release 1.3). The flow's own clock
  stage is outside the build (`flow/cts_floor.tcl`). Its last release run
  R23 (commit 1da1b88) met setup (+0.208 ns in S31), hold and every other
  check that its base sign-off run reached, and failed the slew items of
  `electrical` and `clocks` on the gate inverters and the leaves behind
  them. Its fix, two gate inverters above 0.30 pF, was tried only at the
  clock stage (run C17). The work was set aside for the injection change.
- Insertion delay and spread. That tree reads 3.250 ns (ungated) and
  3.435 ns (gated) mean insertion and 0.919 ns of spread (R23), against
  targets of 3.2 ns and 0.6 ns. Three well-founded attempts missed them:
  the tree sized on the platform's wire (C5 to C8, G9), sized on wire
  scaled as global routing scales it (C9 to C14), and with the gates sized
  and the top matched (C16, R20 to R23). What limits them is that an
  entry's registers scatter over up to 500 um of the placement, so each gate
  inverter carries a whole entry and its subtree comes 0.2 to 0.5 ns after
  the districts beside it, and the trunk needs five upper levels to reach
  the 93 nodes over both arms ([record](runs/c5_clock_tree.rst)).
- Antenna diodes. The base holds 5,582 diodes (release 1.2.1: 4,053), since
  the repair now counts a diode as diffusion only and a diode adds 174 to a
  limit of 2,600 or more; jumpers served 295 nets at global route in R27.
  The 202 buffers at the SRAM input pins keep those nets free of diode
  clusters (29 of 342 pins with a diode after detailed routing, one with 18).
- Antenna check. It reads 0.2 to 2.6% below the figures reported on the
  same nets of release 1.2.1 and holds the limit at 11,600 beyond the PWL's
  last point, where `check_antennas` extends it. Its worst pieces stand at
  97.1% (base, met3) and 94.4% (second ECO, met1) of their limits; read
  2.6% higher, they would stand at 99.7% and 96.9%. The SRAM
  input pins' gate area of 0.06 um2 in the run-time LEF is a bound for the
  flow, not a measure of the macro; the check on the GDS reads the macro's
  own gates.
- The first ECO's setup. It loses 3.1 ps of setup on the base's own worst
  path, from `flush_sq_index[1]` to the clock gate of store entry 16,
  which the change does not touch. 1.1 ps of it is the mean core-clock
  arrival, to which the port budgets refer, moving later with the new sink
  and the rerouted wires; the rest was not traced (section 4 of the
  [record](runs/r18_release.rst)). The second ECO moves no clock sink and
  keeps that path.
- The flow's ECO round times the test pins as data inputs at the
  functional period. After the second ECO's netlist change it read
  +0.055 ns on a path from `test_mode` through the register reset
  synchronizer, which sign-off does not time in the functional mode, and
  sized three start cells for it (trial E15). The second ECO's rounds
  therefore size nothing (`ECO_SIZING=0`).
- Long output-port nets. The `cmp0_data` nets are split by the ECO round,
  with a buf_8 every 400 um on their route, rather than planned where the
  net is made. Repeaters on every wire over 500 um at placement (run R13)
  led to clock nets routed on detours of up to 4 mm and setup of -1.3 ns
  or worse at global route, and were not taken.
- DRT-1231. The round's retry of a detailed route that stops on a pin
  without access has never run. A routing blockage over a gate (run D3) made
  the router end with 12 violations instead, so the retry is not proven.
- Bench reach. The counts' saturation at 0xFFFF and a load-pipe error
  alone in the cycle of a clear are not reached by the patched bench. No
  directed case reads INJECT in the first cycle of a core-domain reset with
  an injection pending, where the read's mask by the core's synchronized
  reset acts, and no case performs a COUNT_CLEAR at the edge at which either
  domain enters or leaves reset.
- Documents. The interface's section "Error counts and log" and the
  integration notes' sections 5 and 11 still compare releases 1.1 and 1.2
  in a few sentences and one table.

The records of runs R6 to S12, G5 to S16, E5 to V7, R17 to V8, R24 to V9
and R26 to S41
give the data behind each. The design is flat, so the sign-off command's
flat timing across a hierarchy does not apply to it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the base (`make function`) and on the patched copy of both ECOs
(`make function-eco2`), the flow from synthesis through global placement
with its checks (`make ci-flow`) and the early sign-off of the placed
database (`make ci-early`).

The other targets are given in the following table.

| Target | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | builds and runs the two Murphi models (outside CI) |
| `make place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement and repair |
| `make final` | clock trees, routing, the incremental ECO (two rounds at most) and the final database and GDS |
| `make -j2 signoff` | the base and both ECOs to GDS, the sign-off runs of the base and of the second ECO's block, the project's own checks and the clock report on both, side by side, with `SIGNOFF_FLAGS=--record` to record the figures |
| `make eco1` | the first ECO (release 1.2): the patched copy and its synthesis, the netlist change and its incremental round on the base's final database, and its final database and GDS |
| `make eco2` | the second ECO (release 1.2.1), the same on the first ECO's final database, with both patches applied to `build/eco2/` |
| `make signoff-eco1`, `make function-eco1` | sign-off and function checks of the first ECO's block alone (outside `make signoff` and CI) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make check-views` | the LEF and Liberty views against the final database and flat timing |
| `make views-eco2`, `make check-views-eco2` | the same for the second ECO's final database, the block that is handed over (`views-eco1` for the first ECO's) |
| `make clock-report`, `make clock-report-eco2` | insertion delay, skew, port-register offset, OCV cost and SRAM read-data loads at each corner |
| `make clock-tree`, `make clock-tree-eco1` | each clock path stage by stage, the clock cells by level and kind, and the tree's picture, at ss_100C_1v60 |
| `make feed-current` | supply current at each met5 feed point from the sign-off run's static IR solution |
| `make picture` | the layout picture with cells coloured by unit |
| `make picture-eco1`, `make picture-eco2` | the same for each ECO's block, with that ECO's cells ringed |
| `make check-antennas` | the antenna rule of the technology LEF on the final GDS, layer by layer, with the macros' insides as drawn (an own check of `make signoff`; `FINAL_ODB=build/eco2/flow/6_final.odb` for the second ECO's block) |
| `make check-antennas-catches` | the antenna check failing on a small generated layout (in `make ci-flow`) |
| `make npc-pairs` | the approved cell pairs that break npc.2 when abutted, which set the ECO's fill list |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the sky130A kit and its SRAM macros under
`$PDK_ROOT`, and GNU patch for the ECOs' copies. `make model` also needs the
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
| `eco/` | the ECOs of release 1.2 and 1.2.1: their RTL, model and testbench patches, their netlist changes and the procedures that these share |
| `signoff/` | sign-off configurations of the base and of each ECO, and the locked limits |
| `doc/` | specification, interface, models, review record, integration, verification, sign-off report |
| `runs/` | the run table, run records, pictures and report excerpts |
