#!/usr/bin/env python3
"""Writes the sign-off figures of each level as reStructuredText tables."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SLACK = re.compile(r"^(-?[\d.]+(?:e-?\d+)?) ns")
TOTAL = re.compile(r"by ([\d.]+(?:e-?\d+)?) ns in all")


def slack_figures(items, kind, mode, corner):
    partner = {"setup": "recovery", "hold": "removal"}[kind]
    names = [f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}", f"{partner}/{mode}/{corner}"]
    found = [item for item in items if item["name"] in names]
    if not found:
        raise SystemExit(f"no {kind} item for {mode} at {corner}")
    worst = None
    total = 0.0
    for item in found:
        match = SLACK.match(item["text"])
        if not match:
            raise SystemExit(f"cannot read '{item['text']}'")
        value = float(match.group(1))
        worst = value if worst is None else min(worst, value)
        missed = TOTAL.search(item["text"])
        if missed:
            total -= float(missed.group(1))
    return worst, total


def level_table(name, report):
    checks = report["checks"]
    if "slack" not in checks:
        raise SystemExit(f"{name}: no slack check in the report")
    items = checks["slack"]["items"]
    lines = [name, "-" * len(name), "", f"Verdict: {report['verdict']}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Mode", "     - Corner", "     - Setup WNS (ns)", "     - Setup TNS (ns)",
             "     - Hold WNS (ns)", "     - Hold TNS (ns)"]
    for mode in MODES:
        for corner in CORNERS:
            setup = slack_figures(items, "setup", mode, corner)
            hold = slack_figures(items, "hold", mode, corner)
            lines += [f"   * - {mode}", f"     - {corner}",
                      f"     - {setup[0]:+.3f}", f"     - {setup[1]:.3f}",
                      f"     - {hold[0]:+.3f}", f"     - {hold[1]:.3f}"]
    figures = report["figures"]
    wanted = [("die_area_um2", "die area (um2)"), ("cell_area_um2", "cell area (um2)"),
              ("utilisation_pct", "utilization (%)"), ("synth_cells", "cells at synthesis"),
              ("placed_cells", "placed cells"), ("power_mw", "full-load power (mW)"),
              ("ir_drop_pct", "worst static drop (%)"), ("drc_violations", "DRC violations"),
              ("router_violations", "router markers"), ("wire_length_um", "wire length (um)")]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Figure", "     - Value"]
    for key, label in wanted:
        value = figures.get(key, "not reported")
        if isinstance(value, float):
            value = f"{value:,.3f}" if abs(value) < 1000 else f"{value:,.0f}"
        lines += [f"   * - {label}", f"     - {value}"]
    rails = []
    for item in checks.get("ir", {}).get("items", []):
        rails.append(f"``{item['name']}``: {item['text']}")
    lines += ["", "Drop per rail: " + ("; ".join(rails) if rails else "not reported") + ".", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = ["Sign-off figures", "================", "",
             ".. This file is written by scripts/signoff_table.py from the sign-off reports.", "",
             "Worst slack and total negative slack of setup and hold for each mode and corner,",
             "as read from each level's sign-off report. Setup includes output paths and reset",
             "recovery, hold includes output paths and reset removal.", ""]
    for path in args.reports:
        path = Path(path)
        if not path.exists():
            raise SystemExit(f"missing {path}")
        report = json.loads(path.read_text())
        lines += level_table(report["name"], report)
    Path(args.out).write_text("\n".join(lines))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
