#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True

from gate_sim import CHANNEL_NETLIST, ROOT, TOP_NETLIST, SimError, compile_bench, fail, run_bench


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a gate netlist")
    parser.add_argument("level", choices=["sfc_channel", "ramus_sfc"])
    parser.add_argument("--channel", default=CHANNEL_NETLIST, help="sfc_channel netlist")
    parser.add_argument("--top", default=TOP_NETLIST, help="ramus_sfc netlist")
    parser.add_argument("--out", help="work folder (default build/sim/LEVEL/reset)")
    args = parser.parse_args()
    out = Path(args.out) if args.out else ROOT / "build/sim" / args.level / "reset"
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    netlists = [args.channel] + ([args.top] if args.level == "ramus_sfc" else [])
    try:
        image = compile_bench(ROOT / "tb/gate/reset_tb.sv", netlists, "reset_tb", out,
                              defines=["TOP_RAMUS"] if args.level == "ramus_sfc" else [])
        log = run_bench(image, out)
    except SimError as error:
        print(f"FAIL simulation {error}")
        return 1

    results = re.findall(r"^(PASS|FAIL) (.*)$", log, flags=re.M)
    if not results:
        print(f"FAIL simulation no result lines in {out / 'sim.log'}")
        return 1
    for verdict, text in results:
        print(f"{verdict} {text}")
    failures = sum(verdict == "FAIL" for verdict, _ in results)
    print(f"{args.level} reset: {len(results) - failures} passed, {failures} failed "
          f"({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SimError as error:
        fail(error)
