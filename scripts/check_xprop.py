#!/usr/bin/env python3
# ==============================================================================
# check_xprop.py : four-state RTL simulation for unknown control outputs
# ==============================================================================
"""Run xprop_tb on the RTL in Icarus and fail on any unknown control output."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
ICARUS = "/usr/local/bin/iverilog"
VVP = "/usr/local/bin/vvp"


def fail(message):
    print(f"check_xprop: {message}")
    print("check_xprop: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--filelist", default="rtl/files.f", help="RTL file list, paths from the root")
    parser.add_argument("--work", default="build/ownchecks/xprop", help="build folder")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT_MODELS
    filelist = Path(args.filelist)
    for path in (filelist, kit / "primitives.v", kit / "sky130_fd_sc_hd.v",
                 ROOT / "scripts/xprop_tb.sv", ROOT / "scripts/xprop_sram.v"):
        if not path.exists():
            fail(f"{path} is missing")
    for tool in (ICARUS, VVP):
        if not os.access(tool, os.X_OK):
            fail(f"{tool} not found")

    sources = []
    for line in filelist.read_text().splitlines():
        entry = re.sub(r"(//|#).*$", "", line).strip()
        if entry and not entry.startswith(("+", "-")):
            sources.append(entry)
    missing = [source for source in sources if not Path(source).exists()]
    if missing:
        fail(f"missing RTL: {' '.join(missing)}")

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # The kit's cell models are read as libraries, so only the clock gate is
    # taken from them
    command = [ICARUS, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xprop_tb",
               "-o", str(work / "xprop.vvp"), *sources,
               str(ROOT / "scripts/xprop_sram.v"), str(ROOT / "scripts/xprop_tb.sv"),
               "-l", str(kit / "primitives.v"), "-l", str(kit / "sky130_fd_sc_hd.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "constant selects in always_* processes" not in line]
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0 or not (work / "xprop.vvp").exists():
        print("\n".join(messages[-30:]))
        fail("Icarus could not compile the RTL")

    try:
        result = subprocess.run([VVP, "-n", str(work / "xprop.vvp")], capture_output=True,
                                text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    output = result.stdout + result.stderr
    (work / "sim.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("xprop_tb:", "FIGURE")):
            print(line)
    errors = [line for line in lines if "VVP ERROR" in line or "internal error" in line]
    if errors:
        print(errors[0])
        fail("the simulator reported errors")
    if result.returncode != 0 or "xprop_tb: PASS" not in lines:
        fail("the four-state run failed")
    print("check_xprop: PASS")


if __name__ == "__main__":
    main()
