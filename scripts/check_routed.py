#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_routed.py  Routed design against the flow's pass rules
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re

from check_result import CannotRun, Result, main_guard, number

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--unmatched", required=True, help="pattern of the log lines of a constraint that matches nothing")
parser.add_argument("--macros", type=int, required=True)
parser.add_argument("--pending")
args = parser.parse_args()

SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    values = {}
    for number_, line in enumerate(lines, start=1):
        if not line.strip() or line.startswith("#"):
            continue
        key, tab, value = line.partition("\t")
        if not tab:
            raise CannotRun(f"{path} line {number_} has no value: {line!r}")
        values[key] = value
    return values


def main():
    result = Result(args.pending)
    values = read_summary(args.summary)

    def value(key):
        if key not in values:
            raise CannotRun(f"{args.summary} has no {key}")
        return number(values[key], f"{args.summary} {key}")

    def names(key):
        return values.get(key, "").strip() or "none"

    # Negative slack fails unless a pending row of the sign-off slack check
    # names its kind, mode and corner, as in rpb:slack:setup/func/SS, or
    # covers them by a wildcard
    def slack_key(kind, scene):
        mode, corner = scene.split("_")
        key = f"slack:{kind}/{mode}/{CORNERS[corner]}"
        if any(row == "rpb:slack" or fnmatch.fnmatchcase("rpb:" + key, row) for row in result.pending):
            result.pending.add(key)
        return key

    # Constraints that match nothing, from the report's reading of the SDC
    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        raise CannotRun(str(error))
    if "constraints read" not in log:
        raise CannotRun(f"{args.log} does not show the constraints read")
    reading = log[:log.index("constraints read")]
    unmatched = [line for line in reading if re.search(args.unmatched, line)]
    result.check(not unmatched, "constraints", f"{len(unmatched)} constraints match nothing"
                 + (f", first {unmatched[0].strip()}" if unmatched else ""))

    for mode in MODES:
        count = value(f"unconstrained_endpoints_{mode}")
        result.check(count == 0, "constrained", f"{count:.0f} unconstrained endpoints in {mode}, first {names(f'first_unconstrained_{mode}')}")

    count = value("macros")
    result.check(count == args.macros, "macros", f"{count:.0f} macros placed, {args.macros} planned")
    count = value("illegal_macros")
    result.check(count == 0, "macros", f"{count:.0f} illegal macros, first {names('first_illegal_macros')}")

    count = value("unconnected_supply_pins")
    result.check(count == 0, "supplies", f"{count:.0f} supply pins off their net, first {names('first_unconnected_supply_pins')}")
    count = value("broken_supply_nets")
    result.check(count == 0, "supplies", f"{count:.0f} supply nets not in one piece")

    count = value("unrouted_nets")
    result.check(count == 0, "routing", f"{count:.0f} unrouted nets, first {names('first_unrouted')}")
    routed = value("design_is_routed")
    result.check(routed == 1, "routing", "every connection routed" if routed == 1 else "the router finds connections left open")
    count = value("router_markers")
    result.check(count == 0, "routing", f"{count:.0f} router DRC markers")

    for scene in SCENES:
        setup = value(f"setup_wns_ps_{scene}")
        hold = value(f"hold_wns_ps_{scene}")
        result.check(setup >= 0, slack_key("setup", scene), f"setup WNS {setup:.1f} ps in {scene}")
        result.check(hold >= 0, slack_key("hold", scene), f"hold WNS {hold:.1f} ps in {scene}")

    return result.finish()


main_guard("routed", main)
