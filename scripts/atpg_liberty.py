import os
import re
from pathlib import Path

PLATFORM_LIB = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL_LIBERTY = PLATFORM_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib"
BANK_LIBERTY = SRAM_LIB / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

TOKEN = re.compile(r'\s+|/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.\[\]!\'\-+*&|^$]+)|(\\\n)|(.)',
                   re.S)
SKIPPED = {"timing", "internal_power", "leakage_power", "lu_table_template", "power_lut_template",
           "output_current_template", "receiver_capacitance", "ccsn_first_stage", "ccsn_last_stage"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Pin:
    def __init__(self, name, direction, function=None, clock=False):
        self.name = name
        self.direction = direction
        self.function = function
        self.clock = clock


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = None
        self.statetable = None
        self.gating = None
        self.memory = False

    @property
    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    @property
    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    @property
    def physical(self):
        # fill, decap and antenna cells have no output
        return not self.outputs and not self.memory


def tokens(text):
    for match in TOKEN.finditer(text):
        string, word, _, other = match.groups()
        if string is not None:
            yield "string", string.replace("\\\n", "")
        elif word is not None:
            yield "word", word
        elif other is not None:
            yield "punct", other


def parse(text, path):
    items = list(tokens(text))
    at = 0
    root = Group("root", [])
    stack = [root]
    while at < len(items):
        kind, value = items[at]
        if value == "}" and kind == "punct":
            stack.pop()
            at += 1
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            continue
        if value == ";" and kind == "punct":
            at += 1
            continue
        name = value
        if at + 1 >= len(items):
            raise LibertyError(f"{path}: ends after {name}")
        follow = items[at + 1][1]
        if follow == ":":
            at += 2
            parts = []
            while at < len(items) and not (items[at][0] == "punct" and items[at][1] in ";}"):
                parts.append(items[at][1])
                at += 1
            stack[-1].attributes[name] = " ".join(parts)
            continue
        if follow != "(":
            raise LibertyError(f"{path}: cannot read '{name} {follow}'")
        at += 2
        args = []
        while not (items[at][0] == "punct" and items[at][1] == ")"):
            if items[at][1] != ",":
                args.append(items[at][1])
            at += 1
        at += 1
        if at < len(items) and items[at][1] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            at += 1
            if name in SKIPPED:
                depth = 1
                while depth:
                    if items[at][0] == "punct":
                        depth += {"{": 1, "}": -1}.get(items[at][1], 0)
                    at += 1
            else:
                stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, " ".join(args))
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups left open")
    return root


def cell_of(group):
    cell = Cell(group.args[0])
    for child in group.groups:
        if child.kind in ("pin", "bus"):
            direction = child.attributes.get("direction", "").strip()
            function = child.attributes.get("function")
            clock = child.attributes.get("clock", "").strip().strip('"') == "true"
            for name in child.args:
                cell.pins[name] = Pin(name, direction, function, clock)
        elif child.kind in ("ff", "latch") and getattr(cell, child.kind) is None:
            setattr(cell, child.kind, dict(child.attributes, names=child.args))
        elif child.kind == "statetable":
            inputs = child.args[0].split()
            rows = []
            for row in child.attributes.get("table", "").split(","):
                fields = [part.split() for part in row.split(":")]
                if len(fields) == 3:
                    rows.append(fields)
            cell.statetable = (inputs, child.args[1].split(), rows)
        elif child.kind == "memory":
            cell.memory = True
    cell.gating = group.attributes.get("clock_gating_integrated_cell")
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LibertyError(f"missing Liberty file {path}")
        root = parse(path.read_text(), path)
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = cell_of(group)
                cells[cell.name] = cell
    if not cells:
        raise LibertyError(f"no cells in {', '.join(str(p) for p in paths)}")
    return cells


# boolean functions as trees: ("var", name), ("const", 0/1), ("not", x), ("and"|"or"|"xor", a, b)
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    items = []
    for match in FUNCTION_TOKEN.finditer(text.strip().strip('"')):
        name, constant, other = match.groups()
        if name:
            items.append(("var", name))
        elif constant:
            items.append(("const", int(constant)))
        elif other:
            items.append(("op", other))
    at = 0

    def peek():
        return items[at] if at < len(items) else ("end", None)

    def primary():
        nonlocal at
        kind, value = peek()
        if kind == "op" and value == "!":
            at += 1
            return ("not", primary())
        if kind == "op" and value == "(":
            at += 1
            node = expression()
            if peek() != ("op", ")"):
                raise LibertyError(f"function '{text}': missing ')'")
            at += 1
        elif kind in ("var", "const"):
            at += 1
            node = (kind, value)
        else:
            raise LibertyError(f"function '{text}': unexpected {value}")
        while peek() == ("op", "'"):
            at += 1
            node = ("not", node)
        return node

    def product():
        nonlocal at
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                at += 1
                node = ("and", node, primary())
            elif kind == "op" and value == "^":
                at += 1
                node = ("xor", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in "(!"):
                node = ("and", node, primary())
            else:
                return node

    def expression():
        nonlocal at
        node = product()
        while peek() in (("op", "+"), ("op", "|")):
            at += 1
            node = ("or", node, product())
        return node

    tree = expression()
    if at != len(items):
        raise LibertyError(f"function '{text}': trailing {items[at][1]}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def gate_enable(cell):
    # the latch function of a clock gate while its clock is low, as a tree over its enable pins
    inputs, _, rows = cell.statetable
    clock = next(pin.name for pin in cell.inputs if pin.name in inputs and pin.name == "CLK")
    others = [name for name in inputs if name != clock]
    terms = []
    for values, _, result in rows:
        if values[inputs.index(clock)] != "L" or result[0] not in ("H", "L"):
            continue
        if result[0] == "H":
            term = None
            for name, value in zip(inputs, values):
                if name == clock or value == "-":
                    continue
                literal = ("var", name) if value == "H" else ("not", ("var", name))
                term = literal if term is None else ("and", term, literal)
            terms.append(term or ("const", 1))
    if not terms:
        return ("const", 0), others
    tree = terms[0]
    for term in terms[1:]:
        tree = ("or", tree, term)
    return tree, others
