#!/usr/bin/env python3
# ==============================================================================
# eco_copy.py : patched copy of the RTL, model and testbench
# ==============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ("rtl", "model", "tb", "design.json")


def main():
    parser = argparse.ArgumentParser(description="Patched copy of the RTL, model and testbench")
    parser.add_argument("--patch", required=True, action="append",
                        help="patch of rtl/, model/, tb/ and design.json, applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the copy, from the root")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for name in COPIED:
        target = out / name
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__", "obj_dir"))
        else:
            shutil.copy2(source, target)

    # A hunk that does not apply stops the copy
    for name in args.patch:
        with open(ROOT / name) as patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out)],
                                    stdin=patch, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_copy: {name} does not apply")
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            sys.exit(f"eco_copy: rejected hunks in {', '.join(str(path) for path in rejects)}")

    # File list from the root, for synthesis and the four-state check
    prefix = Path(args.out)
    entries = [line.strip() for line in (out / "rtl/files.f").read_text().splitlines() if line.strip()]
    (out / "files.f").write_text("".join(f"{prefix / entry}\n" for entry in entries))

    # Sign-off reads the copy's design, bench and model
    design = json.loads((out / "design.json").read_text())
    design["files"] = [str(prefix / name) for name in design["files"]]
    design["bench"]["files"] = [str(prefix / name) for name in design["bench"]["files"]]
    design["model"] = str(prefix / design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {', '.join(args.patch)} applied to a copy in {args.out}")


if __name__ == "__main__":
    main()
