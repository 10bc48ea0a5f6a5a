#!/usr/bin/env python3
"""Wires and cells after the ECO stage, against the routed database before it.

Reads the DEF written before an ECO round (6_2_route.def, or 6_3_eco.def before a second round),
the DEF after it (6_3_eco.def or 6_final.def) and the round's report (6_3_eco.rpt or 6_4_eco.rpt,
one name a line; absent when no ECO ran). Fill cells before the round are left aside, since the
stage places the fill again. Every net outside the ECO whose routing changed is listed with the
distance of its changed segments from the nearest changed cell. The check fails when

  * a cell other than the ECO's changed place or orientation, or a cell disappeared;
  * a net other than the ECO's changed its connections, or disappeared;
  * more than --max-rerouted (a fraction) of the nets outside the ECO were rerouted: the router
    repairs the neighbours of a change, and re-chooses a few pin accesses elsewhere (on the
    channel's first ECO, 75 of 27,406 nets, most of them short segments at a pin), but must not
    rewrite the block;
  * with no ECO report, any net's routing changed at all;
  * either DEF cannot be read.

Usage: eco_wire_check.py BEFORE.def AFTER.def [--eco REPORT] [--radius UM] [--out FILE]
"""
import argparse
import re
import sys

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
# the stage's fill: placed again by each round, and never one of the ECO's cells
FILL_PREFIX = "sg13g2_fill"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"no {name} section in {path}")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = int(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    cells = {}
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x), int(y), orient)
        elif entry.startswith("- "):
            # an unplaced component keeps its name with no place
            cells[entry.split()[1]] = (entry.split()[2], None, None, None)
        else:
            fail(f"unread component entry in {path}: {entry[:80]}")
    if len(cells) != count:
        fail(f"{path} declares {count} components and holds {len(cells)}")

    count, body = section(text, "NETS", path)
    nets = {}
    for entry in body.split(" ;\n"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            fail(f"unread net entry in {path}: {entry.strip()[:80]}")
        name, rest = head.groups()
        routed = rest.find("+ ROUTED")
        connections = rest if routed < 0 else rest[:routed]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
        segments = set()
        if routed >= 0:
            for line in rest[routed:].split("\n"):
                match = SEGMENT.search(line)
                if match:
                    # TAPER only marks a non-default rule's segment at a pin; the router writes it
                    # back without the mark, on the same geometry
                    words = [word for word in match.group(1).split() if word != "TAPER"]
                    segments.add(" ".join(words))
                elif line.strip() and not line.strip().startswith("+ USE"):
                    fail(f"unread routing line of {name} in {path}: {line.strip()[:80]}")
        nets[name] = (pins, segments)
    if len(nets) != count:
        fail(f"{path} declares {count} nets and holds {len(nets)}")
    return dbu, cells, nets


def read_eco(path):
    lists = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("  "):
                if current is None:
                    fail(f"name before a title in {path}: {line.strip()}")
                lists[current].append(line.strip())
            elif line.strip():
                title, number = line.split()
                current = title
                lists[title] = []
                lists[title + "_count"] = int(number)
    for title in ("changed_cells", "changed_nets", "moved_cells", "unreadable_nets_rerouted"):
        if title not in lists or len(lists[title]) != lists[title + "_count"]:
            fail(f"{path} has no complete {title} list")
    return lists


def points(segments):
    found = []
    for segment in segments:
        last = None
        for x, y in POINT.findall(segment):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            found.append(last)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--eco", help="the ECO report; without it no net may change")
    parser.add_argument("--radius", type=float, default=100.0,
                        help="distance from a changed cell within which a reroute counts as near")
    parser.add_argument("--max-rerouted", type=float, default=0.01)
    parser.add_argument("--out")
    args = parser.parse_args()

    dbu, cells_before, nets_before = read_def(args.before)
    dbu_after, cells_after, nets_after = read_def(args.after)
    if dbu != dbu_after:
        fail("the two DEFs have different units")

    eco = None
    if args.eco:
        eco = read_eco(args.eco)
    changed_cells = set(eco["changed_cells"]) if eco else set()
    own_nets = set(eco["changed_nets"]) | set(eco["unreadable_nets_rerouted"]) if eco else set()

    lines = []
    failed = False

    moved = []
    for name, (master, x, y, orient) in cells_before.items():
        # a second round starts from a filled layout, whose fill the stage places again
        if name in changed_cells or master.startswith(FILL_PREFIX):
            continue
        if name not in cells_after:
            moved.append(f"{name} removed")
        elif cells_after[name][1:] != (x, y, orient):
            moved.append(f"{name} from {x / dbu:.3f} {y / dbu:.3f} {orient}")
    # fillers are added by the stage; any other new cell must be the ECO's
    added = [name for name in cells_after if name not in cells_before and name not in changed_cells
             and not cells_after[name][0].startswith(FILL_PREFIX)]
    if moved or added:
        failed = True
        lines.append(f"FAIL cells: {len(moved)} moved or removed outside the ECO, {len(added)} added: "
                     + ", ".join((moved + added)[:10]))
    else:
        lines.append(f"PASS cells: none moved outside the ECO's {len(changed_cells)}")

    anchors = [(cells_after[name][1], cells_after[name][2]) for name in changed_cells
               if name in cells_after and cells_after[name][1] is not None]
    if eco and changed_cells and not anchors:
        fail("no changed cell of the ECO is placed in the final DEF")

    reconnected = []
    rerouted = []
    for name, (pins, segments) in nets_before.items():
        if name in own_nets:
            continue
        if name not in nets_after:
            reconnected.append(f"{name} removed")
            continue
        pins_after, segments_after = nets_after[name]
        if pins_after != pins:
            reconnected.append(name)
        if segments_after != segments:
            changed = points(segments ^ segments_after)
            distance = min((min(abs(px - ax) + abs(py - ay) for ax, ay in anchors)
                            for px, py in changed), default=0) if anchors else float("inf")
            reach = max((min(abs(px - ax) + abs(py - ay) for ax, ay in anchors)
                         for px, py in changed), default=0) if anchors else float("inf")
            rerouted.append((reach / dbu, distance / dbu, name))
    if reconnected:
        failed = True
        lines.append(f"FAIL connections: {len(reconnected)} nets outside the ECO changed their pins: "
                     + ", ".join(reconnected[:10]))
    else:
        lines.append("PASS connections: no net outside the ECO changed its pins")

    far = [item for item in rerouted if item[0] > args.radius]
    limit = args.max_rerouted * len(nets_before)
    if eco is None and rerouted:
        failed = True
        lines.append(f"FAIL wires: {len(rerouted)} nets rerouted with no ECO: "
                     + ", ".join(name for _, _, name in rerouted[:10]))
    elif len(rerouted) > limit:
        failed = True
        lines.append(f"FAIL wires: {len(rerouted)} of {len(nets_before)} nets outside the ECO rerouted, "
                     f"over {args.max_rerouted:.2%}")
    else:
        lines.append(f"PASS wires: {len(rerouted)} of {len(nets_before)} nets outside the ECO rerouted "
                     f"(limit {args.max_rerouted:.2%}), {len(rerouted) - len(far)} of them within "
                     f"{args.radius:g} um of a changed cell and {len(far)} farther")
    for reach, distance, name in sorted(rerouted, reverse=True)[:20]:
        lines.append(f"  rerouted {name}: changed segments {distance:.1f} to {reach:.1f} um from a changed cell")

    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
