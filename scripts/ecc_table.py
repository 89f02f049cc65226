#!/usr/bin/env python3
# ==============================================================================
# ecc_table.py : SEC-DED syndrome table from the RTL encoder
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATA_BITS = 32
CHECK_BITS = 7
GROUP_ROWS = 8

ROW = re.compile(r"^\s*localparam\s+logic\s*\[31:0\]\s+ROW_(\d+)\s*=\s*32'h([0-9a-fA-F_]+)\s*;\s*$")
CHECK = re.compile(r"^\s*assign\s+check\[(\d+)\]\s*=\s*\^\(\s*data\s*&\s*ROW_(\d+)\s*\)\s*;\s*$")
COLUMN_BLOCK = re.compile(r"localparam\s+logic\s*\[223:0\]\s+COLUMN\s*=\s*\{(.*?)\}\s*;", re.S)
COLUMN_ENTRY = re.compile(r"^7'h([0-9a-fA-F]{1,2})$")
SYNDROME = re.compile(r"assign\s+syndrome\s*=\s*expected\s*\^\s*check\s*;")
CHECK_HIT = re.compile(r"check_hit\[i\]\s*=\s*\(\s*syndrome\s*==\s*7'\(\s*1\s*<<\s*i\s*\)\s*\)")


class SourceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Encoder rows
# ------------------------------------------------------------------------------

def read_rows(path):
    rows = {}
    uses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if re.search(r"\bROW_", line) and "localparam" in line:
            match = ROW.match(line)
            if not match:
                raise SourceError(f"{path}:{number}: unreadable row: {line.strip()}")
            index = int(match.group(1))
            if index in rows:
                raise SourceError(f"{path}:{number}: ROW_{index} given twice")
            rows[index] = int(match.group(2).replace("_", ""), 16)
        elif re.search(r"\bcheck\[", line) and "assign" in line:
            match = CHECK.match(line)
            if not match:
                raise SourceError(f"{path}:{number}: unreadable check bit: {line.strip()}")
            uses[int(match.group(1))] = int(match.group(2))

    if sorted(rows) != list(range(CHECK_BITS)):
        raise SourceError(f"{path}: rows {sorted(rows)}, expected ROW_0 to ROW_{CHECK_BITS - 1}")
    if uses != {i: i for i in range(CHECK_BITS)}:
        raise SourceError(f"{path}: check bit i must be the parity of ROW_i, found {uses}")
    for index, value in rows.items():
        if value >> DATA_BITS:
            raise SourceError(f"{path}: ROW_{index} is wider than {DATA_BITS} bits")
    return [rows[i] for i in range(CHECK_BITS)]


def columns_from_rows(rows):
    return [sum(((row >> bit) & 1) << i for i, row in enumerate(rows)) for bit in range(DATA_BITS)]


# ------------------------------------------------------------------------------
# Decoder columns and syndrome
# ------------------------------------------------------------------------------

def read_decoder(path):
    text = Path(path).read_text()
    block = COLUMN_BLOCK.search(text)
    if not block:
        raise SourceError(f"{path}: no COLUMN table")
    entries = [entry.strip() for entry in block.group(1).split(",")]
    values = []
    for entry in entries:
        match = COLUMN_ENTRY.match(entry)
        if not match:
            raise SourceError(f"{path}: unreadable column entry: {entry}")
        values.append(int(match.group(1), 16))
    if len(values) != DATA_BITS:
        raise SourceError(f"{path}: {len(values)} columns, expected {DATA_BITS}")
    if not SYNDROME.search(text):
        raise SourceError(f"{path}: syndrome is not expected ^ check")
    if not CHECK_HIT.search(text):
        raise SourceError(f"{path}: check bit columns are not 1 << i")

    # Listed from bit 31 down to bit 0
    return values[::-1]


# ------------------------------------------------------------------------------
# Code checks
# ------------------------------------------------------------------------------

def check_code(columns):
    weights = [bin(column).count("1") for column in columns]
    for bit, (column, weight) in enumerate(zip(columns, weights)):
        if weight < 3 or weight % 2 == 0:
            raise SourceError(f"data bit {bit}: column 0x{column:02x} has weight {weight}, not odd and at least 3")
    if len(set(columns)) != DATA_BITS:
        raise SourceError("two data bits share a column")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(columns):
    entries = [(str(bit), f"0x{column:02x}") for bit, column in enumerate(columns)]
    checks = [(f"c{i}", f"0x{1 << i:02x}") for i in range(CHECK_BITS)]
    groups = [entries[start:start + GROUP_ROWS] for start in range(0, DATA_BITS, GROUP_ROWS)]
    groups.append(checks)

    header = []
    for _ in groups:
        header += ["Bit", "Syndrome"]
    body = []
    for row in range(GROUP_ROWS):
        cells = []
        for group in groups:
            cells += list(group[row]) if row < len(group) else ["", ""]
        body.append(cells)

    widths = [max(len(line[k]) for line in [header] + body) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [".. table:: SEC-DED syndrome of a single-bit error", "", "   " + rule,
           "   " + line(header), "   " + rule]
    out += ["   " + line(cells) for cells in body]
    out.append("   " + rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Print the SEC-DED syndrome table of the RTL.")
    parser.add_argument("--encoder", default=ROOT / "rtl" / "lsq_ecc_encode.sv")
    parser.add_argument("--decoder", default=ROOT / "rtl" / "lsq_ecc_decode.sv")
    args = parser.parse_args()

    try:
        columns = columns_from_rows(read_rows(args.encoder))
        decoded = read_decoder(args.decoder)
        if columns != decoded:
            wrong = [bit for bit in range(DATA_BITS) if columns[bit] != decoded[bit]]
            raise SourceError(f"encoder and decoder disagree on data bits {wrong}")
        check_code(columns)
    except (OSError, SourceError) as error:
        print(f"ecc_table: {error}", file=sys.stderr)
        sys.exit(1)

    print(table(columns))


if __name__ == "__main__":
    main()
