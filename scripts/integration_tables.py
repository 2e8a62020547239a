#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_tables.py  Figure tables of doc/integration.rst from the views
# ----------------------------------------------------------------------------
import argparse
import os
import re
import statistics
import sys
from collections import OrderedDict, defaultdict

INTERFACES = [
    ("Clocks", r"(core|mac|dma|scan)_clk$"),
    ("Resets", r".*_rst_n$"),
    ("Ingress", r"in_"),
    ("ACK", r"ack_"),
    ("Refetch", r"rf_"),
    ("Egress", r"eg_"),
    ("Scan", r"scan_"),
]

CLOCK_MODES = [("core_clk", "func"), ("mac_clk", "func"), ("dma_clk", "func"), ("scan_clk", "shift")]


class CannotRun(Exception):
    pass


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(reversed(ranges)) + "]"


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.match(pattern, name):
            return interface
    return "Other"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(str(error))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise CannotRun(f"{path} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = OrderedDict()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise CannotRun(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    if not pins:
        raise CannotRun(f"{path} holds no pin")
    return width, height, pins


def pin_place(shape, width, height):
    """Side of the die and position along it, from the southwest corner."""
    layer, x1, y1, x2, y2 = shape
    tolerance = 1e-3
    if y1 <= tolerance:
        return "south", layer, (x1 + x2) / 2
    if y2 >= height - tolerance:
        return "north", layer, (x1 + x2) / 2
    if x1 <= tolerance:
        return "west", layer, (y1 + y2) / 2
    if x2 >= width - tolerance:
        return "east", layer, (y1 + y2) / 2
    return "inside", layer, None


def read_sdc(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    delays = []
    max_delays = []
    environment = {"driver": set(), "load": set()}
    pattern = re.compile(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                         r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]")
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    for line in joined:
        found = pattern.match(line)
        if found:
            kind, value, clock, bound, reference, port = found.groups()
            delays.append({"kind": kind, "value": float(value), "clock": clock, "bound": bound,
                           "reference": reference, "port": port})
            continue
        found = re.match(r"set_max_delay .*-from \[get_ports \{(\S+)\}\]\s+-to (.*) ([-\d.]+)$", line)
        if found:
            targets = re.findall(r"get_(ports|cells) \{(\S+)\}", found.group(2))
            max_delays.append((found.group(1), targets, float(found.group(3))))
            continue
        found = re.match(r"set_driving_cell .*-lib_cell (\S+)", line)
        if found:
            environment["driver"].add(found.group(1))
        found = re.match(r"set_load -pin_load ([\d.]+)", line)
        if found:
            environment["load"].add(float(found.group(1)))
    if not delays:
        raise CannotRun(f"{path} holds no port delay")
    return delays, max_delays, environment


def read_sinks(folder):
    path = os.path.join(folder, "sinks.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    header = lines[0].split("\t")
    sinks = []
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row.get("clock", "-") == "-" or row.get("nominal_ps", "-") == "-":
            continue
        sinks.append((row["clock"], row["kind"], float(row["nominal_ps"])))
    if not sinks:
        raise CannotRun(f"{path} holds no clocked sink")
    return sinks


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def pin_section(run, width, height, pins):
    buses = OrderedDict()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, bit = split_name(name)
        bus = buses.setdefault(base, {"bits": [], "direction": pin["direction"], "places": []})
        bus["bits"].append(bit)
        bus["places"].extend(pin_place(shape, width, height) for shape in pin["shapes"])
    rows = []
    for interface, _ in INTERFACES + [("Other", "")]:
        for base, bus in buses.items():
            if interface_of(base) != interface:
                continue
            sides = sorted({place[0] for place in bus["places"]})
            layers = sorted({place[1] for place in bus["places"]})
            positions = [place[2] for place in bus["places"] if place[2] is not None]
            if "inside" in sides or not positions:
                raise CannotRun(f"pin {base} does not reach the die's edge")
            span = (f"{min(positions):.3f}" if len(positions) == 1
                    else f"{min(positions):.3f} to {max(positions):.3f}")
            rows.append([interface, base + bit_ranges(bus["bits"]), bus["direction"].lower(),
                         ", ".join(sides), ", ".join(layers), span])
    table = rst_table(["Interface", "Port", "Dir", "Side", "Layer", "Centre (um)"], rows)
    power_rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        xs = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        strap_width = statistics.median(shape[3] - shape[1] for shape in pin["shapes"])
        pitch = statistics.median(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0.0
        power_rows.append([name, pin["use"].lower(), ", ".join(layers), str(len(xs)),
                           f"{strap_width:.2f}", f"{pitch:.2f}", f"{xs[0]:.2f}"])
    power = rst_table(["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First at x (um)"], power_rows)
    return (f"The table gives each signal port's side, layer and pin centres in run {run}. A centre on the\n"
            f"south or north edge is its x, and one on the west or east edge its y, in um from the\n"
            f"southwest corner of the {width:.3f} x {height:.3f} um die.\n\n{table}\n\n"
            f"The supply pins of run {run} are upright straps over the die's height, as the table gives.\n\n"
            f"{power}")


def insertion_section(run, clocks):
    rows = []
    for clock, mode in CLOCK_MODES:
        for corner in ("SS", "FF"):
            key = f"{corner}_{mode}"
            if key not in clocks:
                raise CannotRun(f"no clock arrivals for {key}")
            flops = [value for name, kind, value in clocks[key] if name == clock and kind == "flop"]
            macros = [value for name, kind, value in clocks[key] if name == clock and kind == "macro"]
            if not flops:
                raise CannotRun(f"no {clock} flop in {key}")
            macro_text = f"{min(macros):.1f} to {max(macros):.1f}" if macros else "none"
            rows.append([clock, mode, corner, str(len(flops)), f"{min(flops):.1f}",
                         f"{statistics.mean(flops):.1f}", f"{max(flops):.1f}", macro_text])
    table = rst_table(["Clock", "Mode", "Corner", "Flops", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                       "SRAM clock pins (ps)"], rows)
    return (f"The table gives the insertion delay of each clock from its port to the clock pins of\n"
            f"run {run}, on the views' own parasitics and without derates.\n\n{table}")


def budget_section(run, mode, delays, environment):
    groups = OrderedDict()
    references = OrderedDict()
    for delay in delays:
        base, bit = split_name(delay["port"])
        key = (base, delay["kind"], delay["clock"])
        group = groups.setdefault(key, defaultdict(dict))
        group[bit][delay["bound"]] = delay["value"]
        if delay["reference"]:
            references.setdefault(delay["clock"], delay["reference"])
    merged = OrderedDict()
    for (base, kind, clock), bits in groups.items():
        for bit, bounds in bits.items():
            if set(bounds) != {"min", "max"}:
                raise CannotRun(f"{mode}: {base} has only a {' and '.join(bounds)} {kind} delay")
            merged.setdefault((base, kind, clock, bounds["max"], bounds["min"]), []).append(bit)
    rows = []
    for interface, _ in INTERFACES + [("Other", "")]:
        for (base, kind, clock, late, early), bits in merged.items():
            if interface_of(base) == interface:
                rows.append([base + bit_ranges(bits), kind, clock, f"{late:g}", f"{early:g}"])
    table = rst_table(["Port", "Delay", "Clock", "Max (ps)", "Min (ps)"], rows)
    reference_rows = [[clock, f"``{pin}``"] for clock, pin in references.items()]
    reference_table = rst_table(["Clock", "Reference pin"], reference_rows)
    drivers = ", ".join(sorted(environment["driver"])) or "none"
    loads = ", ".join(f"{load:g} fF" for load in sorted(environment["load"])) or "none"
    return (f"The table gives the port budgets of the {mode} mode in the hand-off constraints of\n"
            f"run {run}. Inputs are driven by {drivers}, and every output carries {loads}.\n\n{table}\n\n"
            f"Each budget counts from the clock's arrival at one register, near the clock's mean\n"
            f"arrival at SS and FF alike, which the table names for run {run}.\n\n{reference_table}")


def reset_section(run, width, height, pins, max_delays):
    rows = []
    for name, pin in pins.items():
        if interface_of(name) != "Resets":
            continue
        side, layer, position = pin_place(pin["shapes"][0], width, height)
        synchronizer = None
        for port, targets, value in max_delays:
            if port == name and any(kind == "cells" for kind, _ in targets):
                synchronizer = value
                domain = re.match(r"u_(\w+)_reset_sync", [t for k, t in targets if k == "cells"][0]).group(1)
        if synchronizer is None:
            raise CannotRun(f"{name} has no bound to its synchronizer")
        rows.append([name, f"{domain}_clk", side, layer, f"{position:.3f}", f"{synchronizer:g}"])
    table = rst_table(["Reset", "Domain", "Side", "Layer", "Centre (um)", "To synchronizer (ps)"], rows)
    return (f"The table gives each reset pin of run {run} with the func mode's bound from the pin to\n"
            f"its synchronizer.\n\n{table}")


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def replace_section(text, name, body):
    begin = f".. generated: {name}\n"
    end = f".. end generated: {name}\n"
    start = text.find(begin)
    stop = text.find(end)
    if start < 0 or stop < start:
        raise CannotRun(f"the document has no markers for {name}")
    return text[:start + len(begin)] + "\n" + body + "\n\n" + text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--clock", action="append", required=True, help="CORNER_MODE=FOLDER")
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    constraints = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        constraints[mode] = read_sdc(path)
    clocks = {}
    for item in arguments.clock:
        key, _, folder = item.partition("=")
        clocks[key] = read_sinks(folder)
    if "func" not in constraints or "shift" not in constraints:
        raise CannotRun("both modes' constraints are needed")

    sections = {
        "pins": pin_section(arguments.run, width, height, pins),
        "insertion": insertion_section(arguments.run, clocks),
        "resets": reset_section(arguments.run, width, height, pins, constraints["func"][1]),
        "budgets-func": budget_section(arguments.run, "func", constraints["func"][0], constraints["func"][2]),
        "budgets-shift": budget_section(arguments.run, "shift", constraints["shift"][0], constraints["shift"][2]),
    }
    text = open(arguments.doc).read()
    for name, body in sections.items():
        text = replace_section(text, name, body)
    open(arguments.doc, "w").write(text)
    print(f"{arguments.doc}: {len(sections)} tables written from run {arguments.run}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"FAIL integration_tables: {error}")
        sys.exit(1)
