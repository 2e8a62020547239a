#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffer_classes.py  Hold buffers of a routed netlist by path class
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

from check_floorplan import KIT, read_lef

HOLD_BUFFER = re.compile(r"^hold\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "rdata_out", "rd_out"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"FAIL hold classes: {error}")
body = text[text.index(");") + 2:]
lefs = [os.path.join(KIT, "lef", name) for name in os.listdir(os.path.join(KIT, "lef"))
        if name.startswith(("asap7sc7p5t_28_", "fake"))]
cells = read_lef(lefs)

ports = set()
for direction, high, low, name in PORT.findall(body):
    if high:
        ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    else:
        ports.add(name)

masters = {}
drivers = {}
loads = defaultdict(list)
for master, name, pins in INSTANCE.findall(body):
    if master in ("wire", "input", "output", "assign", "module"):
        continue
    masters[name] = master
    for pin, net in CONNECTION.findall(pins):
        net = net.strip()
        if not net:
            continue
        is_output = pin in OUTPUT_PINS or pin.endswith("_out")
        if is_output:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if not masters:
    sys.exit("FAIL hold classes: no instances read")


outputs = {}
for net, (name, pin) in drivers.items():
    outputs[name] = net


def source(name):
    # Back through hold buffers to what drives the first of them
    seen = 0
    while True:
        net = [n for pin, n in INPUTS.get(name, [])]
        if not net:
            return "none"
        net = net[0]
        if net in ports or net.strip("\\") in ports:
            return "port"
        driver = drivers.get(net)
        if driver is None:
            return "port" if net in ports else "none"
        if HOLD_BUFFER.match(driver[0]) and seen < 100:
            name = driver[0]
            seen += 1
            continue
        return "macro" if cells.get(masters[driver[0]], {}).get("class", "").startswith("BLOCK") else "cell"


INPUTS = defaultdict(list)
for net, entries in loads.items():
    for name, pin in entries:
        INPUTS[name].append((pin, net))


def sinks(name, depth=0):
    net = outputs.get(name)
    if net is None:
        return []
    found = []
    if net in ports:
        found.append(("port", None))
    for load, pin in loads.get(net, []):
        if HOLD_BUFFER.match(load) and depth < 100:
            found += sinks(load, depth + 1)
        else:
            found.append((masters[load], pin))
    return found


classes = defaultdict(lambda: [0, 0.0])
for name, master in masters.items():
    if not HOLD_BUFFER.match(name):
        continue
    cell = cells.get(master)
    if cell is None:
        sys.exit(f"FAIL hold classes: no LEF for {master} of {name}")
    area = cell["size"][0] * cell["size"][1]
    ends = sinks(name)
    origin = source(name)
    if any(end[0] == "port" for end in ends):
        kind = "port outputs"
    elif any(cells.get(end[0], {}).get("class", "").startswith("BLOCK") for end in ends):
        kind = "SRAM inputs"
    elif origin == "macro":
        kind = "SRAM outputs to registers"
    elif origin == "port":
        kind = "port inputs"
    elif ends and all(end[1] == "SI" for end in ends):
        kind = "scan shift"
    elif ends and all(end[1] == "SI" or end[1] == "D" for end in ends):
        kind = "register to register"
    else:
        kind = "other"
    classes[kind][0] += 1
    classes[kind][1] += area

# Standard-cell area without fill, decap and taps, as the hold-fix limit counts it
logic_area = 0.0
for name, master in masters.items():
    cell = cells.get(master)
    if cell is None or cell["class"] == "BLOCK" or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        continue
    logic_area += cell["size"][0] * cell["size"][1]

total_count = sum(value[0] for value in classes.values())
total_area = sum(value[1] for value in classes.values())
print(f"{'Class':28} {'Buffers':>8} {'Area um2':>10} {'Share':>7} {'Of cells':>9}")
for kind, (count, area) in sorted(classes.items(), key=lambda item: -item[1][1]):
    print(f"{kind:28} {count:8d} {area:10.2f} {100 * area / total_area:6.1f}% {100 * area / logic_area:8.2f}%")
print(f"{'All':28} {total_count:8d} {total_area:10.2f} {100.0:6.1f}% {100 * total_area / logic_area:8.2f}%")
print(f"Standard-cell area {logic_area:.2f} um2")
