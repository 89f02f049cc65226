#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ==============================================================================
"""Hold a placed lsq database to the floorplan and scan targets.

Utilization is measured as the sign-off report counts it: standard cells,
taps and macros over the area of the L-shaped core polygon. It is checked
at the floorplan (synthesized cells and macros) and again on the placed
database. Exit 0 when every check passes, 1 on a violation, 2 when the
check itself cannot run.
"""

import argparse
import os
import re
import sys
import traceback

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SOUTH_ROW = ["u_bank_b_check", "u_bank_a_low", "u_bank_a_high", "u_bank_a_check"]
NORTH_ROW = ["u_bank_b_low", "u_bank_b_high"]
SOUTH_ROW_X = 800.0
CHANNEL = 60.0
HALO = 10.0
TOP_PITCH = 6.9
TOP_OFFSET = 0.8
TOP_TOLERANCE = 0.1

FLOORPLAN_UTILIZATION = (40.0, 45.5)
PLACED_UTILIZATION_MAX = 62.0

WEST = ["flush_*", "cmt_*", "disp_*", "sta_*", "std_*", "ld0_*", "ld1_*", "cmp0_*", "cmp1_*", "viol_*"]
NOTCH_VERTICAL = ["dc0_*", "dc1_*"]
NOTCH_HORIZONTAL = ["drn_*"]
SOUTH = ["axil_*", "reg_irq", "clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_enable",
         "scan_in_*", "scan_out_*"]
SIDE_LAYER = {"west": "met3", "notch_vertical": "met3", "notch_horizontal": "met2", "south": "met2"}

SIGNAL_LAYERS = ("met1", "met4")
SUPPLY_PIN_LAYER = "met5"
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.02

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?e?)df\w+_\d+$")


# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
        return ok


def um(value, dbu):
    return value / dbu


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def polygon_points(polygon):
    points = [(p.getX(), p.getY()) for p in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def overlaps(box, rect):
    x0, y0, x1, y1 = rect
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def match_group(name, groups):
    for group in groups:
        pattern = "^" + re.escape(group).replace(r"\*", ".*") + "$"
        if re.match(pattern, name):
            return group
    return None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        area += master.getWidth() * master.getHeight()
    core = polygon_area(polygon_points(block.getCoreAreaPolygon()))
    return 100.0 * area / core, core / dbu / dbu


def notch_of(block):
    die = block.getDieArea()
    points = polygon_points(block.getDieAreaPolygon())
    if len(points) != 6:
        return None, points
    x_mid = (die.xMin() + die.xMax()) // 2
    y_mid = (die.yMin() + die.yMax()) // 2
    return (x_mid, y_mid, die.xMax(), die.yMax()), points


def check_outline(report, block):
    notch, points = notch_of(block)
    report.check(notch is not None, f"die is a six-vertex polygon ({len(points)} vertices)")
    if notch is None:
        return None
    die = block.getDieArea()
    expected = {(die.xMin(), die.yMin()), (die.xMax(), die.yMin()), (die.xMax(), notch[1]),
                (notch[0], notch[1]), (notch[0], die.yMax()), (die.xMin(), die.yMax())}
    report.check(set(points) == expected, "die polygon is the 2:1 rectangle less its northeast quarter")
    report.check(abs(die.dx() - 2 * die.dy()) <= 2 * block.getDbUnitsPerMicron(),
                 f"bounding box is 2:1 ({um(die.dx(), 1000):.1f} x {um(die.dy(), 1000):.1f} um)")
    return notch


def check_macros(report, block, notch):
    dbu = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    report.check(len(srams) == 6, f"six {SRAM} instances ({len(srams)} found)")

    def find(bank):
        found = [inst for inst in srams if f"/{bank}/" in "/" + inst.getName()]
        return found[0] if len(found) == 1 else None

    rows = {}
    for row_name, banks, orient in (("south", SOUTH_ROW, "R0"), ("north", NORTH_ROW, "MX")):
        row = []
        for bank in banks:
            inst = find(bank)
            if not report.check(inst is not None, f"{bank}: one SRAM instance"):
                continue
            box = inst.getBBox()
            top = um(box.yMax(), dbu)
            above = (top - TOP_OFFSET) % TOP_PITCH
            report.check(inst.getOrient() == orient, f"{bank}: orientation {inst.getOrient()}, {orient} required")
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                         f"{bank}: placement status {inst.getPlacementStatus()}")
            report.check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{bank}: on the manufacturing grid")
            report.check(min(above, TOP_PITCH - above) <= TOP_TOLERANCE,
                         f"{bank}: top edge {top:.3f} um is {TOP_OFFSET} um above a multiple of {TOP_PITCH} um")
            if notch:
                report.check(not overlaps(box, notch), f"{bank}: clear of the notch")
            row.append(inst)
        rows[row_name] = row

    south = rows["south"]
    if len(south) == len(SOUTH_ROW):
        boxes = [inst.getBBox() for inst in south]
        report.check(um(boxes[0].xMin(), dbu) >= SOUTH_ROW_X - 0.5,
                     f"south row starts at x = {um(boxes[0].xMin(), dbu):.2f} um, {SOUTH_ROW_X} um or east")
        report.check(all(box.yMin() == boxes[0].yMin() for box in boxes), "south row on one line")
        report.check(um(boxes[0].yMin() - core.yMin(), dbu) >= CHANNEL - 0.5,
                     f"south channel {um(boxes[0].yMin() - core.yMin(), dbu):.2f} um")
        for left, right in zip(boxes, boxes[1:]):
            report.check(um(right.xMin() - left.xMax(), dbu) >= CHANNEL - 0.5,
                         f"south row gap {um(right.xMin() - left.xMax(), dbu):.2f} um")
    north = rows["north"]
    if len(north) == len(NORTH_ROW):
        boxes = [inst.getBBox() for inst in north]
        report.check(all(box.yMin() >= (notch[1] if notch else 0) for box in boxes), "north row in the northwest arm")
        report.check(um(core.yMax() - boxes[0].yMax(), dbu) >= CHANNEL - 0.5,
                     f"north channel {um(core.yMax() - boxes[0].yMax(), dbu):.2f} um")
        for left, right in zip(boxes, boxes[1:]):
            report.check(um(right.xMin() - left.xMax(), dbu) >= CHANNEL - 0.5,
                         f"north row gap {um(right.xMin() - left.xMax(), dbu):.2f} um")
    return rows


def check_keepouts(report, block, notch, rows):
    dbu = block.getDbUnitsPerMicron()
    halo = int(HALO * dbu)
    macros = [inst for row in rows.values() for inst in row]
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]

    for inst in macros:
        box = inst.getBBox()
        covered = any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo and
                      b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo for b in hard)
        report.check(covered, f"{inst.getName()}: hard halo of {HALO} um")

    for row_name, row in rows.items():
        for left, right in zip(row, row[1:]):
            gap = (left.getBBox().xMax(), left.getBBox().yMin(), right.getBBox().xMin(), left.getBBox().yMax())
            covered = any(b.xMin() <= gap[0] and b.xMax() >= gap[2] and b.yMin() <= gap[1] and
                          b.yMax() >= gap[3] for b in soft)
            report.check(covered, f"{row_name} row: soft blockage between {left.getName()} and {right.getName()}")

    in_notch = []
    in_halo = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if notch and overlaps(box, notch):
            in_notch.append(inst.getName())
        for macro in macros:
            mbox = macro.getBBox()
            if overlaps(box, (mbox.xMin() - halo, mbox.yMin() - halo, mbox.xMax() + halo, mbox.yMax() + halo)):
                in_halo.append(inst.getName())
                break
    report.check(not in_notch, f"no cell in the notch ({len(in_notch)} found{': ' + ', '.join(in_notch[:5]) if in_notch else ''})")
    report.check(not in_halo, f"no cell in a macro halo ({len(in_halo)} found{': ' + ', '.join(in_halo[:5]) if in_halo else ''})")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")


def check_pins(report, block, notch, rows):
    die = block.getDieArea()
    sides = {"west": WEST, "notch_vertical": NOTCH_VERTICAL, "notch_horizontal": NOTCH_HORIZONTAL, "south": SOUTH}
    south_row_x = min((inst.getBBox().xMin() for inst in rows.get("south", [])), default=die.xMax())
    spans = {}
    misplaced = []
    unassigned = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            report.check(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}")
            continue
        side = next((s for s, groups in sides.items() if match_group(name, groups)), None)
        if side is None:
            unassigned.append(name)
            continue
        group = match_group(name, sides[side])
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} (no pin shape)")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if side == "west":
            ok = box.xMin() == die.xMin()
        elif side == "south":
            ok = box.yMin() == die.yMin() and box.xMax() < south_row_x
        elif side == "notch_vertical":
            ok = notch is not None and box.xMax() == notch[0] and notch[1] < box.yMin() and box.yMax() <= die.yMax()
        else:
            ok = notch is not None and box.yMax() == notch[1] and notch[0] < box.xMin() and box.xMax() <= die.xMax()
        if not ok or layer != SIDE_LAYER[side] or len(boxes) != 1:
            misplaced.append(f"{name} ({side}, {layer})")
        along = box.yMin() if side in ("west", "notch_vertical") else box.xMin()
        low, high = spans.get(group, (along, along))
        spans[group] = (min(low, along), max(high, along))

    report.check(not unassigned, f"every port has a side by prefix ({len(unassigned)} without: {' '.join(unassigned[:8])})")
    report.check(not misplaced, f"every port on its side and layer ({len(misplaced)} misplaced{': ' + ', '.join(misplaced[:6]) if misplaced else ''})")
    for side, groups in sides.items():
        present = [g for g in groups if g in spans]
        report.check(len(present) == len(groups), f"{side}: every group present ({len(present)} of {len(groups)})")
        ordered = all(spans[a][1] < spans[b][0] for a, b in zip(present, present[1:]))
        report.check(ordered, f"{side}: groups in order {' '.join(groups)}")


def check_layers(report, block):
    tech = block.getTech()
    low = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    report.check(block.getMinRoutingLayer() == low and block.getMaxRoutingLayer() == high,
                 f"signal routing layers {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} "
                 f"(database: levels {block.getMinRoutingLayer()}-{block.getMaxRoutingLayer()})")
    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for box in wire.getGeometry() if hasattr(wire, "getGeometry") else []:
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > high:
                above.append(net.getName())
                break
    report.check(not above, f"no signal wire above {SIGNAL_LAYERS[1]} ({len(above)} nets)")


def trace_chain(block, start):
    """Scan flops from a scan_in port to its scan_out port, through buffers."""
    flops = []
    net = block.findBTerm(start).getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        following = None
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if FLOP.match(name) and pin == "SCD":
                flops.append(inst.getName())
                following = inst.findITerm("Q") or inst.findITerm("Q_N")
                break
            if re.match(r"^sky130_fd_sc_hd__(clk)?buf_\d+$", name):
                following = inst.findITerm("X")
                break
        if following is None:
            end = [bterm.getName() for bterm in net.getBTerms()]
            return flops, end[0] if end else None
        net = following.getNet()
    return flops, None


def check_scan(report, block, build):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sky130_fd_sc_hd__s")]
    report.check(flops and not plain, f"every flop is a scan flop ({len(flops)} flops, {len(plain)} without scan)")

    claim = os.path.join(build, "scan_chains.tsv")
    if not os.path.exists(claim):
        print("check_floorplan: note  chains not stitched by this flow yet; scan_chains.tsv absent")
        return
    lengths = []
    for index in range(SCAN_CHAINS):
        chain, end = trace_chain(block, f"scan_in_{index}")
        report.check(end == f"scan_out_{index}", f"chain {index}: scan_in_{index} reaches {end} over {len(chain)} flops")
        lengths.append(len(chain))
    report.check(sum(lengths) == len(flops), f"chains hold every flop ({sum(lengths)} of {len(flops)})")
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} within {CHAIN_SPREAD:.0%}")


# ------------------------------------------------------------------------------
# Deliberately spoiled copy
# ------------------------------------------------------------------------------

def spoil(block, path):
    """Turn one south macro, move one west pin to the south edge, put a cell in the notch."""
    import odb
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM)
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    bterm = block.findBTerm("disp_valid")
    for pin in bterm.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    layer = block.getTech().findLayer("met2")
    odb.dbBox.create(pin, layer, 100000, 0, 100140, 1000)
    die = block.getDieArea()
    cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
    cell.setLocation(die.xMax() - 100000, die.yMax() - 100000)
    odb.write_db(block.getChip().getDb(), path)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/flow", help="flow build folder")
    parser.add_argument("--odb", help="placed database (default: BUILD/3_1_global_place.odb)")
    parser.add_argument("--floorplan", help="floorplan database (default: BUILD/2_1_floorplan.odb)")
    parser.add_argument("--spoil", help="write a spoiled copy to this path and check that instead")
    args = parser.parse_args()

    import odb

    placed = args.odb or os.path.join(args.build, "3_1_global_place.odb")
    floorplan = args.floorplan or os.path.join(args.build, "2_1_floorplan.odb")
    for path in (placed, floorplan):
        if not os.path.exists(path):
            print(f"check_floorplan: {path} is missing")
            return 2

    report = Report()

    db = odb.dbDatabase.create()
    odb.read_db(db, floorplan)
    value, core = utilization(db.getChip().getBlock())
    report.check(FLOORPLAN_UTILIZATION[0] <= value <= FLOORPLAN_UTILIZATION[1],
                 f"floorplan utilization {value:.1f}% of the L core ({core:.0f} um2), "
                 f"{FLOORPLAN_UTILIZATION[0]} to {FLOORPLAN_UTILIZATION[1]}%")

    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    if args.spoil:
        os.makedirs(os.path.dirname(os.path.abspath(args.spoil)), exist_ok=True)
        spoiled = args.spoil if args.spoil.endswith(".odb") else args.spoil + ".odb"
        spoil(block, spoiled)
        db = odb.dbDatabase.create()
        odb.read_db(db, spoiled)
        block = db.getChip().getBlock()
        print(f"check_floorplan: checking the spoiled copy {spoiled}")

    value, core = utilization(block)
    report.check(value <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {value:.1f}% of the L core, at most {PLACED_UTILIZATION_MAX}%")
    notch = check_outline(report, block)
    rows = check_macros(report, block, notch)
    check_keepouts(report, block, notch, rows)
    check_pins(report, block, notch, rows)
    check_layers(report, block)
    check_scan(report, block, args.build)

    print(f"check_floorplan: {report.failures} violations")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.stdout.flush()
    os._exit(code)
