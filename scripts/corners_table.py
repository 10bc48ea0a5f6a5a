#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "mbist"]
ROLES = ["slow", "typical", "fast"]
KINDS = ["setup", "hold"]
PREFIXES = {"slow": "slow", "typ": "typical", "fast": "fast"}
FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_((slow|typ|fast)\w*)_ns$")
REPORT_SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
FLAT_FIELD = re.compile(r"(\w+)=(\S+)")

# sign-off prints slack to 4 decimals in its reports and 6 in report.json
AGREEMENT_NS = 6e-4


class Entry:
    def __init__(self, value=None, problem=None, not_run=False):
        self.value = value
        self.problem = problem
        self.not_run = not_run

    def text(self):
        if self.not_run:
            return "not run"
        if self.problem:
            return "missing"
        return f"{self.value:+.3f}"


def worst_in_report(path):
    if not path.is_file():
        raise ValueError(f"no report {path}")
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "slack" not in line:
            continue
        match = REPORT_SLACK.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        slacks.append(float(match.group(1)))
    if not slacks:
        raise ValueError(f"{path}: no path with a slack")
    return min(slacks)


def signoff_level(report_path, timing_dir):
    entries = {}
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        problem = f"cannot read {report_path}: {error}"
        return {key: Entry(problem=problem) for key in table_keys()}

    # a check that sign-off did not run is shown as such and is no failure
    not_run = report.get("not_run", [])
    names = {item if isinstance(item, str) else item.get("name") for item in not_run}
    slack = report.get("checks", {}).get("slack")
    if "slack" in names or (isinstance(slack, dict) and slack.get("status") == "not_run"):
        return {key: Entry(not_run=True) for key in table_keys()}
    if not isinstance(slack, dict) or not isinstance(slack.get("figures"), dict):
        problem = f"{report_path}: no slack figures"
        return {key: Entry(problem=problem) for key in table_keys()}

    corners = {}
    for name, figure in slack["figures"].items():
        match = FIGURE.match(name)
        if not match:
            continue
        kind, mode, corner, prefix = match.groups()
        role = PREFIXES[prefix]
        if corners.setdefault(role, corner) != corner:
            problem = f"{report_path}: corners {corners[role]} and {corner} are both {role}"
            return {key: Entry(problem=problem) for key in table_keys()}
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            entries[(mode, role, kind)] = Entry(problem=f"{report_path}: {name} is '{value}'")
            continue
        try:
            worst = worst_in_report(timing_dir / mode / corner / f"{kind}.rpt")
        except ValueError as error:
            entries[(mode, role, kind)] = Entry(problem=str(error))
            continue
        if abs(worst - value) > AGREEMENT_NS:
            entries[(mode, role, kind)] = Entry(
                problem=f"{name} is {value:.4f} ns in {report_path} but {worst:.4f} ns in "
                        f"{timing_dir / mode / corner / f'{kind}.rpt'}")
            continue
        entries[(mode, role, kind)] = Entry(value=value)

    for key in table_keys():
        if key not in entries:
            mode, role, kind = key
            entries[key] = Entry(problem=f"{report_path}: no {kind} slack for {mode} at the {role} corner")
    return entries


def flat_level(flat_dir):
    entries = {}
    summary = flat_dir / "summary.txt"
    lines = summary.read_text().splitlines() if summary.is_file() else []
    for mode in MODES:
        for role in ROLES:
            corner = "typ" if role == "typical" else role
            found = [line for line in lines if line.split()[:2] == [mode, corner]]
            for kind in KINDS:
                key = (mode, role, kind)
                if not summary.is_file():
                    entries[key] = Entry(problem=f"no {summary}")
                elif not found:
                    entries[key] = Entry(problem=f"{summary}: no run of {mode} at {corner}")
                elif len(found) > 1:
                    entries[key] = Entry(problem=f"{summary}: {len(found)} lines for {mode} at {corner}")
                else:
                    entries[key] = flat_entry(found[0], flat_dir / f"{mode}_{corner}.rpt", kind)
    return entries


def flat_entry(line, report, kind):
    fields = dict(FLAT_FIELD.findall(line))
    text = fields.get(f"{kind}_wns")
    try:
        value = float(text)
    except (TypeError, ValueError):
        return Entry(problem=f"no {kind}_wns in '{line}'")

    # the session's own report must give the same worst slack
    if not report.is_file():
        return Entry(problem=f"no report {report}")
    match = re.search(rf"^{kind}\s+flat\s+(-?\d+(?:\.\d+)?) ns", report.read_text(), re.M)
    if not match:
        return Entry(problem=f"{report}: no '{kind}  flat' line")
    if abs(float(match.group(1)) - value) > AGREEMENT_NS:
        return Entry(problem=f"{kind}_wns {value} in the summary, {match.group(1)} in {report}")
    return Entry(value=value)


def table_keys():
    return [(mode, role, kind) for mode in MODES for role in ROLES for kind in KINDS]


def write_rst(path, levels, sources):
    lines = [f".. generated by scripts/corners_table.py from {', '.join(str(source) for source in sources)}",
             "", "Timing corners", "==============", "",
             "Worst setup and hold slack in ns of each level and mode at the three corners. The "
             "levels are timed by sign-off, the channel inside the top from its Liberty views. The "
             "flat rows time the top with the four channels' netlists and parasitics, each level "
             "extracted at each corner's RC (make corner-spefs), one corner a session. A cell "
             "that reads missing had no figure that could be read, and the table then fails.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Mode"]
    lines += [f"     - {kind.capitalize()} {role}" for kind in KINDS for role in ROLES]
    for name, entries in levels:
        for mode in MODES:
            lines += [f"   * - {name}", f"     - {mode}"]
            lines += [f"     - {entries[(mode, role, kind)].text()}" for kind in KINDS for role in ROLES]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="setup and hold slack of every level, mode and corner")
    parser.add_argument("--channel", default=ROOT / "build/signoff/sfc_channel/report.json",
                        help="sign-off report.json of sfc_channel")
    parser.add_argument("--channel-timing", help="its timing folder (default: beside the report)")
    parser.add_argument("--top", default=ROOT / "build/signoff/ramus_sfc/report.json",
                        help="sign-off report.json of ramus_sfc")
    parser.add_argument("--top-timing", help="its timing folder (default: beside the report)")
    parser.add_argument("--flat", default=ROOT / "build/flat", help="flat timing folder")
    parser.add_argument("--rst", required=True, help="table to write")
    args = parser.parse_args()

    channel, top, flat = Path(args.channel), Path(args.top), Path(args.flat)
    channel_timing = Path(args.channel_timing) if args.channel_timing else channel.parent / "timing"
    top_timing = Path(args.top_timing) if args.top_timing else top.parent / "timing"
    levels = [("sfc_channel", signoff_level(channel, channel_timing)),
              ("ramus_sfc", signoff_level(top, top_timing)),
              ("flat", flat_level(flat))]

    failures = 0
    for name, entries in levels:
        for mode, role, kind in table_keys():
            entry = entries[(mode, role, kind)]
            label = f"{name} {mode} {role} {kind}"
            if entry.problem:
                failures += 1
                print(f"FAIL {label}: {entry.problem}")
            elif entry.not_run:
                print(f"NOT RUN {label}")
            else:
                print(f"{label:<30} {entry.value:+.3f} ns")
    write_rst(args.rst, levels, [channel, top, flat])
    print(f"wrote {args.rst}")
    print("CORNERS TABLE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
