#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIGURES = ("bench_sample_cycles", "bench_latency_cycles")


class FigureError(Exception):
    pass


def read_figures(path):
    # sign-off's report.json, or a bench log with FIGURE lines
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing {path}")
    text = path.read_text()
    figures = {}
    if path.suffix == ".json":
        try:
            figures = json.loads(text).get("figures") or {}
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: {error}") from None
    else:
        for line in text.splitlines():
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                figures["bench_" + match.group(1)] = match.group(2)
    values = {}
    for name in FIGURES:
        if name not in figures:
            raise FigureError(f"{path}: no figure {name}")
        try:
            values[name] = float(figures[name])
        except (TypeError, ValueError):
            raise FigureError(f"{path}: figure {name} is '{figures[name]}'") from None
    return values


def goals(limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    found = {goal["figure"]: goal["max"] for goal in limits.get("goal", []) if "max" in goal}
    missing = [name for name in FIGURES if name not in found]
    if missing:
        raise FigureError(f"{limits_path}: no goal for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="sample rate and latency of the full_load run")
    parser.add_argument("source", help="report.json of a sign-off run, or the full_load bench log")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "ramus_sfc.limits.toml"))
    parser.add_argument("--design", default=str(ROOT / "designs" / "ramus_sfc.json"))
    args = parser.parse_args()
    try:
        values = read_figures(args.source)
        limit = goals(args.limits)
        period_ns = json.loads(Path(args.design).read_text())["clocks"][0]["period_ns"]
    except (FigureError, OSError, KeyError, IndexError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    clock_hz = 1e9 / period_ns
    cycles = values["bench_sample_cycles"]
    latency = values["bench_latency_cycles"]
    rows = [
        ("sample interval", f"{cycles:.2f} cycles", f"at most {limit['bench_sample_cycles']:g} cycles"),
        ("samples per channel", f"{clock_hz / cycles / 1e6:.3f} MS/s",
         f"at least {clock_hz / limit['bench_sample_cycles'] / 1e6:.3f} MS/s"),
        ("latency, strobe to corr_valid", f"{latency:.0f} cycles, {latency * period_ns:.1f} ns",
         f"at most {limit['bench_latency_cycles']:g} cycles, {limit['bench_latency_cycles'] * period_ns:.1f} ns"),
    ]
    print(f"clock {clock_hz / 1e6:.1f} MHz ({period_ns} ns), from {args.source}")
    print(f"{'figure':<30} {'measured':<24} limit")
    for name, measured, bound in rows:
        print(f"{name:<30} {measured:<24} {bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
