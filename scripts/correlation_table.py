#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation_table.py  Flow extraction against sign-off extraction
# ----------------------------------------------------------------------------

import argparse
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", nargs=2, required=True, metavar=("SS", "FF"), help="flow extraction results")
parser.add_argument("--signoff", nargs=2, required=True, metavar=("SS", "FF"), help="sign-off extraction results")
parser.add_argument("--paths", type=int, default=100)
args = parser.parse_args()


def read(path):
    found = {"reference": {}, "group": {}, "setup": {}, "hold": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL correlation: {error}")
    for number, line in enumerate(lines, start=1):
        words = line.split("\t")
        try:
            if words[0] == "reference":
                found["reference"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "group":
                found["group"][words[1]] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
            elif words[0] in ("setup", "hold"):
                found[words[0]].setdefault(words[1], float(words[2]))
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError) as error:
            sys.exit(f"FAIL correlation: {path} line {number} unread ({error})")
    for key in ("reference", "group", "setup", "hold"):
        if not found[key]:
            sys.exit(f"FAIL correlation: {path} has no {key} lines")
    return found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


flow = dict(zip(("SS", "FF"), (read(path) for path in args.flow)))
signoff = dict(zip(("SS", "FF"), (read(path) for path in args.signoff)))

print("Clock arrivals, midway between early and late, in ps\n")
rows = []
for corner in ("SS", "FF"):
    for clock, (pin, time) in sorted(flow[corner]["reference"].items()):
        other = signoff[corner]["reference"].get(clock)
        if other is None:
            sys.exit(f"FAIL correlation: no sign-off reference for {clock} at {corner}")
        rows.append([corner, f"{clock} reference", f"{time:.1f}", f"{other[1]:.1f}", f"{other[1] - time:+.1f}"])
    for group, (count, mean, low, high) in flow[corner]["group"].items():
        other = signoff[corner]["group"].get(group)
        if other is None:
            sys.exit(f"FAIL correlation: no sign-off group {group} at {corner}")
        rows.append([corner, f"{group} registers ({count})", f"{mean:.1f}", f"{other[1]:.1f}", f"{other[1] - mean:+.1f}"])
print(table(["Corner", "Group", "Flow", "Sign-off", "Difference"], rows))

# Worst endpoints by the sign-off extraction's slack
for kind, corner in (("setup", "SS"), ("hold", "FF")):
    worst = sorted(signoff[corner][kind].items(), key=lambda item: item[1])[:args.paths]
    gaps = []
    for endpoint, slack in worst:
        if endpoint not in flow[corner][kind]:
            continue
        gaps.append(flow[corner][kind][endpoint] - slack)
    if len(gaps) < len(worst) // 2:
        sys.exit(f"FAIL correlation: only {len(gaps)} of the {len(worst)} worst {kind} endpoints are in the flow's report")
    print(f"\n{kind.capitalize()} at {corner}: the {len(worst)} worst endpoints on the sign-off extraction, "
          f"{len(gaps)} of them in the flow's worst 300 of their group\n")
    print(table(["Figure", "Flow less sign-off, ps"], [
        ["Mean", f"{statistics.mean(gaps):+.1f}"],
        ["Largest", f"{max(gaps):+.1f}"],
        ["Smallest", f"{min(gaps):+.1f}"],
        ["Worst slack, flow", f"{min(flow[corner][kind].values()):.1f}"],
        ["Worst slack, sign-off", f"{worst[0][1]:.1f}"],
    ]))
