#!/usr/bin/env python3
"""Net capacitance change between two extractions of one block."""

import argparse
import sys


def read_spef(path):
    """Total, ground and coupling capacitance and total resistance of each net."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_compare: unparsed line in {path}: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = nets[name] = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section in ("cap", "res") and line.strip():
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    net["ground"] += float(fields[2])
                elif section == "cap" and len(fields) == 4:
                    net["coupling"] += float(fields[3])
                elif section == "res" and len(fields) == 4:
                    net["res"] += float(fields[3])
                else:
                    sys.exit(f"spef_compare: unparsed line in {path}: {line.strip()}")
    if not nets:
        sys.exit(f"spef_compare: no nets in {path}")
    return nets


def describe(name, before, after):
    old, new = before[name], after[name]
    return (f"{name}: {old['total'] * 1e3:.2f} to {new['total'] * 1e3:.2f} fF "
            f"(ground {old['ground'] * 1e3:.2f} to {new['ground'] * 1e3:.2f}, "
            f"coupling {old['coupling'] * 1e3:.2f} to {new['coupling'] * 1e3:.2f}, "
            f"resistance {old['res']:.0f} to {new['res']:.0f} ohm)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="file of net names that the ECO changed, one a line")
    args = parser.parse_args()

    changed = set()
    for path in args.changed:
        with open(path) as listing:
            changed.update(line.strip().replace("\\", "") for line in listing if line.strip())

    before = read_spef(args.before)
    after = read_spef(args.after)
    missing = [name for name in before if name not in after and name not in changed]
    kept = [name for name in before if name in after and name not in changed]
    if not kept:
        sys.exit("spef_compare: no unchanged net in both extractions")

    def delta(name, key):
        return abs(after[name][key] - before[name][key])

    by_total = sorted(kept, key=lambda name: delta(name, "total"), reverse=True)
    rewired = [name for name in kept if delta(name, "res") > 0.5]
    print(f"spef_compare: {len(kept)} unchanged nets in both extractions, "
          f"{sum(1 for name in kept if delta(name, 'total') > 1e-3)} differ by over 1 fF, "
          f"{len(rewired)} with new wires (resistance changed by over 0.5 ohm), "
          f"{len(missing)} missing after")
    for name in by_total[:5]:
        print(f"spef_compare: largest change {delta(name, 'total') * 1e3:.2f} fF on {describe(name, before, after)}")
    for name in sorted(rewired, key=lambda name: delta(name, "total"), reverse=True)[:3]:
        print(f"spef_compare: largest change with new wires {delta(name, 'total') * 1e3:.2f} fF on "
              f"{describe(name, before, after)}")
    if missing:
        sys.exit(f"spef_compare: {len(missing)} unchanged nets missing after, first {missing[0]}")


if __name__ == "__main__":
    main()
