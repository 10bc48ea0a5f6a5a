#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

from ir_map import MapError, nominal, rail_of, read_voltages


def rails(names, level):
    files = {}
    for name in names:
        path = Path(name)
        rail = rail_of(path)
        if rail in files:
            raise MapError(f"{level}: two files for {rail}, {files[rail]} and {path}")
        files[rail] = path
    return files


def drops(path, supply):
    points, instances = read_voltages(path)
    return numpy.abs(points[:, 2] - nominal(rail_of(path), supply)), instances


def main():
    parser = argparse.ArgumentParser(description="static drop from the taps to a partition's worst cell")
    parser.add_argument("--top", nargs="+", required=True, help="the top's NET.voltage.csv files")
    parser.add_argument("--channel", nargs="+", required=True, help="the partition's NET.voltage.csv files")
    parser.add_argument("--partitions", required=True, help="regular expression of the partition instances")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the typical corner, V")
    parser.add_argument("--scale", type=float, required=True, help="power of the limit over full-load power")
    parser.add_argument("--limit", type=float, required=True, help="limit of the summed drop, % of the supply")
    args = parser.parse_args()
    failures = 0
    try:
        partitions = re.compile(args.partitions)
        top = rails(args.top, "top")
        channel = rails(args.channel, "channel")
        for rail in sorted(top.keys() ^ channel.keys()):
            missing, present = ("channel", top) if rail in top else ("top", channel)
            raise MapError(f"{rail}: {present[rail]} has no {missing} file to pair with")

        for rail in sorted(top):
            drop, instances = drops(top[rail], args.supply)
            rows = [number for number, name in enumerate(instances) if partitions.search(name)]
            if not rows:
                raise MapError(f"{top[rail]}: no row of an instance matching '{args.partitions}'")
            worst = max(rows, key=lambda number: drop[number])
            top_drop = drop[worst]
            channel_drop = drops(channel[rail], args.supply)[0].max()

            # the drop is linear in the current at a fixed supply, so it scales with the power
            full_load = 100 * (top_drop + channel_drop) / args.supply
            scaled = full_load * args.scale
            print(f"{rail}: top at {instances[worst]} {top_drop * 1e3:.3f} mV "
                  f"({100 * top_drop / args.supply:.3f} %) + channel {channel_drop * 1e3:.3f} mV "
                  f"({100 * channel_drop / args.supply:.3f} %) = {full_load:.3f} % at full load, "
                  f"{scaled:.3f} % at {args.scale:g} times, limit {args.limit} %")
            if scaled > args.limit:
                print(f"FAIL {rail}: {scaled:.3f} % at {args.scale:g} times full-load power is over "
                      f"the limit of {args.limit} %")
                failures += 1
    except (MapError, OSError, re.error) as error:
        print(f"FAIL {error}")
        failures += 1
    print("IR BUDGET FAIL" if failures else "IR BUDGET PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
