#!/usr/bin/env python3
# ==============================================================================
# check_area.py : hold buffer share and utilization of a database
# ==============================================================================
"""Hold buffer share of cell area, or utilization of the L core, of an lsq database.

Hold buffers are the instances that repair_timing -hold inserts, which it
names hold<N> (hold1, hold2 and so on) at the top level. A later resize keeps
the name, so the count follows the buffer whatever its drive.
"""

import argparse
import os
import re
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

HOLD_SHARE_MAX_PCT = 8.0
HOLD_NAME = re.compile(r"^(.*/)?hold\d+$")

# Physical-only classes that count as neither logic nor utilization
PHYSICAL = ("CORE_SPACER", "CORE_ANTENNACELL")


def read_block(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return chip.getBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ------------------------------------------------------------------------------
# Hold buffer share
# ------------------------------------------------------------------------------

def hold_share(block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL + ("CORE_WELLTAP",):
            continue
        area = area_um2(master, dbu)
        cell_area += area
        if HOLD_NAME.match(inst.getName()):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        print("check_area: the database holds no standard cell")
        return 1

    share = 100.0 * hold_area / cell_area
    for name, count in sorted(masters.items()):
        print(f"check_area: {count:6d} x {name}")
    print(f"FIGURE hold_buffers {hold_count}")
    print(f"FIGURE hold_buffer_area_um2 {hold_area:.0f}")
    print(f"FIGURE cell_area_um2 {cell_area:.0f}")
    print(f"FIGURE hold_share_pct {share:.2f}")
    ok = share < HOLD_SHARE_MAX_PCT
    if not ok:
        print(f"check_area: hold buffers take {share:.2f}% of cell area, {HOLD_SHARE_MAX_PCT}% or more")
    print(f"check_area: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def utilization(block):
    from check_floorplan import PLACED_UTILIZATION_MAX, notch_of, utilization as placed_utilization

    dbu = block.getDbUnitsPerMicron()
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL:
            continue
        area = area_um2(master, dbu)
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP":
            taps += area
        else:
            cells += area

    notch, points = notch_of(block)
    core_points = block.getCoreAreaPolygon().getPoints()
    value, core = placed_utilization(block)
    print(f"FIGURE cell_area_um2 {cells:.0f}")
    print(f"FIGURE tap_area_um2 {taps:.0f}")
    print(f"FIGURE macro_area_um2 {macros:.0f}")
    print(f"FIGURE core_area_um2 {core:.0f}")
    print(f"FIGURE utilization_pct {value:.1f}")

    ok = True
    # The figure means the L only if both outlines are the L
    if notch is None or len(core_points) < 6:
        print(f"check_area: die has {len(points)} vertices and core {len(core_points)}, the L needs six")
        ok = False
    if value > PLACED_UTILIZATION_MAX:
        print(f"check_area: utilization {value:.1f}% of the L core is over {PLACED_UTILIZATION_MAX}%")
        ok = False
    print(f"check_area: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figure", choices=["hold-share", "utilization"])
    parser.add_argument("odb", help="OpenROAD database")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"check_area: {args.odb} is missing")
        print("check_area: FAIL")
        return 1
    block = read_block(args.odb)
    print(f"check_area: {args.odb}")
    if args.figure == "hold-share":
        return hold_share(block)
    return utilization(block)


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1",
                               os.path.abspath(__file__)] + sys.argv[1:])
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        print("check_area: FAIL")
        code = 2
    sys.stdout.flush()
    os._exit(code)
