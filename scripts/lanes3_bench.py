#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_workloads import PowerError, bank_models, write_cell_models

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "ramus_sfc.json"
TEST = "lanes3"
BUILD_TIMEOUT = 1200
RUN_TIMEOUT = 300

# The top instantiates its channels without a parameter, so the channel's default changes with the
# top's localparam.
LANES_LINES = {
    "ramus_sfc.sv": ("  localparam int LANES = 4;", "  localparam int LANES = 3;"),
    "sfc_channel.sv": ("  parameter int LANES = 4", "  parameter int LANES = 3"),
}

# Sign-off's bench build, with the C++ at -O0. The run takes well under a second, and -O1 made the
# build three times as long.
VERILATOR_FLAGS = ["--cc", "--exe", "--main", "--build", "--timing", "--timescale", "1ns/1ps",
                   "--prefix", "Vbench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique", "--output-split", "5000",
                   "--output-split-cfuncs", "500", "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0",
                   "-o", "bench"]


class BenchError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise BenchError(f"missing file {path}")
    return path


def copy_design(design, work, patch):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    files = []
    for name in design["files"]:
        source = need(ROOT / name)
        lines = source.read_text().split("\n")
        if source.name in LANES_LINES:
            old, new = LANES_LINES[source.name]
            if lines.count(old) != 1:
                raise BenchError(f"{name}: '{old.strip()}' found {lines.count(old)} times, not once")
            lines = [new if line == old else line for line in lines]
        copy = rtl / source.name
        copy.write_text("\n".join(lines))
        files.append(copy)

    if patch:
        command = ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(work),
                   "-i", str(need(patch).resolve())]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise BenchError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        print(f"patched: {result.stdout.strip()}")
    return files


def build(design, files, work, jobs):
    cells = work / "cells.v"
    write_cell_models(files, cells)
    bench = design["bench"]
    sources = [cells] + [need(path) for path in bank_models()] + files
    sources += [need(ROOT / name) for name in bench["files"]]
    objects = work / "obj"
    command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", bench["top"], "-j", str(jobs),
                                                 "--Mdir", str(objects)]
    command += [str(path.resolve()) for path in sources]

    # an unchanged bench is not rebuilt
    sums = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        sums.update(path.read_bytes())
    key = sums.hexdigest()
    stamp = work / "build.sha256"
    binary = objects / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        return binary, False

    stamp.unlink(missing_ok=True)
    if objects.exists():
        shutil.rmtree(objects)
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    log = work / "build.log"
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=BUILD_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        raise BenchError(f"the build ran over {BUILD_TIMEOUT} s, see {log}")
    if code != 0 or not binary.is_file():
        raise BenchError(f"the bench did not build, see {log}")
    stamp.write_text(key + "\n")
    return binary, True


def simulate(binary, work, period_ns):
    log = work / f"{TEST}.log"
    command = [str(binary), "+verilator+seed+1", f"+test={TEST}", f"+period_ns={period_ns}"]
    Path(str(log) + ".cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=RUN_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        code = None
    return log, code, time.time() - started


# a pass needs BENCH PASS, and no BENCH FAIL, error or crash
def judge(log, code):
    lines = log.read_text().splitlines()
    problems = []
    if code is None:
        problems.append(f"ran over {RUN_TIMEOUT} s")
    elif code != 0:
        problems.append(f"exit status {code}")
    problems += [line for line in lines if line.startswith("ERROR") or "%Error" in line][:5]
    if "BENCH FAIL" in lines:
        problems.append("BENCH FAIL")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS line")
    played = [line for line in lines if line.startswith("played ")]
    return problems, played[0] if played else ""


def main():
    parser = argparse.ArgumentParser(description="the bench's lanes3 run on a copy of the RTL with three lanes")
    parser.add_argument("--out", type=Path, default=ROOT / "build/lanes3/design", help="folder of the copy and run")
    parser.add_argument("--patch", type=Path, help="patch applied to the copy, from the project's root (-p1)")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = args.out
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(DESIGN.read_text())

    started = time.time()
    try:
        files = copy_design(design, work, args.patch)
        binary, built = build(design, files, work, args.jobs)
    except (BenchError, PowerError, OSError) as error:
        print(f"FAIL build: {error}")
        print("LANES3 FAIL")
        return 1
    print(f"bench {'built' if built else 'unchanged'} in {time.time() - started:.0f} s")

    log, code, seconds = simulate(binary, work, design["clocks"][0]["period_ns"])
    problems, played = judge(log, code)
    for problem in problems:
        print(f"FAIL {TEST}: {problem}")
    if not problems:
        print(f"PASS {TEST}: {played} ({seconds:.1f} s, {log})")
    print("LANES3 " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
