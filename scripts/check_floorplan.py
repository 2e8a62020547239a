#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict, deque

KIT = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
FUNCTIONAL_CLOCKS = ("core_clk", "mac_clk", "dma_clk")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self, pending=()):
        self.lines = []
        self.pending = set(pending)
        self.listed = []

    # A miss under a key that the pending list holds is reported as open and
    # does not fail the check; every other miss does.
    def check(self, ok, label, detail="", key=None):
        if not ok and key in self.pending:
            print(f"OPEN {label}: {detail} (listed as {key})")
            self.listed.append(label)
            return
        print(("PASS " if ok else "FAIL ") + label + (f": {detail}" if detail else ""))
        if not ok:
            self.lines.append(label)


def read_pending(path):
    keys = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef(paths):
    """Sizes and pin directions of each macro, in microns."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "special_layers": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and not with_nets:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            design["components"][unescape(match.group(1))] = {
                "master": match.group(2), "x": int(match.group(4)), "y": int(match.group(5)),
                "orient": ORIENT[match.group(6)], "status": match.group(3)}
        else:
            name, master = words[1], words[2]
            design["components"][unescape(name)] = {"master": master, "x": None, "y": None, "orient": None, "status": "UNPLACED"}
    elif section == "PINS":
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if layer and place and "SPECIAL" not in words:
            design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(2)), "y": int(place.group(3))}
    elif section == "BLOCKAGES":
        match = re.search(r"- PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append(tuple(int(match.group(i)) for i in range(2, 6)))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    elif section == "NETS":
        name = unescape(words[1])
        pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        design["nets"][name] = [(unescape(instance), pin) for instance, pin in pins]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def macro_boxes(design, cells):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not cell or cell["class"] != "BLOCK":
            continue
        width, height = (round(value * dbu) for value in cell["size"])
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["x"], component["y"]
        boxes[name] = {"box": (x, y, x + width, y + height), "orient": component["orient"], "master": component["master"]}
    return boxes


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + round(0.27 * design["dbu"]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(result, design, settings):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    aspect = float(settings.get("die_aspect", 1.6))
    result.check(width > height, "outline long side east-west", f"{width / 1000:.2f} x {height / 1000:.2f} um")
    result.check(abs(width / height - aspect) <= 0.02 * aspect, "outline aspect ratio",
                 f"{width / height:.3f} against {aspect}")
    pairs = sum(1 for name in design["components"] if "u_bank_lo" in name)
    if pairs == int(settings.get("frozen_pairs", 8)):
        frozen = [round(float(size) * design["dbu"]) for size in settings["frozen_die"].split()]
        result.check([width, height] == frozen, "outline at the frozen size",
                     f"{width / 1000:.2f} x {height / 1000:.2f} um against {frozen[0] / 1000:.2f} x {frozen[1] / 1000:.2f} um",
                     key="outline")


def check_utilization(result, floorplan, cells, settings):
    dbu = floorplan["dbu"]
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    area = 0.0
    for component in floorplan["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            result.check(False, "utilization", f"no LEF for {component['master']}")
            return
        area += cell["size"][0] * cell["size"][1]
    target = float(settings.get("core_utilization", 0.63))
    result.check(abs(area / core_area - target) <= 0.01, "starting utilization",
                 f"{100 * area / core_area:.3f}% against {100 * target:.0f}% within one point",
                 key="utilization")


def check_macros(result, design, cells, settings):
    dbu = design["dbu"]
    boxes = macro_boxes(design, cells)
    core = core_box(design)
    row = round(float(settings.get("row_height", 0.27)) * dbu)
    site = round(float(settings.get("site_width", 0.054)) * dbu)
    channel = round(float(settings.get("channel_width", 5.4)) * dbu)

    staging = defaultdict(dict)
    roles = defaultdict(list)
    for name, macro in boxes.items():
        match = re.search(r"u_store\.g_pair\[(\d+)\]\.u_bank_(lo|hi)", name)
        if match:
            staging[int(match.group(1))][match.group(2)] = macro
            roles["staging"].append(name)
        elif "u_desc_table." in name:
            roles["descriptor"].append(name)
        elif "u_qp_table." in name:
            roles["qp"].append(name)
        elif "u_page_link." in name:
            roles["page_link"].append(name)
        elif "u_egress_fifo." in name:
            roles["egress"].append(name)
        else:
            roles["unknown"].append(name)
    pairs = len(staging)
    result.check(4 <= pairs <= 8 and all(len(staging[p]) == 2 for p in range(pairs)), "staging macros",
                 f"{pairs} pairs")
    result.check((len(roles["descriptor"]), len(roles["qp"]), len(roles["page_link"]), len(roles["egress"]))
                 == (4, 2, 1, 5) and not roles["unknown"], "lookup and egress macros",
                 f"{len(roles['descriptor'])} descriptor, {len(roles['qp'])} QP, {len(roles['page_link'])} page link, "
                 f"{len(roles['egress'])} egress, {len(roles['unknown'])} unknown")

    bad_orient = [name for name, macro in boxes.items() if macro["orient"] not in ("R0", "MY")]
    result.check(not bad_orient, "macro orientation R0 or MY", ", ".join(bad_orient[:4]))
    outside = [name for name, macro in boxes.items() if not inside(macro["box"], core)]
    result.check(not outside, "macros inside the core", ", ".join(outside[:4]))
    off_grid = [name for name, macro in boxes.items()
                if (macro["box"][1] - core[1]) % row or (macro["box"][0] - core[0]) % site]
    result.check(not off_grid, "macros on row and site boundaries", ", ".join(off_grid[:4]))
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a]["box"], boxes[b]["box"])]
    result.check(not clashes, "macros overlap nothing", str(clashes[:2]))

    if not all(len(staging[p]) == 2 for p in range(pairs)) or not pairs:
        return
    # Store row along the north edge, pair 0 at the west end, banks facing
    tops = {staging[p][side]["box"][3] for p in range(pairs) for side in ("lo", "hi")}
    result.check(len(tops) == 1 and core[3] - max(tops) < row, "store row flush with the north edge")
    facing = all(staging[p]["lo"]["orient"] == "MY" and staging[p]["hi"]["orient"] == "R0"
                 and abs(staging[p]["hi"]["box"][0] - staging[p]["lo"]["box"][2] - channel) <= site
                 for p in range(pairs))
    result.check(facing, "banks of each pair face across the pin channel")
    ordered = all(staging[p]["hi"]["box"][2] <= staging[p + 1]["lo"]["box"][0] for p in range(pairs - 1))
    result.check(ordered, "pairs in order from west to east")

    # Lookup cluster on the south edge, within 250 um of every pair
    lookup = [boxes[name]["box"] for name in roles["descriptor"] + roles["qp"] + roles["page_link"]]
    if lookup:
        result.check(min(box[1] for box in lookup) == core[1], "lookup cluster on the south edge")
        middle = (core[0] + core[2]) / 2
        descriptor = [boxes[name]["box"] for name in roles["descriptor"]]
        left, right = min(b[0] for b in descriptor), max(b[2] for b in descriptor)
        result.check(left < middle < right, "descriptor macros below the middle of the row")
        read_x, read_y = (left + right) / 2, max(b[3] for b in descriptor)
        reach = max(abs((staging[p]["lo"]["box"][2] + staging[p]["hi"]["box"][0]) / 2 - read_x)
                    + abs(staging[p]["lo"]["box"][1] - read_y) for p in range(pairs)) / dbu
        result.check(reach <= 250, "every pair within 250 um of the descriptor pins", f"{reach:.0f} um")

    # Egress FIFO at the east edge below the last pair, two facing stacks
    egress = [boxes[name] for name in roles["egress"]]
    if egress:
        last = staging[pairs - 1]["hi"]["box"]
        east = [macro for macro in egress if macro["orient"] == "R0"]
        west = [macro for macro in egress if macro["orient"] == "MY"]
        result.check(len(west) == 3 and len(east) == 2, "egress FIFO in stacks of three and two")
        result.check(east and core[2] - max(m["box"][2] for m in east) < site, "egress FIFO at the east edge")
        result.check(max(m["box"][3] for m in egress) <= last[1], "egress FIFO below the last pair")


def check_keepouts(result, design, cells):
    boxes = macro_boxes(design, cells)
    blockages = design["blockages"]
    reach = 1.5 * design["dbu"]
    missing = []
    for name, macro in boxes.items():
        x1, y1, x2, y2 = macro["box"]
        if macro["orient"] == "MY":
            covered = any(b[1] < y2 and y1 < b[3] and 0 <= b[0] - x2 <= reach for b in blockages)
        else:
            covered = any(b[1] < y2 and y1 < b[3] and 0 <= x1 - b[2] <= reach for b in blockages)
        if not covered:
            missing.append(name)
    result.check(not missing, "keep-out on every macro's pin side", ", ".join(missing[:4]))
    crowded = []
    for name, component in design["components"].items():
        if component["x"] is None or component["master"].startswith("TAPCELL") or name.startswith("PHY_"):
            continue
        cell = cells.get(component["master"])
        if not cell or cell["class"] == "BLOCK":
            continue
        x, y = component["x"], component["y"]
        box = (x, y, x + 1, y + 1)
        if any(overlaps(box, b) for b in blockages):
            crowded.append(name)
    result.check(not crowded, "no logic in the keep-outs", f"{len(crowded)} cells, first {crowded[:2]}")


def check_pins(result, design, cells, settings):
    x1, y1, x2, y2 = design["die"]
    dbu = design["dbu"]
    boxes = macro_boxes(design, cells)
    cluster = [macro["box"] for name, macro in boxes.items()
               if "u_desc_table." in name or "u_qp_table." in name or "u_page_link." in name]
    sides = {}
    for name, pin in design["pins"].items():
        gaps = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
        side = min(gaps, key=gaps.get)
        sides[name] = side if gaps[side] < dbu else "inside"

    def all_on(prefixes, side):
        names = [n for n in design["pins"] if any(n.startswith(p) for p in prefixes)]
        wrong = [n for n in names if sides[n] != side]
        result.check(names and not wrong, f"{'/'.join(prefixes)} pins on the {side} edge",
                     f"{len(wrong)} of {len(names)} elsewhere")
        return names

    all_on(["in_"], "west")
    all_on(["eg_"], "east")
    clocks = all_on(["core_clk", "mac_clk", "dma_clk", "scan_clk", "core_rst_n", "mac_rst_n", "dma_rst_n"], "south")
    result.check(all(design["pins"][n]["x"] - x1 < 20 * dbu for n in clocks), "clock and reset pins at the southwest corner")
    ack = all_on(["ack_"], "south")
    refetch = all_on(["rf_"], "south")
    all_on(["scan_"], "south")
    if cluster and ack and refetch:
        left, right = min(b[0] for b in cluster), max(b[2] for b in cluster)
        result.check(all(design["pins"][n]["x"] < left for n in ack), "ACK pins west of the lookup cluster")
        result.check(all(design["pins"][n]["x"] > right for n in refetch), "refetch pins east of the lookup cluster")
    horizontal = settings.get("pin_layer_horizontal", "M4")
    vertical = settings.get("pin_layer_vertical", "M5")
    wrong = [n for n, pin in design["pins"].items()
             if pin["layer"] != (vertical if sides[n] in ("south", "north") else horizontal)]
    result.check(not wrong, f"pins on {horizontal} at the sides and {vertical} at the south", ", ".join(wrong[:4]))


def check_layers(result, design, settings):
    layers = settings.get("signal_layers", "")
    top = layers.split("-")[-1] if layers else ""
    result.check(layers == "M2-M7", "signal routing on M2 to M7", layers or "not set")
    high = [n for n, pin in design["pins"].items() if int(pin["layer"][1:]) > 7]
    result.check(not high, "no signal pin above M7", ", ".join(high[:4]))
    result.check({"M8", "M9"} <= design["special_layers"], "M8 and M9 carry the power mesh")


def check_flavours(result, design):
    cells = [c["master"] for c in design["components"].values() if c["master"].endswith(("_L", "_R", "_SL"))]
    share = sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    result.check(cells and share <= 0.32, "SLVT at most 32% of cells", f"{100 * share:.1f}% of {len(cells)}",
                 key="slvt_share")


def trace_domain(design, cells, driver_of, instance, cache):
    """Functional clock ports that reach the clock pin of an instance."""
    found = set()
    seen = set()
    queue = deque([("pin", instance, "CLK")])
    while queue:
        kind, name, pin = queue.popleft()
        net = design["pin_net"].get((name, pin))
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in cache:
            found |= cache[net]
            continue
        for source in driver_of.get(net, []):
            if source[0] == "PIN":
                if source[1] in FUNCTIONAL_CLOCKS:
                    found.add(source[1])
                continue
            master = cells[design["components"][source[0]]["master"]]
            if master["class"] == "BLOCK" or "CLK" in master["pins"] and source[1] in ("Q", "QN"):
                continue
            for other, direction in master["pins"].items():
                if direction == "INPUT" and other not in ("VDD", "VSS"):
                    queue.append(("pin", source[0], other))
    return found


def check_chains(result, design, cells, settings, chain_clocks):
    design["pin_net"] = {}
    driver_of = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            design["pin_net"][(instance, pin)] = net
            if instance == "PIN":
                driver_of[net].append(("PIN", pin))
                continue
            master = cells.get(design["components"].get(instance, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                driver_of[net].append((instance, pin))
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    unscanned = settings.get("unscanned_patterns", "").split()
    count = int(settings.get("scan_chain_count", 16))
    cache = {}
    members = set()
    lengths = defaultdict(list)
    problems = []
    port_nets = {design["pin_net"].get(("PIN", f"scan_out[{chain}]")): chain for chain in range(count)}

    def next_step(net):
        """The scan flop or scan output that a net reaches through buffers and inverters."""
        queue, seen = deque([net]), set()
        while queue:
            current = queue.popleft()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in port_nets:
                return ("PORT", port_nets[current])
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    continue
                if pin == "SI" and instance in scan_flops:
                    return ("FLOP", instance)
                if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", design["components"][instance]["master"]):
                    queue.append(design["pin_net"].get((instance, "Y")))
        return None

    for chain in range(count):
        length = 0
        domains = set()
        last = None
        reaches = False
        step = next_step(design["pin_net"].get(("PIN", f"scan_in[{chain}]")))
        while step and length <= len(scan_flops):
            if step[0] == "PORT":
                reaches = step[1] == chain
                break
            last = step[1]
            members.add(last)
            length += 1
            domains |= trace_domain(design, cells, driver_of, last, cache)
            step = next_step(design["pin_net"].get((last, "QN")))
        expected = chain_clocks[chain] if chain < len(chain_clocks) else "?"
        if not (reaches and length):
            problems.append(f"chain {chain} is broken after {length} flops")
        elif domains != {expected}:
            problems.append(f"chain {chain} holds {sorted(domains)}, not {expected}")
        if last and any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), last)
                        for pattern in unscanned):
            problems.append(f"chain {chain} ends on synchronizer flop {last}")
        lengths[expected].append(length)
    result.check(not problems, f"{count} scan chains, each whole and in its own domain", "; ".join(problems[:4]))
    left_out = scan_flops - members
    result.check(not left_out, "every scan flop on a chain", f"{len(left_out)} left out")
    uneven = {clock: values for clock, values in lengths.items() if max(values) - min(values) > 1}
    result.check(not uneven, "chains balanced by length in each domain",
                 ", ".join(f"{c} {min(v)} to {max(v)}" for c, v in uneven.items()))
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFFHQN", component["master"])
             and not any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                         for pattern in unscanned)]
    result.check(not plain, "plain flops only in synchronizers", ", ".join(plain[:4]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains in the placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chain-clocks", default="constraints/rpb_chains.tcl")
    parser.add_argument("--pending", help="list whose keys leave a miss open instead of failed")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        lefs = [os.path.join(KIT, "lef", name) for name in os.listdir(os.path.join(KIT, "lef"))
                if name.startswith(("asap7sc7p5t_28_", "fake"))]
        cells = read_lef(lefs)
        design = read_def(arguments.placed, arguments.chains)
        floorplan = read_def(arguments.floorplan, False) if arguments.floorplan else None
        chain_text = open(arguments.chain_clocks).read()
        chain_clocks = re.search(r"set scan_chain_clocks \{([^}]*)\}", chain_text).group(1).split()
        pending = read_pending(arguments.pending) if arguments.pending else []
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL the check cannot run: {error}")
        return 2

    result = Failures(pending)
    check_outline(result, design, settings)
    if floorplan:
        check_utilization(result, floorplan, cells, settings)
    check_macros(result, design, cells, settings)
    check_keepouts(result, design, cells)
    check_pins(result, design, cells, settings)
    check_layers(result, design, settings)
    if arguments.chains:
        check_flavours(result, design)
        check_chains(result, design, cells, settings, chain_clocks)
    if result.listed:
        print(f"{len(result.listed)} targets missed and listed as pending")
    print(f"{len(result.lines)} targets missed" if result.lines else "no unlisted target missed")
    return 1 if result.lines else 0


if __name__ == "__main__":
    sys.exit(main())
