#!/usr/bin/env python3
# ==============================================================================
# check_scan.py : scan shift simulation through every chain
# ==============================================================================
"""Shift a pattern through every scan chain of a netlist with Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
PERIOD_NS = 40.0

KIT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"

FLOP = re.compile(r"^sky130_fd_sc_hd__s\w*df\w+_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|probec?_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"check_scan: {message}")
    print("check_scan: FAIL")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        _, _, body = text.partition(");")
        self.ports = [(m.group(1), m.group(4), m.group(2), m.group(3)) for m in PORT.finditer(body)]
        self.scan_outputs = {name for direction, name, _, _ in self.ports
                             if direction == "output" and name.startswith("scan_out_")}
        self.instances = []
        self.sinks = defaultdict(list)
        alias = {}
        for match in ASSIGN.finditer(body):
            alias[match.group(2).strip()] = match.group(1).strip()
        for match in INSTANCE.finditer(body):
            master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
            self.instances.append((master, name, connections))
            for pin, net in connections.items():
                if net and pin not in OUTPUT_PINS:
                    self.sinks[net].append((master, name, pin, connections))
        for source, target in alias.items():
            self.sinks[source].append(("assign", target, "A", {"X": target}))

    def masters(self):
        used = defaultdict(lambda: [0, False])
        for master, _, connections in self.instances:
            used[master][0] += 1
            used[master][1] |= bool(connections)
        return used

    def trace(self, start):
        """Flops and inversion parity from the net of a scan_in port to a scan_out port."""
        flops = []
        parity = 0
        net = start
        seen = set()
        while True:
            endpoints = []
            frontier = [(net, 0)]
            while frontier:
                current, inverted = frontier.pop()
                if current in seen:
                    return flops, parity, f"loop at net {current}"
                seen.add(current)
                if current in self.scan_outputs:
                    endpoints.append(("port", current, inverted, None))
                for master, name, pin, connections in self.sinks.get(current, []):
                    if master == "assign":
                        frontier.append((connections["X"], inverted))
                    elif FLOP.match(master) and pin == "SCD":
                        output, flip = ("Q", 0) if "Q" in connections else ("Q_N", 1)
                        endpoints.append(("flop", name, inverted ^ flip, connections.get(output)))
                    elif BUFFER.match(master) and pin == "A":
                        frontier.append((connections.get("X"), inverted))
                    elif INVERTER.match(master) and pin == "A":
                        frontier.append((connections.get("Y"), inverted ^ 1))
            if len(endpoints) != 1:
                found = ", ".join(name for _, name, _, _ in endpoints) or "nothing"
                return flops, parity, f"after {len(flops)} flops net {net} reaches {found}"
            kind, name, inverted, following = endpoints[0]
            parity ^= inverted
            if kind == "port":
                return flops, parity, name
            flops.append(name)
            if not following:
                return flops, parity, f"{name} has no scan output net"
            net = following


# ------------------------------------------------------------------------------
# Simulation build
# ------------------------------------------------------------------------------

def write_harness(netlist, path):
    tied = {"clk": "clock", "reg_clk": "clock", "rst_n": "1'b1", "reg_rst_n": "1'b1",
            "test_mode": "1'b1", "scan_enable": "1'b1"}
    lines = []
    for direction, name, _, _ in netlist.ports:
        chain = re.match(r"scan_(in|out)_(\d+)$", name)
        if chain:
            lines.append(f"    .{name} (scan_{chain.group(1)}[{chain.group(2)}])")
        elif direction == "input":
            lines.append(f"    .{name} ({tied.get(name, chr(39) + '0')})")
        else:
            lines.append(f"    .{name} ()")
    path.write_text(
        "// Generated by scripts/check_scan.py from the netlist's port list\n"
        "module scan_shift_harness (\n"
        "  input  logic       clock,\n"
        f"  input  logic [{CHAINS - 1}:0] scan_in,\n"
        f"  output logic [{CHAINS - 1}:0] scan_out\n"
        ");\n\n"
        "  lsq u_lsq (\n" + ",\n".join(lines) + "\n  );\n\nendmodule\n")


def write_cell_models(netlist, liberty, out, work):
    """Liberty functions of the cells in use, plus empty bodies for physical-only cells."""
    used = netlist.masters()
    script = work / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty}\nwrite_verilog -noattr {out}\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        fail(f"yosys could not read {liberty}: {result.stderr.strip()[-400:]}")
    modelled = set(re.findall(r"^module\s+(\w+)", out.read_text(), re.M))
    modelled |= set(re.findall(r"^module\s+(\w+)", (ROOT / "scripts/scan_clock_gate.v").read_text(), re.M))
    modelled.add("sky130_sram_1kbyte_1rw1r_32x256_8")
    # A clock gate that the Liberty reader does model gives way to scan_clock_gate.v
    text = out.read_text()
    for name in re.findall(r"^module\s+(sky130_fd_sc_hd__sdlclkp_\d+)", text, re.M):
        text = re.sub(rf"^module\s+{name}\b.*?^endmodule\n", "", text, flags=re.M | re.S)
    missing = []
    empty = []
    for master, (count, connected) in sorted(used.items()):
        if master in modelled:
            continue
        if connected:
            missing.append(f"{master} ({count})")
        else:
            empty.append(master)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    text += "".join(f"module {name}();\nendmodule\n" for name in empty)
    out.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog with stitched chains")
    parser.add_argument("--chains", help="scan_chains.tsv written by the flow, to compare lengths with")
    parser.add_argument("--work", default="build/ownchecks/scan", help="build folder")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = Path(pdk) / KIT_LIBERTY
    sram = Path(pdk) / SRAM_MODEL
    for path in (Path(args.netlist), liberty, sram, ROOT / "scripts/scan_shift_tb.sv",
                 ROOT / "scripts/scan_clock_gate.v"):
        if not path.exists():
            fail(f"{path} is missing")
    for tool in ("yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} not found")

    # ----------------------------------------------------------------------------
    # Chains in the netlist
    # ----------------------------------------------------------------------------

    netlist = Netlist(Path(args.netlist).read_text())
    scan_flops = sum(1 for master, _, _ in netlist.instances if FLOP.match(master))
    lengths = []
    parities = []
    broken = []
    for chain in range(CHAINS):
        port = f"scan_in_{chain}"
        flops, parity, end = netlist.trace(port)
        lengths.append(len(flops))
        parities.append(parity)
        if end != f"scan_out_{chain}":
            broken.append(f"chain {chain}: {end}")
        print(f"check_scan: chain {chain}: {len(flops)} flops, "
              f"{'inverting' if parity else 'non-inverting'}, {port} -> {end}")
    chained = sum(lengths)
    print(f"FIGURE scan_chains {CHAINS - len(broken)}")
    print(f"FIGURE scan_flops {scan_flops}")
    print(f"FIGURE scan_flops_chained {chained}")
    problems = list(broken)
    if chained != scan_flops:
        problems.append(f"{scan_flops - chained} scan flops are on no chain")

    if args.chains:
        if not Path(args.chains).exists():
            fail(f"{args.chains} is missing")
        claimed = {}
        for line in Path(args.chains).read_text().splitlines()[1:]:
            fields = line.split("\t")
            claimed[int(fields[0])] = int(fields[1])
        for chain in range(CHAINS):
            if claimed.get(chain) != lengths[chain]:
                problems.append(f"chain {chain}: {lengths[chain]} flops traced, "
                                f"{claimed.get(chain)} in {args.chains}")
    if broken:
        for problem in problems:
            print(f"check_scan: {problem}")
        fail("chains are broken, nothing to simulate")

    # ----------------------------------------------------------------------------
    # Verilator build
    # ----------------------------------------------------------------------------

    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    write_harness(netlist, work / "harness.sv")
    write_cell_models(netlist, liberty, work / "cells.v", work)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-j", str(args.jobs),
               "--output-split", "20000", "-O1",
               str(ROOT / "scripts/scan_shift_tb.sv"), str(work / "harness.sv"),
               str(ROOT / "scripts/scan_clock_gate.v"), str(work / "cells.v"), str(sram),
               str(Path(args.netlist).resolve())]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((work / "build.log").read_text()[-2000:])
        fail(f"Verilator build failed, see {work / 'build.log'}")

    # ----------------------------------------------------------------------------
    # Shift
    # ----------------------------------------------------------------------------

    plusargs = [f"+period_ns={PERIOD_NS}"]
    plusargs += [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+invert{chain}={parities[chain]}" for chain in range(CHAINS)]
    with open(work / "sim.log", "w") as log:
        result = subprocess.run([str(work / "obj/Vscan_shift_tb")] + plusargs, cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
        log.write(result.stdout)
    # The kit's SRAM model reports every access
    lines = [line for line in result.stdout.splitlines()
             if not re.search(r"\b(Reading|Writing|WARNING: Writing and reading)\b", line)]
    for line in lines:
        print(line)
    verdict = [line for line in lines if line.startswith("scan_shift_tb: ") and line.endswith(("PASS", "FAIL"))]
    if result.returncode != 0 or not verdict or not verdict[-1].endswith("PASS"):
        problems.append("shift mismatches, or no verdict from the simulation")

    for problem in problems:
        print(f"check_scan: {problem}")
    if problems:
        print("check_scan: FAIL")
        sys.exit(1)
    print("check_scan: PASS")


if __name__ == "__main__":
    main()
