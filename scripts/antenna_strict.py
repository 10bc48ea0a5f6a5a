#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck clears a gate's ratio when its net holds a diode anywhere, also one that only a
# higher metal joins, so a partition's input gate behind the top's long wires passes. The strict
# reading counts a diode only in the part of the net that is built up to the layer in question, and
# takes no net-wide diode flag.
STRICT_EDITS = [
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("area(d) > 0.16 ? 1 : 0", "0"),
]


class AntennaError(Exception):
    pass


def strict_deck(pdk_root, out):
    source = Path(pdk_root) / "ihp-sg13g2" / DECK
    if not source.is_file():
        raise AntennaError(f"no antenna deck at {source}")
    text = source.read_text()
    for old, new in STRICT_EDITS:
        if text.count(old) != 1:
            raise AntennaError(f"{source}: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{source.parent}'", text)
    if count != 1:
        raise AntennaError(f"{source}: script_dir set {count} times, expected once")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, topcell, report, threads, timeout):
    if not Path(gds).is_file():
        raise AntennaError(f"no GDS {gds}")
    # the deck opens the report beside the layout unless the path is absolute
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(gds).resolve()}", "-rd",
               f"topcell={topcell}", "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}"]
    log = report.with_suffix(".log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise AntennaError(f"klayout ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise AntennaError("klayout is not installed")
    if result.returncode != 0:
        raise AntennaError(f"klayout ended with status {result.returncode}, see {log}")


def read_gates(report):
    # worst cumulative ratio of each gate, keyed by the gate's centre
    if not Path(report).is_file():
        raise AntennaError(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise AntennaError(f"{report}: {error}")
    items = root.find("items")
    if items is None:
        raise AntennaError(f"{report}: no items section")
    gates = defaultdict(float)
    rules = defaultdict(set)
    for number, item in enumerate(items.findall("item"), 1):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon:")]
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shapes[0]) if shapes else []
        ratios = []
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)$", value)
            if match:
                ratios.append(float(match.group(2)))
        if not points or not ratios:
            raise AntennaError(f"{report}: item {number} ({rule}) has no gate shape or no cumulative ratio")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        centre = (round((min(xs) + max(xs)) / 2, 2), round((min(ys) + max(ys)) / 2, 2))
        gates[centre] = max(gates[centre], max(ratios))
        rules[centre].add(rule)
    return gates, rules


def main():
    parser = argparse.ArgumentParser(description="the kit's antenna rules with diodes counted per layer")
    parser.add_argument("--gds", help="layout to check; without it only --report is read")
    parser.add_argument("--topcell")
    parser.add_argument("--report", required=True, help="klayout report database, written or read")
    parser.add_argument("--limit", type=float, required=True, help="cumulative metal to gate area ratio")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--list", type=int, default=20, help="worst gates to print")
    args = parser.parse_args()
    try:
        report = Path(args.report)
        if args.gds:
            if not args.topcell:
                raise AntennaError("--gds needs --topcell")
            # klayout can exit 0 without writing its report, so an old one must not be read instead
            report.parent.mkdir(parents=True, exist_ok=True)
            report.unlink(missing_ok=True)
            deck = strict_deck(os.environ.get("PDK_ROOT", ""), report.parent)
            run_deck(deck, args.gds, args.topcell, report, args.threads, args.timeout)
        gates, rules = read_gates(report)
    except AntennaError as error:
        print(f"FAIL {error}")
        print("ANTENNA STRICT FAIL")
        return 1

    over = sorted(((ratio, centre) for centre, ratio in gates.items() if ratio > args.limit), reverse=True)
    print(f"{len(gates)} gate shapes reported, {len(over)} over {args.limit:g}")
    for ratio, (x, y) in over[:args.list]:
        print(f"FAIL gate shape at {x:.2f}, {y:.2f} um: ratio {ratio:.1f} ({', '.join(sorted(rules[(x, y)]))})")
    if len(over) > args.list:
        print(f"... {len(over) - args.list} more")
    print("ANTENNA STRICT FAIL" if over else "ANTENNA STRICT PASS")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
