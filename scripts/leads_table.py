#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leads_table.py  SRAM lead table for the useful-skew document
# ----------------------------------------------------------------------------

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("leads", help="leads.tsv of make check-clock-tree")
parser.add_argument("--tolerance", type=float, default=15.0)
args = parser.parse_args()

rows = {}
try:
    lines = open(args.leads).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL leads table: {error}")
if not lines or lines[0].split("\t")[:6] != ["pin", "corner", "sram_ps", "local_flops_ps", "lead_ps", "scheduled_ps"]:
    sys.exit(f"FAIL leads table: {args.leads} has no header of the clock check")
for number, line in enumerate(lines[1:], start=2):
    words = line.split("\t")
    try:
        pin, corner = words[0], words[1]
        sram, flops, lead, planned = (float(word) for word in words[2:6])
    except (IndexError, ValueError):
        sys.exit(f"FAIL leads table: {args.leads} line {number} unread")
    rows.setdefault(pin, {})[corner] = (sram, flops, lead, planned)

missing = [pin for pin, corners in rows.items() if set(corners) != {"SS", "FF"}]
if not rows or missing:
    sys.exit(f"FAIL leads table: pins without both corners: {missing[:3]}")

header = ["SRAM clock pin", "SS SRAM", "SS flop", "SS lead", "FF SRAM", "FF flop", "FF lead", "Planned", "Within"]
table = []
for pin in sorted(rows):
    cells = [f"``{pin}``"]
    within = []
    for corner in ("SS", "FF"):
        sram, flops, lead, planned = rows[pin][corner]
        cells += [f"{sram:.1f}", f"{flops:.1f}", f"{lead:.1f}"]
        within.append("yes" if abs(lead - planned) <= args.tolerance else "no")
    cells.append(f"{rows[pin]['SS'][3]:g}/{rows[pin]['FF'][3]:g}")
    cells.append("/".join(within))
    table.append(cells)

widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in table:
    print(" ".join(cell.ljust(width) if i == 0 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
print(rule)
