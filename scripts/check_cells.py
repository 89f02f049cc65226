#!/usr/bin/env python3
# ==============================================================================
# check_cells.py : excluded cells in a netlist
# ==============================================================================
"""Fail when a netlist instantiates a cell outside the approved list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="structural Verilog")
    parser.add_argument("--removed", default="build/platform/removed_cells.tsv")
    args = parser.parse_args()

    removed = {}
    for line in Path(args.removed).read_text().splitlines()[1:]:
        name, reason = line.split("\t", 1)
        removed[name] = reason
    if not removed:
        sys.exit(f"check_cells: {args.removed} lists no cells")

    failed = False
    for path in args.netlist:
        masters = Counter(match.group(1) for match in INSTANCE.finditer(Path(path).read_text()))
        if not masters:
            print(f"check_cells: {path}: no sky130_fd_sc_hd instance found")
            failed = True
            continue
        bad = {name: count for name, count in masters.items() if name in removed}
        for name, count in sorted(bad.items()):
            print(f"check_cells: {path}: {count} x {name} ({removed[name]})")
        print(f"check_cells: {path}: {sum(masters.values())} cells, "
              f"{sum(bad.values())} excluded")
        failed |= bool(bad)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
