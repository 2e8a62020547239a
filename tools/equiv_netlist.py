#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_netlist.py  Netlist copy for the equivalence check
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--fold-gate-copies", action="store_true",
                    help="merge each clock gate copy (NAME_copy) back into its original")
args = parser.parse_args()

text = open(args.netlist).read()

# Clock gate copies. The clock-tree stage gives a gate whose registers lie in
# two far groups a copy of the same cell, fed from the same nets as the
# original (the tree and the repair may put buffers on them). The checker
# finds no relation between the registers with the copies in, so each copy
# is folded into its original, after checking that it has the original's
# cell and that each input reaches the original's source through buffers and
# pairs of inverters only. Anything else stops the copy with an error.
INSTANCE = re.compile(r"\n[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")


def fold_gate_copies(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        instances[name] = (master, pins, match)
        if (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
            drivers[pins["Y"]] = (master, pins.get("A"))

    def source(net):
        inverted = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            master, net = drivers[net]
            if INVERTER.match(master):
                inverted ^= 1
        return net, inverted

    copies = [name for name in instances if name.endswith("_copy") and instances[name][0].startswith("ICG")]
    folds = {}
    for name in copies:
        original = name[:-len("_copy")]
        if original not in instances:
            sys.exit(f"{args.netlist}: gate copy {name} has no original {original}")
        master, pins, _ = instances[name]
        original_master, original_pins, _ = instances[original]
        if master != original_master:
            sys.exit(f"{args.netlist}: gate copy {name} is a {master}, its original a {original_master}")
        if set(pins) != set(original_pins):
            sys.exit(f"{args.netlist}: gate copy {name} has pins {sorted(pins)}, its original {sorted(original_pins)}")
        for pin in sorted(pins):
            if pin == "GCLK":
                continue
            if source(pins[pin]) != source(original_pins[pin]):
                sys.exit(f"{args.netlist}: gate copy {name} pin {pin} comes from {source(pins[pin])}, "
                         f"its original's from {source(original_pins[pin])}")
        folds[pins["GCLK"]] = original_pins["GCLK"]

    for name in sorted(copies, key=lambda name: instances[name][2].start(), reverse=True):
        match = instances[name][2]
        text = text[:match.start()] + text[match.end():]
    for copy_net, original_net in folds.items():
        text, count = re.subn(r"\(\s*" + re.escape(copy_net) + r"\s*\)", f"({original_net})", text)
        if count == 0:
            sys.exit(f"{args.netlist}: gate copy net {copy_net} has no loads")
        text = re.sub(r"\n\s*wire\s+" + re.escape(copy_net) + r"\s*;", "", text)
        if re.search(r"(?<![\w\\])" + re.escape(copy_net) + r"(?![\w])", text):
            sys.exit(f"{args.netlist}: gate copy net {copy_net} is still named in the copy")
    return text, len(copies)


folded = 0
if args.fold_gate_copies:
    text, folded = fold_gate_copies(text)

# Ports taken off the reference
for port in args.remove_port:
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports, count = re.subn(rf"\b{port}\s*,\s*|\s*,\s*{port}\b(?=\s*$)", "", header.group(1), count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no port {port}")
    text = text[:header.start(1)] + ports + text[header.end(1):]
    text, count = re.subn(rf"\n\s*output\s+(\[\d+:\d+\]\s+)?{port}\s*;", "", text)
    if count != 1:
        sys.exit(f"{args.netlist}: {count} declarations of {port}")
    text = re.sub(rf"\n\s*assign\s+{port}(\[\d+\])?\s*=\s*[\w\\\[\]\.]+\s*;", "", text)
    if re.search(rf"\b{port}\b", text):
        sys.exit(f"{args.netlist}: {port} is still driven in the copy")

open(args.output, "w").write(text)
print(f"{args.output}: ports taken off: {' '.join(args.remove_port) or 'none'}")
if args.fold_gate_copies:
    print(f"{args.output}: clock gate copies folded into their originals: {folded}")
