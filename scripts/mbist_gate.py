#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from gate_sim import CHANNEL_NETLIST, ROOT, TOP_NETLIST, SimError, fail, need
from power_workloads import PowerError, bank_models, design_bench, write_cell_models

TESTS = ["mbist_pin", "mbist_reg", "mbist_fault"]
CHANNELS = 4
LANES = 4
RUN_TIMEOUT = 1800

# The bench is SystemVerilog that Icarus cannot compile, so it runs under Verilator. With the kit's
# UDP cell models Verilator ran about 90 cycles a second and the bench failed its reset checks, so the
# cells are modelled from the typical Liberty, as in the power runs. The banks get sign-off's model
# with the fault hook.
VERILATOR_FLAGS = ["--cc", "--exe", "--main", "--build", "--timing", "--top-module", "sfc_tb",
                   "--prefix", "Vbench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique",
                   "--x-assign", "unique", "--output-split", "20000", "--output-split-cfuncs", "2000",
                   "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "-o", "bench"]


def digest(paths, command):
    sums = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        sums.update(Path(path).read_bytes())
    return sums.hexdigest()


def build(netlists, work, jobs):
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    write_cell_models(netlists, cells)
    _, bench_files, _ = design_bench()
    sources = [cells] + [need(path) for path in bank_models()] + [need(path) for path in netlists]
    sources += [need(path) for path in bench_files]
    objects = work / "obj"
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--Mdir", str(objects)]
    command += [str(Path(path).resolve()) for path in sources]

    # an unchanged bench is not rebuilt
    stamp = work / "build.sha256"
    binary = objects / "bench"
    key = digest(sources, command)
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        return binary, False
    stamp.unlink(missing_ok=True)
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(work / "build.log", "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        raise SimError(f"the gate-level bench did not build, see {work / 'build.log'}")
    stamp.write_text(key + "\n")
    return binary, True


def simulate(binary, test, work, plusargs):
    log = work / f"{test}.log"
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+2", f"+test={test}",
               f"+period_ns={design_bench()[2]}"] + [f"+{arg}" for arg in plusargs]
    Path(str(log) + ".cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=RUN_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return log, None, time.time() - started
    return log, code, time.time() - started


def judge(test, log, code):
    text = log.read_text()
    lines = text.splitlines()
    problems = []
    if code is None:
        problems.append(f"ran over {RUN_TIMEOUT} s")
    elif code != 0:
        problems.append(f"exit status {code}")
    errors = [line for line in lines if line.startswith(("ERROR", "%Error"))]
    problems += errors[:5]
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS line")
    marches = len(re.findall(r"^march finished in cycle \d+$", text, re.M))
    figure = re.search(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
    detail = f"{marches} marches"

    if test in ("mbist_pin", "mbist_reg"):
        if not figure:
            problems.append("no FIGURE mbist_cycles line")
        else:
            detail += f", test time {figure.group(1)} cycles"
    if test == "mbist_fault":
        seen = {}
        for match in re.finditer(r"^lane fault channel (\d) lane (\d) port ([AB]) stuck at ([01]): "
                                 r"mbist_fail (\S+), STATE\d lane flags (\S+)$", text, re.M):
            channel, lane = int(match.group(1)), int(match.group(2))
            seen[(channel, lane)] = (match.group(5), match.group(6))
        for channel in range(CHANNELS):
            for lane in range(LANES):
                want = format(1 << lane, "04b")
                if (channel, lane) not in seen:
                    problems.append(f"no march with a fault in channel {channel} lane {lane}")
                elif seen[(channel, lane)] != ("1", want):
                    problems.append(f"fault in channel {channel} lane {lane}: mbist_fail "
                                    f"{seen[(channel, lane)][0]}, lane flags {seen[(channel, lane)][1]}, "
                                    f"expected 1 and {want}")
        if not re.search(r"^no fault: checking lane flags$", text, re.M):
            problems.append("no march on whole banks")
        detail += f", {len(seen)} of {CHANNELS * LANES} lanes faulted alone"
    return problems, detail


def main():
    parser = argparse.ArgumentParser(description="memory BIST runs of the bench on the gate-level netlists")
    parser.add_argument("--top", default=TOP_NETLIST, help="ramus_sfc netlist")
    parser.add_argument("--channel", default=CHANNEL_NETLIST, help="sfc_channel netlist")
    parser.add_argument("--out", default=ROOT / "build/mbist/gate", help="folder of the run logs")
    parser.add_argument("--bench", default=ROOT / "build/mbist/bench", help="folder of the built bench")
    parser.add_argument("--tests", nargs="+", default=TESTS, choices=TESTS)
    parser.add_argument("--plusarg", action="append", default=[], help="bench plusarg without the +")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    netlists = [need(args.channel), need(args.top)]
    print(f"netlists: {netlists[1]}, {netlists[0]}")
    started = time.time()
    try:
        binary, built = build(netlists, Path(args.bench), args.jobs)
    except (SimError, PowerError) as error:
        print(f"FAIL build {error}")
        print("MBIST GATE FAIL")
        return 1
    print(f"bench {'built' if built else 'unchanged'} in {time.time() - started:.0f} s")
    if args.plusarg:
        print("plusargs: " + " ".join(f"+{arg}" for arg in args.plusarg))

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = list(pool.map(lambda test: (test,) + simulate(binary, test, work, args.plusarg), args.tests))
    failures = 0
    for test, log, code, seconds in runs:
        problems, detail = judge(test, log, code)
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL {test}: {problem}")
        else:
            print(f"PASS {test}: {detail} ({seconds:.0f} s, {log})")
    print("MBIST GATE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SimError, PowerError, OSError) as error:
        fail(error)
