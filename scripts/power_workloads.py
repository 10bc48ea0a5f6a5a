#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "ramus_sfc.json"
TOP = "ramus_sfc"
CHANNEL = "sfc_channel"
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SCOPE = "sfc_tb/dut"
SIM_SCOPE = ("TOP", "sfc_tb", "dut")

READ_RATIO_LIMIT = 0.35
IDLE_RATIO_LIMIT = 0.15
COVERAGE_LIMIT = 0.95
PARASITIC_LIMIT = 0.95


class PowerError(Exception):
    pass


def kit_paths():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    sram = pdk / "libs.ref" / "sg13g2_sram"
    return {
        "cell_lib": platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        "bank_lib": sram / "lib" / f"{BANK}_typ_1p20V_25C.lib",
    }


def bank_models():
    # the bank's simulation model is the one that sign-off is configured with
    config = tomllib.loads((ROOT / "signoff" / f"{TOP}.toml").read_text())
    for macro in config.get("macro", []):
        if macro.get("name") == BANK and "model" in macro:
            models = macro["model"] if isinstance(macro["model"], list) else [macro["model"]]
            return [ROOT / os.path.expandvars(model) for model in models]
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    return [sram / "verilog" / f"{BANK}.v", sram / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"missing {what}: {path}")
    return path


# liberty reading

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<complex>(?P<cname>\w+)\s*\((?P<cvalue>[^()]*)\)\s*;)
  | (?P<simple>(?P<sname>\w+)\s*:\s*(?P<svalue>"[^"]*"|[^;\n]*?)\s*(;|\n))
  | (?P<space>\s+)
""", re.VERBOSE)


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", " ", text)
    root = {"type": "root", "args": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise PowerError(f"{path}: cannot read Liberty near line {line}")
        position = match.end()
        if match.group("open"):
            group = {"type": match.group("group"), "args": match.group("args").strip().strip('"'),
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise PowerError(f"{path}: unbalanced braces")
        elif match.group("complex"):
            stack[-1]["attrs"].setdefault(match.group("cname"), match.group("cvalue").strip())
        elif match.group("simple"):
            stack[-1]["attrs"][match.group("sname")] = match.group("svalue").strip().strip('"')
    if len(stack) != 1:
        raise PowerError(f"{path}: unbalanced braces at the end")
    library = next((group for group in root["children"] if group["type"] == "library"), None)
    if library is None:
        raise PowerError(f"{path}: no library group")
    return {group["args"]: group for group in library["children"] if group["type"] == "cell"}


# liberty boolean functions to verilog, fully parenthesized

def liberty_expression(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PowerError(f"cannot read function '{text}'")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def operand():
        token = peek()
        if token is None:
            raise PowerError(f"function '{text}' ends early")
        if token == "!":
            take()
            result = f"(~{operand()})"
        elif token == "(":
            take()
            result = either()
            if take() != ")":
                raise PowerError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            take()
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            take()
            result = names.get(token, token)
        else:
            raise PowerError(f"unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    # a space between two operands is an AND
    def both():
        result = exclusive()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                result = f"({result} & {exclusive()})"
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                result = f"({result} & {exclusive()})"
            else:
                return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if peek() is not None:
        raise PowerError(f"cannot read function '{text}' past '{peek()}'")
    return result


def cell_model(name, cell):
    pins = [group for group in cell["children"] if group["type"] == "pin"]
    if any(group["type"] == "bus" for group in cell["children"]):
        raise PowerError(f"{name}: bus pins are not modelled")
    ports = []
    declarations = []
    internal = {}
    for pin in pins:
        direction = pin["attrs"].get("direction", "")
        if direction in ("input", "output"):
            ports.append(pin["args"])
            declarations.append(f"  {direction} {pin['args']};")
    body = []
    storage = [group for group in cell["children"] if group["type"] in ("ff", "latch", "statetable")]
    if len(storage) > 1:
        raise PowerError(f"{name}: more than one storage group")
    for group in storage:
        attrs = group["attrs"]
        if group["type"] == "statetable":
            body += gate_latch(name, cell, group, internal)
            continue
        state, state_inverted = [part.strip() for part in group["args"].split(",")]
        internal[state] = state
        internal[state_inverted] = f"(~{state})"
        body.append(f"  reg {state};")
        if group["type"] == "ff":
            clock = liberty_expression(attrs["clocked_on"], internal)
            data = liberty_expression(attrs["next_state"], internal)
            body.append(f"  wire clock_edge = {clock};")
            events = ["posedge clock_edge"]
            branches = []
            for kind, level in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in attrs:
                    body.append(f"  wire {kind} = {liberty_expression(attrs[kind], internal)};")
                    events.append(f"posedge {kind}")
                    branches.append(f"if ({kind}) {state} <= {level};")
            branches.append(f"{state} <= {data};")
            body.append(f"  always @({' or '.join(events)}) " + " else ".join(branches))
        else:
            enable = liberty_expression(attrs["enable"], internal)
            data = liberty_expression(attrs["data_in"], internal)
            branches = []
            for kind, level in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in attrs:
                    branches.append(f"if ({liberty_expression(attrs[kind], internal)}) {state} = {level};")
            branches.append(f"if ({enable}) {state} = {data};")
            body.append("  always_latch " + " else ".join(branches))
    for pin in pins:
        attrs = pin["attrs"]
        if attrs.get("direction") != "output":
            continue
        function = attrs.get("function", attrs.get("state_function"))
        if function is None:
            raise PowerError(f"{name}: output {pin['args']} has no function")
        value = liberty_expression(function, internal)
        if "three_state" in attrs:
            value = f"({liberty_expression(attrs['three_state'], internal)}) ? 1'bz : {value}"
        body.append(f"  assign {pin['args']} = {value};")
    text = [f"module {name} ({', '.join(ports)});"] + declarations + body
    text.append("endmodule")
    return "\n".join(text) + "\n"


def gate_latch(name, cell, table, internal):
    # Only the integrated clock gate is read from a state table: the node follows the OR of the
    # enables while the clock is low and holds while it is high.
    inputs, node = [part.strip().strip('"') for part in table["args"].split(",")]
    inputs = inputs.split()
    clocks = [group["args"] for group in cell["children"]
              if group["type"] == "pin" and group["attrs"].get("clock") == "true"]
    if "clock_gating_integrated_cell" not in cell["attrs"] or len(clocks) != 1 or clocks[0] not in inputs:
        raise PowerError(f"{name}: state table of a cell that is no clock gate")
    clock = clocks[0]
    enables = [pin for pin in inputs if pin != clock]
    for row in table["attrs"].get("table", "").split(","):
        fields = row.replace(":", " : ").split()
        if not fields:
            continue
        values = dict(zip(inputs, fields[:len(inputs)]))
        result = fields[-1]
        if values[clock] == "H":
            expected = "N"
        elif any(values[pin] == "H" for pin in enables):
            expected = "H"
        elif all(values[pin] == "L" for pin in enables):
            expected = "L"
        else:
            expected = result
        if result != expected:
            raise PowerError(f"{name}: state table row '{row.strip()}' is not a clock gate latch")
    internal[node] = node
    return [f"  reg {node};",
            f"  always_latch if (~{clock}) {node} = {' | '.join(enables)};"]


def netlist_cells(paths):
    names = set()
    for path in paths:
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\S", Path(path).read_text(), re.MULTILINE):
            names.add(match.group(1))
    return sorted(names)


def write_cell_models(netlists, out):
    cells = read_liberty(kit_paths()["cell_lib"])
    used = netlist_cells(netlists)
    missing = [name for name in used if name not in cells]
    if missing:
        raise PowerError("cells without Liberty: " + " ".join(missing))
    text = ["`timescale 1ns/1ps"]
    text += [cell_model(name, cells[name]) for name in used]
    out.write_text("\n".join(text))
    return used


# gate-level bench

def design_bench():
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    return bench["top"], [ROOT / name for name in bench["files"]], design["clocks"][0]["period_ns"]


def build_bench(netlists, work, jobs):
    top, bench_files, _ = design_bench()
    cells = work / "cells.v"
    used = write_cell_models(netlists, cells)
    models = [cells.resolve()] + [need(path, "bank model").resolve() for path in bank_models()]
    netlists = [need(path, "netlist").resolve() for path in netlists]
    bench_files = [need(path, "bench source").resolve() for path in bench_files]
    main = need(ROOT / "tb" / "gate" / "power_main.cpp", "bench harness")

    # Cell and bank models are not dumped, only the nets between them. The bench stays on, because
    # tracing off in its file also drops the instance of the top below it.
    config = work / "trace.vlt"
    config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in models))
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--timing",
               "--trace-saif", "--trace-underscore", "--top-module", top, "--prefix", "Vbench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--output-split-ctrace", "2000", "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(objects), "-o", "bench"]
    command += [str(path) for path in [config] + models + netlists + bench_files + [main]]
    log = work / "build.log"
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    binary = objects / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise PowerError(f"gate-level bench did not build, see {log}")
    return binary, used


def run_bench(binary, workload, log, saif=None, until_ns=None):
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+2", f"+test={workload}"]
    if saif:
        command += [f"+saif={saif}", f"+saif_until_ns={until_ns}"]
    command.append(f"+period_ns={design_bench()[2]}")
    Path(str(log) + ".cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                timeout=3600)
    return result.returncode


def read_bench_log(path):
    path = need(path, "bench log")
    lines = path.read_text().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    passed = "BENCH PASS" in (line.strip() for line in lines) and not any(
        line.strip() == "BENCH FAIL" or line.startswith("ERROR") or line.startswith("%Error")
        for line in lines)
    return passed, figures


# saif window: activity up to the end of the window less activity up to its start

SAIF_NET = re.compile(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def read_saif(path):
    path = need(path, "SAIF")
    header = {}
    nets = {}
    groups = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            groups.append(stripped[len("(INSTANCE "):].strip())
        elif stripped == "(NET":
            groups.append(None)
        elif stripped == ")":
            if groups:
                groups.pop()
        elif stripped.startswith("(TIMESCALE "):
            header["timescale"] = stripped[len("(TIMESCALE "):-1].strip()
        elif stripped.startswith("(DURATION "):
            header["duration"] = int(stripped[len("(DURATION "):-1])
        elif stripped.startswith("("):
            match = SAIF_NET.match(line)
            if match and groups and groups[-1] is None:
                scope = tuple(group for group in groups if group is not None)
                nets[(scope, match.group(1))] = (int(match.group(3)), int(match.group(4)))
            elif not re.match(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER)\b", stripped):
                raise PowerError(f"{path}: cannot read '{stripped[:80]}'")
        elif stripped and not stripped.startswith("//"):
            raise PowerError(f"{path}: cannot read '{stripped[:80]}'")
    if "duration" not in header or "timescale" not in header:
        raise PowerError(f"{path}: no DURATION or TIMESCALE")
    return header, nets


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,;:=#]|\S")


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "x" * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [None if bit in "xXzZ" else bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.directions = {}
        self.instances = []


def read_netlists(paths):
    # each module's bus ranges and its instances with the bits on every pin, most significant first
    modules = {}
    for path in paths:
        tokens = VERILOG_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL))
        statement = []
        module = None
        for token in tokens:
            if token == "endmodule":
                module = None
                statement = []
                continue
            statement.append(token)
            if token != ";":
                continue
            words, statement = statement[:-1], []
            if not words:
                continue
            if words[0] == "module":
                module = modules[words[1]] = Module(words[1])
            elif module is None:
                raise PowerError(f"{path}: statement outside a module: {' '.join(words[:6])}")
            elif words[0] in ("input", "output", "inout", "wire", "reg", "tri"):
                names = declaration_range(module, words[1:], path)
                if words[0] != "wire":
                    module.ports += names
                    module.directions.update((name, words[0]) for name in names)
            elif words[0] == "assign" or words[0].startswith("`"):
                continue
            else:
                module.instances.append(read_instance(words, path))
    return modules


def declaration_range(module, words, path):
    bits = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise PowerError(f"{path}: cannot read range in '{' '.join(words[:8])}'")
        bits = (int(words[1]), int(words[3]))
        words = words[5:]
    names = [word.lstrip("\\") for word in words if word != ","]
    for name in names:
        module.ranges[name] = bits
    return names


def read_instance(words, path):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise PowerError(f"{path}: cannot read instance '{' '.join(words[:6])}'")
    master, name = words[0], words[1].lstrip("\\")
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise PowerError(f"{path}: {name}: only named pin connections are read")
        pin = words[position + 1].lstrip("\\")
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = words[position + 3:end]
        position = end + 1
    return master, name, pins


def expression_bits(module, words, path):
    bits = []
    position = 0

    def one():
        nonlocal position
        word = words[position]
        position += 1
        if word == "{":
            inner = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                inner += one()
            position += 1
            return inner
        if "'" in word:
            return [("const", bit) for bit in constant_bits(word)]
        name = word.lstrip("\\")
        if position < len(words) and words[position] == "[":
            if words[position + 2] == "]":
                index = int(words[position + 1])
                position += 3
                return [("net", f"{name}[{index}]")]
            high, low = int(words[position + 1]), int(words[position + 3])
            position += 5
            step = -1 if high >= low else 1
            return [("net", f"{name}[{index}]") for index in range(high, low + step, step)]
        declared = module.ranges.get(name)
        if declared is None:
            return [("net", name)]
        high, low = declared
        step = -1 if high >= low else 1
        return [("net", f"{name}[{index}]") for index in range(high, low + step, step)]

    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        bits += one()
    return bits


def window_saif(start_path, end_path, out, netlists, start_ns, end_ns):
    start_header, start_nets = read_saif(start_path)
    end_header, end_nets = read_saif(end_path)
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", end_header["timescale"])
    if not match or start_header["timescale"] != end_header["timescale"]:
        raise PowerError(f"SAIF timescales '{start_header['timescale']}' and '{end_header['timescale']}'")
    tick_ns = int(match.group(1)) * units[match.group(2)]
    for header, limit in ((start_header, start_ns), (end_header, end_ns)):
        if abs(header["duration"] * tick_ns - limit) > 1e-3:
            raise PowerError(f"SAIF ends at {header['duration'] * tick_ns} ns, not at {limit} ns")
    duration = end_header["duration"] - start_header["duration"]

    # net activity in the window, by module instance
    activity = {}
    for key, (high, toggles) in end_nets.items():
        if key not in start_nets:
            raise PowerError(f"{'/'.join(key[0])}/{key[1]} is in the end SAIF only")
        start_high, start_toggles = start_nets[key]
        scope, net = key
        activity[(scope, net.replace("\\", ""))] = (high - start_high, toggles - start_toggles)

    # Only the netlists' nets are dumped. Each cell pin takes the activity of the net on it, in the
    # scope of the module instance that holds the cell.
    modules = read_netlists(netlists)
    if TOP not in modules:
        raise PowerError(f"no module {TOP} in the netlists")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {end_header['timescale']})", f"(DURATION {duration})"]
    counts = {"pins": 0, "constant": 0, "missing": 0, "open": 0}
    missing = []

    def emit(module, scope, depth):
        for master, name, pins in module.instances:
            if master in modules:
                lines.append(" " * depth + f"(INSTANCE {saif_name(name)}")
                emit(modules[master], scope + (name,), depth + 1)
                lines.append(" " * depth + ")")
                continue
            entries = []
            for pin, words in pins.items():
                bits = expression_bits(module, words, module.name)
                if not bits:
                    counts["open"] += 1
                    continue
                for offset, (kind, value) in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if kind == "const":
                        if value is None:
                            counts["missing"] += 1
                            continue
                        high, toggles = (duration if value == "1" else 0), 0
                        counts["constant"] += 1
                    elif (scope, value) in activity:
                        high, toggles = activity[(scope, value)]
                    else:
                        counts["missing"] += 1
                        if len(missing) < 50:
                            missing.append("/".join(scope + (value,)))
                        continue
                    counts["pins"] += 1
                    entries.append(f"({saif_name(pin_name)} (T0 {duration - high}) (T1 {high}) "
                                   f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))")
            if entries:
                lines.append(" " * depth + f"(INSTANCE {saif_name(name)}")
                lines.append(" " * depth + " (NET")
                lines.extend(" " * depth + "  " + entry for entry in entries)
                lines.append(" " * depth + " )")
                lines.append(" " * depth + ")")

    # the top's ports are pins of the design too
    parts = SCOPE.split("/")
    lines += [f"(INSTANCE {part}" for part in parts]
    top = modules[TOP]
    ports = []
    for port in top.ports:
        for kind, bit in expression_bits(top, [port], TOP):
            if (SIM_SCOPE, bit) not in activity:
                counts["missing"] += 1
                missing.append("/".join(SIM_SCOPE + (bit,)))
                continue
            high, toggles = activity[(SIM_SCOPE, bit)]
            counts["pins"] += 1
            ports.append(f"({saif_name(bit)} (T0 {duration - high}) (T1 {high}) "
                         f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))")
    if ports:
        lines.append(" (NET")
        lines.extend("  " + entry for entry in ports)
        lines.append(" )")
    emit(top, SIM_SCOPE, len(parts))
    lines += [")"] * len(parts)
    lines.append(")")
    out.write_text("\n".join(lines) + "\n")
    return counts, missing


# the reader finds no instance whose dots are escaped
def saif_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


# power analysis

def analyse(workload, saif, work, args, scenario="", instances=None):
    stem = f"{workload}.{scenario}" if scenario else workload
    report = work / f"{stem}.power.rpt"
    report.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "POWER_CELL_LIB": str(kit_paths()["cell_lib"]),
        "POWER_BANK_LIB": str(kit_paths()["bank_lib"]),
        "POWER_TOP_NETLIST": str(args.top_netlist),
        "POWER_CHANNEL_NETLIST": str(args.channel_netlist),
        "POWER_TOP_SPEF": "" if args.dev else str(args.top_spef),
        "POWER_CHANNEL_SPEF": "" if args.dev else str(args.channel_spef),
        "POWER_SDC": str(ROOT / "constraints" / f"{TOP}_func.sdc"),
        "POWER_SAIF": str(saif),
        "POWER_SCOPE": SCOPE,
        "POWER_WORKLOAD": workload,
        "POWER_REPORT": str(report),
        "POWER_SCENARIO": scenario,
        "POWER_INSTANCES": str(instances) if instances else "",
    })
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "scripts" / "power_report.tcl")]
    log = work / f"{stem}.sta.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not report.is_file() or (instances and not Path(instances).is_file()):
        raise PowerError(f"power analysis of {stem} failed, see {log}")
    return report


def read_power_report(path):
    path = need(path, "power report")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise PowerError(f"{path}:{number}: cannot read '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            values[fields[0]] = fields[1]
    wanted = ["annotated_pins", "pins", "total_mw", "macro_mw", "parasitics"]
    missing = [key for key in wanted if key not in values]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)}")
    return values


# verdict

def judge(benches, reports, development=False):
    rows = []
    failures = []
    results = {}
    for workload in ("full_load", "read", "idle"):
        try:
            if workload not in benches:
                raise PowerError("no bench log given")
            passed, figures = read_bench_log(benches[workload])
            if not passed:
                failures.append(f"{workload}: the bench did not pass ({benches[workload]})")
            if "load_start_ns" not in figures or "load_end_ns" not in figures:
                failures.append(f"{workload}: the bench printed no load window")
            if workload not in reports:
                raise PowerError("no power report")
            power = read_power_report(reports[workload])
        except PowerError as error:
            failures.append(f"{workload}: {error}")
            continue
        coverage = power["annotated_pins"] / power["pins"] if power["pins"] else 0.0
        if coverage < COVERAGE_LIMIT:
            failures.append(f"{workload}: activity of {coverage:.1%} of the pins from simulation, "
                            f"below {COVERAGE_LIMIT:.0%}")
        if power["parasitics"] == "none":
            if not development:
                failures.append(f"{workload}: no parasitics were read")
        elif power.get("parasitic_coverage", 0.0) < PARASITIC_LIMIT:
            failures.append(f"{workload}: parasitics on {power.get('parasitic_coverage', 0.0):.1%} "
                            f"of the nets, below {PARASITIC_LIMIT:.0%}")
        cells = power["total_mw"] - power["macro_mw"]
        results[workload] = {"total_mw": power["total_mw"], "macro_mw": power["macro_mw"],
                             "cells_mw": cells, "coverage": coverage,
                             "window_ns": [figures.get("load_start_ns"), figures.get("load_end_ns")]}
        rows.append((workload, power["total_mw"], cells, power["macro_mw"], coverage))

    ratios = {}
    if all(workload in results for workload in ("full_load", "read", "idle")):
        full = results["full_load"]
        if full["total_mw"] <= 0 or full["cells_mw"] <= 0:
            failures.append("full_load: no power")
        else:
            ratios["read_total"] = results["read"]["total_mw"] / full["total_mw"]
            ratios["idle_cells"] = results["idle"]["cells_mw"] / full["cells_mw"]
            if ratios["read_total"] > READ_RATIO_LIMIT:
                failures.append(f"read: {ratios['read_total']:.1%} of full-load power with the banks, "
                                f"above {READ_RATIO_LIMIT:.0%}")
            if ratios["idle_cells"] > IDLE_RATIO_LIMIT:
                failures.append(f"idle: {ratios['idle_cells']:.1%} of full-load standard-cell power, "
                                f"above {IDLE_RATIO_LIMIT:.0%}")

    print(f"{'workload':<10} {'total mW':>9} {'cells mW':>9} {'banks mW':>9} {'annotated':>9}")
    for workload, total, cells, macro, coverage in rows:
        print(f"{workload:<10} {total:>9.3f} {cells:>9.3f} {macro:>9.3f} {coverage:>9.1%}")
    if "read_total" in ratios:
        print(f"read / full_load, with banks      {ratios['read_total']:>6.1%}  limit {READ_RATIO_LIMIT:.0%}")
        print(f"idle / full_load, standard cells  {ratios['idle_cells']:>6.1%}  limit {IDLE_RATIO_LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    if development:
        print("POWER DEVELOPMENT RUN: no parasitics, not a verdict")
    else:
        print("POWER PASS" if not failures else "POWER FAIL")
    return not failures, results, ratios


# breakdown by level, hierarchy and class

SCENARIOS = [
    ("channel_gates", "Channel gates",
     "The clock below each of the four channel gates follows the gate's input clock."),
    ("top_gates", "Top logic gate",
     "The clock below the top's own root gate follows the gate's input clock."),
    ("lane_gates", "Lane gates",
     "The clock below each of the 16 lane gates follows its channel's clock as simulated."),
    ("update_gates", "Update gates",
     "The clock below each channel's update gate follows its channel's clock as simulated."),
    ("register_gates", "Register-bank gates",
     "The clock below the gates that synthesis inserts for enabled register banks follows each "
     "gate's input clock."),
    ("all_gates", "Every clock gate",
     "Every clock pin below any gate runs on every edge of clk."),
    ("enables_held", "Bank port enables",
     "A_MEN, B_MEN and B_REN of every bank are held high, so that port B reads on every edge of "
     "the bank's clock as simulated."),
]
CLASSES = ["clock", "sequential", "combinational", "banks"]
REPORT_CLASSES = {"clock": "clock_mw", "sequential": "sequential_mw",
                  "combinational": "combinational_mw", "banks": "macro_mw"}

# hierarchy groups by instance name at each level
CHANNEL_GROUPS = {"g_lane": "lanes", "u_lane": "lanes", "u_replica": "replica", "u_lms": "update (LMS)",
                  "u_ctrl": "channel control"}
TOP_GROUPS = {"g_channel": "distribution", "u_distribution": "distribution", "u_tracker": "tracker",
              "u_regs": "registers", "u_axi_slave": "AXI slave", "u_mbist": "memory BIST",
              "u_clock_reset": "clock and reset", "u_sample_in": "sample input"}
CHANNEL_OWN = "channel input registers"
TOP_OWN = "top own registers"
PORTS = "output ports"
INPUTS = "input ports"
UNATTRIBUTED = "unattributed"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


def rtl_outputs(module):
    text = strip_comments(need(ROOT / "rtl" / f"{module}.sv", "RTL").read_text())
    return set(re.findall(r"\boutput\s+logic\b\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", text))


def rtl_drivers(parent, groups):
    # The flat netlists name a register after the wire it drives, which is the parent's wire
    # where a submodule's output is connected. Each such wire is charged to that submodule.
    text = strip_comments(need(ROOT / "rtl" / f"{parent}.sv", "RTL").read_text())
    drivers = {}
    pattern = re.compile(r"\b(sfc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(")
    for match in pattern.finditer(text):
        module, instance = match.groups()
        if module == CHANNEL:
            continue
        if instance not in groups:
            raise PowerError(f"rtl/{parent}.sv: no hierarchy group for {instance}")
        body = text[match.end():text.index(");", match.end())]
        outputs = rtl_outputs(module)
        for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if port in outputs:
                for name in re.findall(r"[A-Za-z_]\w*", expression):
                    drivers.setdefault(name, groups[instance])
    return drivers


def liberty_directions(paths):
    directions = {}
    sequential = set()
    gates = set()
    for path in paths:
        for name, cell in read_liberty(path).items():
            if "clock_gating_integrated_cell" in cell["attrs"]:
                gates.add(name)
            pins = directions.setdefault(name, {})
            for group in cell["children"]:
                if group["type"] in ("pin", "bus") and "direction" in group["attrs"]:
                    pins.setdefault(group["args"].split("[")[0], group["attrs"]["direction"])
                if group["type"] in ("ff", "latch", "statetable"):
                    sequential.add(name)
    return directions, sequential, gates


class Hierarchy:
    def __init__(self, netlists, directions, gates):
        self.modules = read_netlists(netlists)
        self.gates = gates
        self.masters = {}
        if TOP not in self.modules:
            raise PowerError(f"no module {TOP} in the netlists")
        top = self.modules[TOP]
        self.parent = {}
        self.outputs = {}
        self.inputs = {}
        self.loads = {}
        self.drivers = {}
        self.groups = {"": (TOP_GROUPS, rtl_drivers(TOP, TOP_GROUPS), TOP_OWN)}

        # channel ports are the top's nets under another name
        channel_drivers = rtl_drivers(CHANNEL, CHANNEL_GROUPS)
        for master, name, pins in top.instances:
            if master not in self.modules:
                continue
            if master != CHANNEL:
                raise PowerError(f"{name}: hierarchy {master} below the top")
            self.groups[name] = (CHANNEL_GROUPS, channel_drivers, CHANNEL_OWN)
            inner = self.modules[master]
            for pin, words in pins.items():
                outer_bits = expression_bits(top, words, TOP)
                inner_bits = expression_bits(inner, [pin], master)
                if len(outer_bits) != len(inner_bits):
                    raise PowerError(f"{name}.{pin}: {len(outer_bits)} bits on a {len(inner_bits)}-bit port")
                for (kind, outer), (_, inner_bit) in zip(outer_bits, inner_bits):
                    if kind == "net":
                        self.join(("", outer), (name, inner_bit))

        for master, name, pins in top.instances:
            if master in self.modules:
                for inner_master, inner_name, inner_pins in self.modules[master].instances:
                    self.add_cell(name, self.modules[master], inner_master, inner_name, inner_pins, directions)
            else:
                self.add_cell("", top, master, name, pins, directions)
        self.port_nets = {self.find(("", bit)) for port in top.ports if top.directions[port] == "output"
                          for _, bit in expression_bits(top, [port], TOP)}
        self.input_nets = {self.find(("", bit)) for port in top.ports if top.directions[port] == "input"
                           for _, bit in expression_bits(top, [port], TOP)}
        self.memo = {}
        self.source_memo = {}
        self.visiting = set()
        self.trees = set()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            net, self.parent[net] = self.parent.get(net, net), root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def add_cell(self, scope, module, master, name, pins, directions):
        if master not in directions:
            raise PowerError(f"{master} has no Liberty")
        full = f"{scope}/{name}" if scope else name
        self.masters[full] = master
        self.outputs[full] = []
        self.inputs[full] = []
        for pin, words in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise PowerError(f"{full}: {master} has no pin {pin} in its Liberty")
            for kind, bit in expression_bits(module, words, module.name):
                if kind != "net":
                    continue
                net = self.find((scope, bit))
                if direction == "output":
                    self.outputs[full].append(net)
                    self.drivers.setdefault(net, []).append(full)
                else:
                    self.inputs[full].append(net)
                    self.loads.setdefault(net, []).append(full)

    # clock gates pass their clock on to what they drive, whatever block they are written in
    def named(self, full):
        if self.masters.get(full) in self.gates:
            return None
        scope, _, name = full.rpartition("/")
        prefixes, drivers, own = self.groups[scope]

        # the tree's buffers carry the names of the clock nets they drive, dots and all
        head = re.sub(r"\[\d+\]$", "", name.split(".")[0])
        if "." in name and head in prefixes:
            lane = re.match(r"g_lane\[\d+\]\.u_lane\.([A-Za-z_]\w*)", name)
            return f"{prefixes[head]}/{lane.group(1)}" if lane else prefixes[head]
        if "$_" in name:
            return drivers.get(re.match(r"[A-Za-z_]\w*", name).group(0), own)
        return None

    # Cells without a hierarchical name share the groups of the cells they drive, one share a load.
    # In the clock tree each load weighs as many registers and banks as it clocks.
    def share(self, cell):
        if cell in self.memo:
            return self.memo[cell]
        if cell in self.visiting:
            return {}, 0.0
        self.visiting.add(cell)
        shares = {}
        total = 0.0
        size = 0.0
        for net in self.outputs.get(cell, []):
            parts = [({PORTS: 1.0}, 1.0)] if net in self.port_nets else []
            for load in self.loads.get(net, []):
                group = self.named(load)
                parts.append(({group: 1.0}, 1.0) if group else self.share(load))
            for part, weight in parts:
                if not part:
                    continue
                weight = weight if cell in self.trees else 1.0
                total += weight
                size += weight
                for name, fraction in part.items():
                    shares[name] = shares.get(name, 0.0) + fraction * weight
        self.visiting.discard(cell)
        result = ({name: value / total for name, value in shares.items()} if total else {}, size)
        self.memo[cell] = result
        return result

    # the other way round, logic shared by the cells that feed it
    def source_share(self, cell):
        if cell in self.source_memo:
            return self.source_memo[cell]
        self.source_memo[cell] = {}
        shares = {}
        count = 0
        for net in self.inputs.get(cell, []):
            parts = [{INPUTS: 1.0}] if net in self.input_nets else []
            for driver in self.drivers.get(net, []):
                group = self.named(driver)
                parts.append({group: 1.0} if group else self.source_share(driver))
            for part in parts:
                if part:
                    count += 1
                    for name, fraction in part.items():
                        shares[name] = shares.get(name, 0.0) + fraction
        result = {name: value / count for name, value in shares.items()} if count else {}
        self.source_memo[cell] = result
        return result

    def split_by_sources(self, cell):
        if self.named(cell) or cell in self.trees:
            return self.split(cell)
        return self.source_share(cell) or self.split(cell)

    def split(self, cell):
        group = self.named(cell)
        if group:
            return {group: 1.0}
        result = self.share(cell)[0]
        if result:
            return result

        # cells that drive nothing (dummy clock loads, antenna diodes, tie cells left open) go with
        # the driver of their inputs
        shares = {}
        for net in self.inputs.get(cell, []):
            for driver in self.drivers.get(net, []):
                part = {self.named(driver): 1.0} if self.named(driver) else self.share(driver)[0]
                for group, weight in part.items():
                    shares[group] = shares.get(group, 0.0) + weight
        total = sum(shares.values())
        return {group: weight / total for group, weight in shares.items()} if total else {UNATTRIBUTED: 1.0}


def read_cells(path):
    cells = []
    for number, line in enumerate(need(path, "instance power").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise PowerError(f"{path}:{number}: cannot read '{line[:80]}'")
        try:
            cells.append((fields[0], fields[1], fields[2] == "1",
                          float(fields[3]) * 1e3, float(fields[4]) * 1e3, float(fields[5]) * 1e3))
        except ValueError:
            raise PowerError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not cells:
        raise PowerError(f"{path}: no cells")
    return cells


def empty_row():
    return {name: 0.0 for name in CLASSES + ["leakage"]}


def breakdown(args, work, netlists, reports, benches, spef, analysed=False):
    sessions = [(workload, scenario) for workload in args.workloads for scenario, _, _ in SCENARIOS]
    if analysed:
        scenario_reports = {(workload, scenario): work / f"{workload}.{scenario}.power.rpt"
                            for workload, scenario in sessions}
    else:
        started = time.time()
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {session: pool.submit(analyse, session[0], work / f"{session[0]}.saif", work, args,
                                            session[1]) for session in sessions}
            scenario_reports = {session: future.result() for session, future in futures.items()}
        print(f"{len(sessions)} power sessions with one saving taken out, {time.time() - started:.0f} s")

    paths = kit_paths()
    directions, sequential, gates = liberty_directions([paths["cell_lib"], paths["bank_lib"]])
    hierarchy = Hierarchy(netlists, directions, gates)
    hierarchy.trees = {cell[0] for cell in read_cells(work / f"{args.workloads[0]}.cells.tsv") if cell[2]}
    result = {"netlists": [str(path) for path in netlists], "spef": spef, "workloads": {}}
    for workload in args.workloads:
        base = read_power_report(reports[workload])
        levels = {}
        groups = {}
        lane_parts = {}
        by_sources = {}
        totals = {kind: 0.0 for kind in CLASSES}
        for name, master, clock, internal, switching, leakage in read_cells(work / f"{workload}.cells.tsv"):
            if master == BANK:
                kind = "banks"
            elif clock:
                kind = "clock"
            elif master in sequential:
                kind = "sequential"
            else:
                kind = "combinational"
            totals[kind] += internal + switching + leakage
            level = name.split("/")[0] if "/" in name else "top"
            for row in (levels.setdefault(level, empty_row()), levels.setdefault("block", empty_row())):
                row[kind] += internal + switching
                row["leakage"] += leakage
            for label, weight in hierarchy.split(name).items():
                group, _, part = label.partition("/")
                for row in [groups.setdefault(group, empty_row())] + (
                        [lane_parts.setdefault(part, empty_row())] if part else []):
                    row[kind] += (internal + switching) * weight
                    row["leakage"] += leakage * weight
            for label, weight in hierarchy.split_by_sources(name).items():
                group = label.partition("/")[0]
                by_sources[group] = by_sources.get(group, 0.0) + (internal + switching + leakage) * weight

        # the cells must add up to the analysis's own groups, or a cell was put in the wrong class
        for kind, key in REPORT_CLASSES.items():
            if abs(totals[kind] - base[key]) > max(1e-3, 1e-4 * base["total_mw"]):
                raise PowerError(f"{workload}: {kind} cells add up to {totals[kind]:.4f} mW, the analysis "
                                 f"reports {base[key]:.4f} mW")

        savings = {}
        for scenario, _, _ in SCENARIOS:
            report = read_power_report(scenario_reports[(workload, scenario)])
            savings[scenario] = {"total_mw": report["total_mw"],
                                 "saved_mw": report["total_mw"] - base["total_mw"]}
        _, figures = read_bench_log(benches[workload])
        result["workloads"][workload] = {
            "total_mw": base["total_mw"], "window_ns": [figures.get("load_start_ns"), figures.get("load_end_ns")],
            "levels": levels, "groups": groups, "lane_parts": lane_parts, "groups_by_sources": by_sources,
            "savings": savings}
    (work / "breakdown.json").write_text(json.dumps(result, indent=2) + "\n")
    if args.rst:
        write_breakdown_rst(args.rst, result, args)
        print(f"breakdown written to {args.rst}")


def mw(value):
    return f"{value:.2f}" if abs(value) >= 0.005 else "0.00"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_breakdown_rst(path, result, args):
    workloads = list(result["workloads"])
    full = result["workloads"].get("full_load")
    lines = [f".. generated by scripts/power_workloads.py run --breakdown from {', '.join(result['netlists'])}"
             + (f" and {', '.join(result['spef'])}" if result["spef"] else ", without parasitics"),
             "", "Workload power by level and hierarchy", "=====================================", ""]
    lines += ["The power of ``ramus_sfc`` is analysed at the typical corner (1.2 V, 25 C) on the routed "
              "netlists of both levels, with each channel's extracted parasitics read for every copy. The "
              "activity of every net comes from the gate-level run of the workload in the bench, over its "
              "load window. Powers are in mW. The clock network holds the clock buffers, the clock gates "
              "and the tree's dummy loads. The internal power of a flip-flop's clock pin counts as "
              "sequential. Leakage is shown apart from the four classes of dynamic power.", ""]

    lines += ["By level", "--------", ""]
    rows = []
    for workload in workloads:
        levels = result["workloads"][workload]["levels"]
        for level in ["top"] + sorted(name for name in levels if name.startswith("u_channel")) + ["block"]:
            row = levels[level]
            label = {"top": "top logic", "block": "block"}.get(level, level)
            rows.append([workload, label] + [mw(row[kind]) for kind in CLASSES + ["leakage"]]
                        + [mw(sum(row.values()))])
    lines += table(["Workload", "Level", "Clock network", "Sequential", "Combinational", "Banks",
                    "Leakage", "Total"], rows)

    if full:
        groups = full["groups"]
        order = sorted(groups, key=lambda group: -sum(groups[group].values()))
        lines += ["Full load by hierarchy", "----------------------", ""]
        lines += ["Each cell is charged to the block of the design that holds it, and the four channels "
                  "are added together. Synthesis keeps the names of registers, banks and clock gates "
                  "only. A register named after a wire of its level is charged to the submodule that "
                  "drives that wire in the RTL. A cell without a hierarchical name (logic, buffers, the "
                  "clock tree) is charged to the named cells that it drives, through further unnamed "
                  "cells, in equal shares over its loads. In the clock tree each load weighs as many "
                  "registers and banks as it clocks. Logic on the way from one block to another is so "
                  "charged to the block that captures its result. The last column charges the logic "
                  "outside the clock tree to the named cells that feed it instead, and the two columns "
                  "bound where the logic of a block with combinational outputs (``u_lms`` computes the "
                  "deltas that the lanes register) belongs.", ""]
        sources = full["groups_by_sources"]
        rows = []
        for group in order:
            row = groups[group]
            rows.append([group] + [mw(row[kind]) for kind in CLASSES + ["leakage"]]
                        + [mw(sum(row.values())), f"{sum(row.values()) / full['total_mw']:.1%}",
                           mw(sources.get(group, 0.0))])
        for group in sorted(set(sources) - set(groups)):
            rows.append([group] + ["0.00"] * 6 + ["0.0%", mw(sources[group])])
        lines += table(["Block", "Clock network", "Sequential", "Combinational", "Banks", "Leakage",
                        "Total", "Share", "Total, logic charged to its sources"], rows)
        parts = full["lane_parts"]
        lane_order = sorted(parts, key=lambda part: -sum(parts[part].values()))
        lines += ["The lanes by register of ``sfc_lane``, with the logic and clock tree charged to them "
                  "in the same way (the bank is ``u_bank``):", ""]
        rows = [[f"``{part}``"] + [mw(parts[part][kind]) for kind in CLASSES + ["leakage"]]
                + [mw(sum(parts[part].values()))] for part in lane_order if sum(parts[part].values()) >= 0.5]
        rest = [part for part in lane_order if sum(parts[part].values()) < 0.5]
        if rest:
            rows.append([f"{len(rest)} others"] + [mw(sum(parts[part][kind] for part in rest))
                                                  for kind in CLASSES + ["leakage"]]
                        + [mw(sum(sum(parts[part].values()) for part in rest))])
        lines += table(["Register", "Clock network", "Sequential", "Combinational", "Banks", "Leakage",
                        "Total"], rows)
        rows = [[group] + [mw(sum(result["workloads"][workload]["groups"].get(group, empty_row()).values()))
                           for workload in workloads] for group in order]
        lines += ["The same blocks in every workload:", ""]
        lines += table(["Block"] + workloads, rows)

    lines += ["What the gates and enables save", "-------------------------------", ""]
    lines += ["Each saving is taken out of the activities of the workload alone, and the design is "
              "analysed again with everything else as simulated. The figure is the power added, so it "
              "is what the mechanism saves in that workload. The gates are nested, so the savings of "
              "separate kinds do not add up to that of every gate together.", ""]
    rows = []
    for scenario, label, _ in SCENARIOS:
        rows.append([label] + [mw(result["workloads"][workload]["savings"][scenario]["saved_mw"])
                               for workload in workloads])
    lines += table(["Taken out"] + [f"{workload} saves" for workload in workloads], rows)
    lines += ["How each saving is taken out:", ""]
    lines += [f"- {label}: {text}" for _, label, text in SCENARIOS]
    lines += ["", "A gated clock that follows its input has the gate's clock pin's activity on every pin "
              "of the tree below the gate, down to the clock pins of its registers, banks and further "
              "gates. Further gates keep their simulated output, so only one kind of gate opens at a time. "
              "The bank's Liberty gives no clock energy to a port that is enabled but neither reads nor "
              "writes, so holding the enables high costs only port B's reads on every edge.", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


# whole run

def run(args):
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [need(args.channel_netlist, "channel netlist"), need(args.top_netlist, "top netlist")]
    if not args.dev:
        need(args.top_spef, "top SPEF")
        need(args.channel_spef, "channel SPEF")
    need(ROOT / "scripts" / "power_report.tcl", "power script")
    started = time.time()
    binary, used = build_bench(netlists, work, args.jobs)
    print(f"gate-level bench built in {time.time() - started:.0f} s, {len(used)} cell types")

    benches = {}
    reports = {}
    for workload in args.workloads:
        step = time.time()
        log = work / f"{workload}.bench.log"
        run_bench(binary, workload, log)
        passed, figures = read_bench_log(log)
        benches[workload] = log
        if not passed or "load_start_ns" not in figures or "load_end_ns" not in figures:
            print(f"{workload}: bench failed or printed no window, see {log}")
            continue
        start_ns, end_ns = figures["load_start_ns"], figures["load_end_ns"]

        # both dumps run from time zero, so the start-up of the dump cancels out
        marks = {"start": start_ns, "end": end_ns}
        with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
            futures = {mark: pool.submit(run_bench, binary, workload, work / f"{workload}.{mark}.log",
                                         work / f"{workload}.{mark}.saif", limit)
                       for mark, limit in marks.items()}
            codes = {mark: future.result() for mark, future in futures.items()}
        for mark in marks:
            mark_passed, mark_figures = read_bench_log(work / f"{workload}.{mark}.log")
            if codes[mark] != 0 or not mark_passed or mark_figures != figures:
                raise PowerError(f"{workload}: the traced run to the window's {mark} differs or failed, "
                                 f"see {work / f'{workload}.{mark}.log'}")
        saif = work / f"{workload}.saif"
        counts, missing = window_saif(work / f"{workload}.start.saif", work / f"{workload}.end.saif",
                                      saif, netlists, start_ns, end_ns)
        missing_list = work / f"{workload}.missing.txt"
        missing_list.unlink(missing_ok=True)
        if missing:
            missing_list.write_text("\n".join(missing) + "\n")
        for mark in marks:
            (work / f"{workload}.{mark}.saif").unlink()
        cells = work / f"{workload}.cells.tsv" if args.breakdown else None
        reports[workload] = analyse(workload, saif, work, args, instances=cells)
        print(f"{workload}: window {start_ns:.3f} to {end_ns:.3f} ns, {counts['pins']} pins from nets "
              f"({counts['constant']} tied), {counts['missing']} without a dumped net, "
              f"{time.time() - step:.0f} s")

    passed, results, ratios = judge(benches, reports, args.dev)
    if args.breakdown:
        if set(reports) != set(args.workloads):
            raise PowerError("no breakdown without a power report of every workload")
        breakdown(args, work, netlists, reports, benches,
                  None if args.dev else [str(args.top_spef), str(args.channel_spef)])
    summary = {"development": args.dev, "netlists": [str(path) for path in netlists],
               "spef": None if args.dev else [str(args.top_spef), str(args.channel_spef)],
               "workloads": results, "ratios": ratios, "passed": passed}
    (work / "power.json").write_text(json.dumps(summary, indent=2) + "\n")
    return passed


def rerun_breakdown(args):
    work = Path(args.out)
    summary = json.loads(need(work / "power.json", "power summary").read_text())
    if summary.get("development"):
        raise PowerError(f"{work} is a development run without parasitics")
    netlists = [need(args.channel_netlist, "channel netlist"), need(args.top_netlist, "top netlist")]
    reports = {workload: work / f"{workload}.power.rpt" for workload in args.workloads}
    benches = {workload: work / f"{workload}.bench.log" for workload in args.workloads}
    breakdown(args, work, netlists, reports, benches, summary.get("spef"), analysed=True)
    print("BREAKDOWN PASS")
    return True


def pairs(values):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise PowerError(f"expected WORKLOAD=FILE, got '{value}'")
        key, path = value.split("=", 1)
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description="power of the full_load, read and idle workloads")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run", help="simulate the netlists and report power")
    run_parser.add_argument("--top-netlist", required=True)
    run_parser.add_argument("--channel-netlist", required=True)
    run_parser.add_argument("--top-spef")
    run_parser.add_argument("--channel-spef")
    run_parser.add_argument("--dev", action="store_true",
                            help="no parasitics; the result is not a verdict")
    run_parser.add_argument("--out", required=True)
    run_parser.add_argument("--workloads", nargs="+", default=["full_load", "read", "idle"])
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--breakdown", action="store_true",
                            help="power by level, hierarchy and class, and what each saving is worth")
    run_parser.add_argument("--rst", help="breakdown document to write (with --breakdown)")
    breakdown_parser = commands.add_parser("breakdown", help="the breakdown again from a --breakdown run")
    breakdown_parser.add_argument("--top-netlist", required=True)
    breakdown_parser.add_argument("--channel-netlist", required=True)
    breakdown_parser.add_argument("--out", required=True, help="folder of the run")
    breakdown_parser.add_argument("--workloads", nargs="+", default=["full_load", "read", "idle"])
    breakdown_parser.add_argument("--rst")
    judge_parser = commands.add_parser("judge", help="judge bench logs and power reports")
    judge_parser.add_argument("--bench", action="append", metavar="WORKLOAD=LOG")
    judge_parser.add_argument("--power", action="append", metavar="WORKLOAD=REPORT")
    args = parser.parse_args()
    try:
        if args.command == "run":
            if not args.dev and not (args.top_spef and args.channel_spef):
                raise PowerError("SPEF of both levels is needed outside a development run")
            if args.rst and not args.breakdown:
                raise PowerError("--rst needs --breakdown")
            passed = run(args)
        elif args.command == "breakdown":
            passed = rerun_breakdown(args)
        else:
            passed, _, _ = judge(pairs(args.bench), pairs(args.power))
    except (PowerError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        print("POWER FAIL")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
