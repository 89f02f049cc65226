#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off LEF and Liberty against the final database
# ==============================================================================
"""Hold the hand-off LEF and Liberty views to the database they came from.

Exit 0 when every check passes, 1 on a difference, 2 when the check
itself cannot run.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import traceback

# ------------------------------------------------------------------------------
# Ports and limits
# ------------------------------------------------------------------------------

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Largest difference between a Liberty arc and flat timing, in ns
ARC_TOLERANCE = 0.010

# One or two ports of every interface, with the clock of their budget
INPUTS = [
    ("ld0_addr[20]", "core_clk"),
    ("ld1_mask[3]", "core_clk"),
    ("sta_addr[39]", "core_clk"),
    ("std_data[63]", "core_clk"),
    ("disp_valid", "core_clk"),
    ("cmt_valid", "core_clk"),
    ("flush_sq_index[2]", "core_clk"),
    ("cmp0_ready", "core_clk"),
    ("dc0_data[0]", "core_clk"),
    ("dc1_valid", "core_clk"),
    ("drn_ready", "core_clk"),
    ("axil_wdata[0]", "reg_clk"),
    ("axil_awvalid", "reg_clk"),
]
OUTPUTS = [
    ("cmp0_data[0]", "core_clk"),
    ("cmp1_status[1]", "core_clk"),
    ("viol_valid", "core_clk"),
    ("ld0_ready", "core_clk"),
    ("disp_sq_tail[2]", "core_clk"),
    ("drn_addr[3]", "core_clk"),
    ("drn_data[63]", "core_clk"),
    ("drn_valid", "core_clk"),
    ("axil_rdata[0]", "reg_clk"),
    ("reg_irq", "reg_clk"),
]

# Spoiled copy: one pin moved 10 um, one pin dropped, one setup arc 50 ps late
SPOIL_MOVED = "dc0_data[0]"
SPOIL_DROPPED = "drn_valid"
SPOIL_ARC = ("ld0_addr[20]", "ss_100C_1v60", 0.050)

HERE = os.path.dirname(os.path.abspath(__file__))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"check_views: {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
        return ok


def polygon_points(points):
    points = [(p.getX(), p.getY()) for p in points]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


def normalized(points):
    # same polygon whatever its first vertex and winding
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[1:][::-1]
    return min(forward, backward)


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# ------------------------------------------------------------------------------
# LEF against the database
# ------------------------------------------------------------------------------

def database_pins(block):
    pins = {}
    for term in block.getBTerms():
        boxes = set()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                boxes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[term.getName()] = (term.getIoType(), boxes)
    return pins


def lef_pins(master, origin):
    x0, y0 = origin
    pins = {}
    for term in master.getMTerms():
        boxes = set()
        for pin in term.getMPins():
            for box in pin.getGeometry():
                boxes.add((box.getTechLayer().getName(), box.xMin() + x0, box.yMin() + y0,
                           box.xMax() + x0, box.yMax() + y0))
        pins[term.getName()] = (term.getIoType(), boxes)
    return pins


def check_obstructions(report, master, die_points, origin, dbu):
    # every routing layer must cover the L and leave the rest of the box free
    xs = sorted({x for x, _ in die_points})
    ys = sorted({y for _, y in die_points})
    cells = [(xa, ya, xb, yb) for xa, xb in zip(xs, xs[1:]) for ya, yb in zip(ys, ys[1:])]
    rects = {}
    for box in master.getObstructions():
        rects.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin() + origin[0], box.yMin() + origin[1], box.xMax() + origin[0], box.yMax() + origin[1]))
    polygons = {}
    for polygon in master.getPolygonObstructions():
        polygons.setdefault(polygon.getTechLayer().getName(), []).append(
            normalized([(x + origin[0], y + origin[1]) for x, y in polygon_points(polygon.getPolygon().getPoints())]))

    for layer in ROUTING_LAYERS:
        uncovered = 0
        blocked = 0
        for xa, ya, xb, yb in cells:
            in_l = inside(die_points, (xa + xb) / 2, (ya + yb) / 2)
            covered = any(r[0] <= xa and r[1] <= ya and r[2] >= xb and r[3] >= yb for r in rects.get(layer, []))
            touched = any(r[0] < xb and r[1] < yb and r[2] > xa and r[3] > ya for r in rects.get(layer, []))
            if in_l and not covered:
                uncovered += (xb - xa) * (yb - ya)
            if not in_l and touched:
                blocked += (xb - xa) * (yb - ya)
        report.check(uncovered == 0 and blocked == 0,
                     f"{layer}: obstruction covers the L ({uncovered / dbu / dbu:.0f} um2 open) "
                     f"and not the notch ({blocked / dbu / dbu:.0f} um2 blocked)")
        report.check(normalized(die_points) in polygons.get(layer, []),
                     f"{layer}: obstruction polygon is the die outline")


def check_lef(report, lef, tech_lef, block):
    import odb

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_points = polygon_points(block.getDieAreaPolygon().getPoints())

    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, lef)
    master = library.findMaster(block.getName()) if library else None
    if not report.check(master is not None, f"{lef} holds the macro {block.getName()}"):
        return {}
    scale = db.getTech().getDbUnitsPerMicron()
    if not report.check(scale == dbu, f"LEF units {scale} per um, database {dbu}"):
        return {}

    # LEF coordinates count from the macro's origin, the database's from the die's corner
    origin = (die.xMin(), die.yMin())
    size = (master.getWidth(), master.getHeight())
    report.check(size == (die.dx(), die.dy()),
                 f"SIZE {size[0] / dbu:g} BY {size[1] / dbu:g}, die bounding box "
                 f"{die.dx() / dbu:g} x {die.dy() / dbu:g} um")
    check_obstructions(report, master, die_points, origin, dbu)

    expected = database_pins(block)
    found = lef_pins(master, origin)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    moved = []
    turned = []
    for name in sorted(set(expected) & set(found)):
        (io_expected, boxes_expected), (io_found, boxes_found) = expected[name], found[name]
        if io_expected != io_found:
            turned.append(f"{name} {io_found} for {io_expected}")
        if boxes_expected != boxes_found:
            shift = max_shift(boxes_expected, boxes_found) / dbu
            moved.append(f"{name} ({shift:g} um)")
    report.check(not missing, f"{len(expected)} database pins, {len(missing)} missing from the LEF"
                 + (f": {', '.join(missing[:5])}" if missing else ""))
    report.check(not extra, f"{len(extra)} LEF pins that the database lacks" + (f": {', '.join(extra[:5])}" if extra else ""))
    report.check(not moved, f"{len(moved)} pins with another layer or position" + (f": {', '.join(moved[:5])}" if moved else ""))
    report.check(not turned, f"{len(turned)} pins with another direction" + (f": {', '.join(turned[:5])}" if turned else ""))
    layers = {}
    for name, (_, boxes) in found.items():
        for layer in {box[0] for box in boxes}:
            layers[layer] = layers.get(layer, 0) + 1
    return {"pins": len(expected), "compared": len(set(expected) & set(found)), "missing": len(missing),
            "moved": len(moved), "extra": len(extra), "layers": layers, "size": size}


def max_shift(expected, found):
    # largest centre displacement of one pin's shapes, or inf on a layer change
    if {box[0] for box in expected} != {box[0] for box in found} or len(expected) != len(found):
        return float("inf")
    shift = 0
    for a, b in zip(sorted(expected), sorted(found)):
        shift = max(shift, abs((a[1] + a[3]) - (b[1] + b[3])) / 2, abs((a[2] + a[4]) - (b[2] + b[4])) / 2)
    return shift


# ------------------------------------------------------------------------------
# Liberty against flat timing
# ------------------------------------------------------------------------------

def write_wrapper(netlist, path):
    # the Liberty cell in a top of its own, every port straight through
    ports = []
    with open(netlist) as source:
        seen_module = False
        for line in source:
            if line.startswith("module lsq "):
                seen_module = True
            elif seen_module:
                found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
                elif re.match(r"\s*(wire|[a-z]\w+\s+[\\\w])", line):
                    break
    if not ports:
        raise RuntimeError(f"no ports of module lsq in {netlist}")
    with open(path, "w") as wrapper:
        wrapper.write("module lsq_view (" + ", ".join(name for _, _, name in ports) + ");\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        wrapper.write("  lsq u_lsq (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
        wrapper.write("endmodule\n")
    return len(ports)


def run_arcs(side, corner, views, platform, wrapper, threads, log):
    environment = dict(os.environ,
                       CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_VIEWS=os.path.abspath(views),
                       CHECK_PLATFORM=os.path.abspath(platform), CHECK_WRAPPER=os.path.abspath(wrapper),
                       CHECK_INPUTS=" ".join(f"{port} {clock}" for port, clock in INPUTS),
                       CHECK_OUTPUTS=" ".join(f"{port} {clock}" for port, clock in OUTPUTS))
    command = ["sta", "-no_splash", "-exit", "-threads", str(threads), os.path.join(HERE, "check_views.tcl")]
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=1800)
    with open(log, "w") as file:
        file.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "ARCS DONE" not in lines:
        raise RuntimeError(f"sta {side} at {corner} stopped (exit {result.returncode}), see {log}")
    for line in lines:
        if re.match(r"(Error|\[ERROR)", line):
            raise RuntimeError(f"sta {side} at {corner}: {line}")
    arcs = {}
    for line in lines:
        if line.startswith("ARC "):
            _, port, kind, rf, clock, value = line.split()
            arcs[(port, kind, rf, clock)] = float(value)
    return arcs


def check_arcs(report, views, platform, corners, threads, work):
    wrapper = os.path.join(work, "lsq_view.v")
    write_wrapper(os.path.join(views, "lsq.v"), wrapper)
    summary = []
    for corner in corners:
        flat = run_arcs("flat", corner, views, platform, wrapper, threads, os.path.join(work, f"flat_{corner}.log"))
        model = run_arcs("model", corner, views, platform, wrapper, threads, os.path.join(work, f"model_{corner}.log"))
        for port, _ in INPUTS:
            report.check(any(key[0] == port and key[1] == "setup" for key in flat),
                         f"{corner}: {port} reaches a register in flat timing")
        for port, _ in OUTPUTS:
            report.check(any(key[0] == port for key in flat), f"{corner}: {port} is driven from a clock in flat timing")
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        report.check(not missing, f"{corner}: {len(missing)} flat arcs missing from the Liberty view"
                     + (f": {' '.join(missing[0])}" if missing else ""))
        report.check(not extra, f"{corner}: {len(extra)} Liberty arcs without a flat path"
                     + (f": {' '.join(extra[0])}" if extra else ""))
        worst = {}
        for key in sorted(set(flat) & set(model)):
            difference = model[key] - flat[key]
            kind = key[1] if key[1].startswith("clock_to_output") else "setup_hold"
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, key)
            print(f"check_views: {corner}  {' '.join(key):44s} flat {flat[key]:8.4f}  "
                  f"Liberty {model[key]:8.4f}  difference {difference * 1000:+7.2f} ps")
        largest = max((abs(value[0]) for value in worst.values()), default=float("inf"))
        report.check(largest <= ARC_TOLERANCE,
                     f"{corner}: {len(set(flat) & set(model))} arcs, largest difference "
                     f"{largest * 1000:.2f} ps, at most {ARC_TOLERANCE * 1000:g} ps")
        summary.append((corner, len(set(flat) & set(model)), worst))
    return summary


# ------------------------------------------------------------------------------
# Spoiled copy
# ------------------------------------------------------------------------------

def spoil(views, spoiled):
    os.makedirs(spoiled, exist_ok=True)
    for name in os.listdir(views):
        source = os.path.abspath(os.path.join(views, name))
        target = os.path.join(spoiled, name)
        if os.path.isfile(source) and not os.path.lexists(target):
            os.symlink(source, target)

    with open(os.path.join(views, "lsq.lef")) as file:
        lef = file.read()
    moved = re.search(r"(  PIN " + re.escape(SPOIL_MOVED) + r"\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", lef, re.S)
    x0, y0, x1, y1 = (float(value) for value in moved.group(2, 3, 4, 5))
    lef = lef[:moved.start(2)] + f"{x0:g} {y0 + 10:g} {x1:g} {y1 + 10:g}" + lef[moved.end(5):]
    lef = re.sub(r"  PIN " + re.escape(SPOIL_DROPPED) + r"\n.*?  END " + re.escape(SPOIL_DROPPED) + r"\n", "", lef,
                 flags=re.S)
    replace(os.path.join(spoiled, "lsq.lef"), lef)

    port, corner, shift = SPOIL_ARC
    liberty_path = os.path.join(views, f"lsq_{corner}.lib")
    with open(liberty_path) as file:
        liberty = file.read()
    arc = re.search(r'pin\("' + re.escape(port) + r'"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*'
                    r'values\("([-\d.]+)"\)', liberty, re.S)
    value = float(arc.group(1)) + shift
    liberty = liberty[:arc.start(1)] + f"{value:.5f}" + liberty[arc.end(1):]
    replace(os.path.join(spoiled, f"lsq_{corner}.lib"), liberty)
    print(f"check_views: spoiled copy in {spoiled}: {SPOIL_MOVED} 10 um north, {SPOIL_DROPPED} dropped, "
          f"{port} setup at {corner} {shift * 1000:g} ps later")


def replace(path, text):
    if os.path.lexists(path):
        os.remove(path)
    with open(path, "w") as file:
        file.write(text)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default="build/views", help="hand-off views folder")
    parser.add_argument("--odb", default="build/flow/6_final.odb", help="final database")
    parser.add_argument("--platform", default="build/platform", help="approved Liberty and LEF views")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", help="write a spoiled copy of the views to this folder and check that")
    args = parser.parse_args()

    import odb

    tech_lef = os.path.join(args.platform, "sky130hd", "lef", "sky130_fd_sc_hd.tlef")
    views = args.views
    if args.spoil:
        if os.path.isdir(args.spoil):
            shutil.rmtree(args.spoil)
        spoil(views, args.spoil)
        views = args.spoil

    needed = [args.odb, tech_lef, os.path.join(views, "lsq.lef"), os.path.join(views, "lsq.v"),
              os.path.join(views, "lsq_func.sdc")]
    for corner in args.corners:
        needed += [os.path.join(views, f"lsq_{corner}.lib"), os.path.join(views, f"lsq_{corner}.spef"),
                   os.path.join(args.platform, f"sky130_fd_sc_hd__{corner}.lib")]
    for path in needed:
        if not os.path.exists(path):
            print(f"check_views: {path} is missing")
            return 2
    if shutil.which("sta") is None:
        print("check_views: sta is not on the path")
        return 2

    work = os.path.join(views, "check")
    os.makedirs(work, exist_ok=True)
    report = Report()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    pins = check_lef(report, os.path.join(views, "lsq.lef"), tech_lef, block)
    summary = check_arcs(report, views, args.platform, args.corners, args.threads, work)

    if pins:
        layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(pins["layers"].items()))
        print(f"check_views: LEF {pins['compared']} of {pins['pins']} pins compared ({layers}), "
              f"{pins['missing']} missing, {pins['moved']} moved, {pins['extra']} extra")
    for corner, count, worst in summary:
        for kind, (difference, key) in sorted(worst.items()):
            print(f"check_views: {corner} {count} arcs, largest {kind} difference {difference * 1000:+.2f} ps "
                  f"({' '.join(key)})")
    print(f"check_views: {report.failures} differences")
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
