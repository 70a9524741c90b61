#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.setrecursionlimit(100000)
sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, tokens

TABLE_TITLE = "Port logic exceptions"
TABLE_SECTION = "Timing budgets"
TABLE_COLUMNS = ["Level", "Ports", "Logic behind the pin", "Budget (ps)"]
LEVELS = ("gpf_slice", "gpf_top")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.data_pins = set()
        self.reset_pins = set()
        self.kind = "logic"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def finish(self):
        if self.kind != "logic":
            return
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                self.kind = "buffer"
            elif function == "!" + inputs[0]:
                self.kind = "inverter"
        elif not inputs and outputs:
            self.kind = "constant"


HEADER = re.compile(r'^(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;')
NAMES = re.compile(r"[A-Za-z_]\w*")
PIN_GROUPS = {"pin", "bus"}
STATE_GROUPS = {"ff", "latch", "statetable", "memory"}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        source = opener(path, "rt")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    stack = []
    cell = None
    pin = None
    quoted = False
    with source:
        for line in source:
            text = line.strip()
            if not text:
                continue
            bare = text
            started_quoted = quoted
            if quoted or '"' in text:
                pieces = text.split('"')
                bare = "".join(piece for index, piece in enumerate(pieces) if (index % 2 == 1) == quoted)
                quoted = quoted != (len(pieces) % 2 == 0)
            opens = bare.count("{")
            closes = bare.count("}")
            if opens > 1 or (opens and started_quoted):
                raise CheckError(f"{path}: cannot read the group {text[:60]!r}")
            if opens:
                match = HEADER.match(text)
                if not match:
                    raise CheckError(f"{path}: cannot read the group {text[:60]!r}")
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and len(stack) == 3 and group in PIN_GROUPS:
                    pin = name
                elif cell is not None and len(stack) == 3 and group in STATE_GROUPS:
                    if group == "ff":
                        cell.kind = "flop"
                    elif group in ("latch", "statetable") and cell.kind != "gate":
                        cell.kind = "latch"
                    elif group == "memory":
                        cell.kind = "macro"
            for _ in range(closes):
                if not stack:
                    raise CheckError(f"{path}: a closing brace outside any group")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell.finish()
                    cell = None
                elif group in PIN_GROUPS and len(stack) == 2:
                    pin = None
            if opens or closes or started_quoted or cell is None or len(stack) not in (2, 3):
                continue
            match = ATTRIBUTE.match(text)
            if not match:
                continue
            key, value = match.groups()
            group = stack[-1]
            if group == "cell" and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif group in PIN_GROUPS and pin is not None:
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clock_pins.add(pin)
            elif group == "ff":
                if key == "clocked_on":
                    cell.clock_pins.update(NAMES.findall(value))
                elif key == "next_state":
                    cell.data_pins.update(NAMES.findall(value))
                elif key in ("clear", "preset"):
                    cell.reset_pins.update(NAMES.findall(value))
    if stack:
        raise CheckError(f"{path}: ends inside a group")


# netlist

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_module(path, top):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = {}
    current = None
    statement = []
    try:
        for kind, value, line in tokens(text, path):
            if kind == "name" and value == "endmodule":
                current = None
                continue
            if value != ";":
                statement.append((kind, value, line))
                continue
            if statement:
                current = read_statement(path, statement, current, modules)
            statement = []
    except NetlistError as error:
        raise CheckError(str(error))
    if top not in modules:
        raise CheckError(f"{path}: no module {top} (found {', '.join(sorted(modules)) or 'none'})")
    return modules[top]


def read_range(values, position):
    if position < len(values) and values[position][1] == "[":
        msb = int(values[position + 1][1])
        lsb = int(values[position + 3][1])
        return (msb, lsb), position + 5
    return None, position


def read_statement(path, statement, current, modules):
    first_kind, first, line = statement[0]
    if first == "module":
        current = Module(statement[1][1])
        modules[current.name] = current
        return current
    if current is None:
        raise CheckError(f"{path}:{line}: statement outside a module")
    if first in ("input", "output", "inout", "wire"):
        width, position = read_range(statement, 1)
        names = [value for kind, value, _ in statement[position:] if kind in ("name", "escaped")]
        for name in names:
            current.widths[name] = width
            if first != "wire":
                current.ports[name] = first
        return current
    if first == "assign":
        raise CheckError(f"{path}:{line}: assign statements are not read; the check takes gate netlists")
    if first_kind in ("name", "escaped") and len(statement) > 2 and statement[2][1] == "(":
        instance = Instance(statement[1][1], first)
        position = 3
        while position < len(statement) and statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise CheckError(f"{path}:{statement[position][2]}: only named connections are read")
            pin = statement[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                mark = statement[end][1]
                depth += mark == "("
                depth -= mark == ")"
                end += 1
                if depth == 0:
                    break
            instance.pins[pin] = expand(path, statement[position + 3:end - 1], current)
            position = end
        current.instances.append(instance)
        return current
    raise CheckError(f"{path}:{line}: cannot read the statement starting {first!r}")


def expand(path, values, module):
    bits = []
    position = 0
    while position < len(values):
        kind, value, line = values[position]
        if value in ("{", "}", ","):
            position += 1
        elif kind == "number":
            digits = value.split("'")[-1][1:]
            width = int(value.split("'")[0]) if "'" in value else 1
            bits.extend(["constant"] * width if digits else ["constant"])
            position += 1
        elif kind in ("name", "escaped"):
            if position + 1 < len(values) and values[position + 1][1] == "[":
                high = int(values[position + 2][1])
                if values[position + 3][1] == ":":
                    low = int(values[position + 4][1])
                    bits.extend(bit_names(value, (high, low)))
                    position += 6
                else:
                    bits.append(f"{value}[{high}]")
                    position += 4
            else:
                bits.extend(bit_names(value, module.widths.get(value)))
                position += 1
        else:
            raise CheckError(f"{path}:{line}: cannot read the connection at {value!r}")
    return bits


# exceptions table

def read_exceptions(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    section = None
    start = None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]) and line.strip():
            section = line.strip()
        match = re.match(r"\.\.\s+list-table::\s*(.*)$", line)
        if match and match.group(1).strip() == TABLE_TITLE:
            if section != TABLE_SECTION:
                raise CheckError(f"{path}: the table '{TABLE_TITLE}' is in section '{section}', not '{TABLE_SECTION}'")
            start = index + 1
            break
    if start is None:
        raise CheckError(f"{path}: no list-table '{TABLE_TITLE}' in section '{TABLE_SECTION}'")

    rows = []
    cell = None
    for number, line in enumerate(lines[start:], start + 1):
        if line and not line[0].isspace():
            break
        text = line.strip()
        if not text or text.startswith(":"):
            continue
        match = re.match(r"^(\*\s+)?-\s?(.*)$", text)
        if match:
            if match.group(1):
                rows.append((number, []))
            if not rows:
                raise CheckError(f"{path}:{number}: a cell before the first row")
            cell = [match.group(2)]
            rows[-1][1].append(cell)
        elif cell is not None:
            cell.append(text)
        else:
            raise CheckError(f"{path}:{number}: cannot read {text!r}")
    if not rows:
        raise CheckError(f"{path}: the table '{TABLE_TITLE}' has no header")
    header = [" ".join(cell).strip() for cell in rows[0][1]]
    if header != TABLE_COLUMNS:
        raise CheckError(f"{path}:{rows[0][0]}: the columns are {header}, not {TABLE_COLUMNS}")

    exceptions = []
    for number, cells in rows[1:]:
        values = [" ".join(cell).strip() for cell in cells]
        if len(values) != len(TABLE_COLUMNS):
            raise CheckError(f"{path}:{number}: a row of {len(values)} cells")
        level, ports, logic, budget = values
        level = level.strip("`")
        if level not in LEVELS:
            raise CheckError(f"{path}:{number}: unknown level {level!r}")
        names = re.findall(r"``([^`]+)``", ports) or [name.strip() for name in re.split(r"[,\s]+", ports)]
        names = [name for name in names if name]
        if not names:
            raise CheckError(f"{path}:{number}: the row names no port")
        if not re.fullmatch(r"[0-9][0-9,]*(\.[0-9]+)?", budget):
            raise CheckError(f"{path}:{number}: cannot read the budget {budget!r}")
        exceptions.append({"line": number, "level": level, "patterns": names, "logic": logic,
                           "budget": float(budget.replace(",", ""))})
    return exceptions


# tracing

class Graph:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.driver = {}
        unknown = set()
        for instance in module.instances:
            if PHYSICAL_ONLY.match(instance.master):
                continue
            pins = self.pin_directions(instance.master)
            if pins is None:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                for bit in bits:
                    if bit == "constant":
                        continue
                    if direction == "output":
                        self.driver[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        if unknown:
            raise CheckError(f"no view of {', '.join(sorted(unknown))}")
        self.output_ports = set()
        self.input_ports = set()
        for name, direction in module.ports.items():
            side = self.output_ports if direction == "output" else self.input_ports
            side.update(bit_names(name, module.widths[name]))

    def pin_directions(self, master):
        if master in self.cells:
            return self.cells[master].pins
        if master in self.blocks:
            return self.blocks[master]
        return None

    def kind(self, instance):
        if instance.master in self.blocks:
            return "block"
        return self.cells[instance.master].kind

    def pin_class(self, instance, pin):
        kind = self.kind(instance)
        if kind == "block":
            return "block"
        cell = self.cells[instance.master]
        if pin in cell.clock_pins:
            return "clock"
        if kind == "flop" and pin in cell.data_pins:
            reset = any(bit != "constant" for name in cell.reset_pins for bit in instance.pins.get(name, []))
            return "register with reset" if reset else "data"
        if kind == "flop" and pin in cell.reset_pins:
            return "reset pin"
        if kind == "gate":
            return "clock gate enable"
        return kind

    def output_bits(self, instance):
        pins = self.pin_directions(instance.master)
        return [bit for pin, bits in instance.pins.items() if pins[pin] == "output" for bit in bits
                if bit != "constant"]

    def input_bits(self, instance):
        pins = self.pin_directions(instance.master)
        return [bit for pin, bits in instance.pins.items() if pins[pin] != "output" for bit in bits
                if bit != "constant"]

    def combinational(self, instance):
        return self.kind(instance) in ("buffer", "inverter", "logic", "constant")

    def forward(self, bits):
        """Cone from a port's bits through every combinational cell to the pins where it stops."""
        cone = {}
        ends = []
        heights = {}

        def height(bit):
            if bit in heights:
                if heights[bit] is None:
                    raise CheckError(f"combinational loop through {bit}")
                return heights[bit]
            heights[bit] = None
            best = 0
            if bit in self.output_ports and bit not in bits:
                ends.append(("output port", bit.split("[")[0]))
            for instance, pin in self.loads.get(bit, []):
                if self.combinational(instance):
                    if self.kind(instance) not in ("buffer", "inverter"):
                        cone[instance.name] = instance
                    for out in self.output_bits(instance):
                        best = max(best, 1 + height(out))
                else:
                    ends.append((self.pin_class(instance, pin), instance.name))
            heights[bit] = best
            return best

        depth = max([height(bit) for bit in bits], default=0)
        return ends, cone, depth

    def backward(self, bits):
        """Cone from an output port's bits back through combinational cells to what drives it."""
        cone = {}
        ends = []
        heights = {}

        def height(bit):
            if bit in heights:
                if heights[bit] is None:
                    raise CheckError(f"combinational loop through {bit}")
                return heights[bit]
            heights[bit] = None
            best = 0
            if bit == "constant":
                ends.append(("constant", "-"))
            elif bit in self.input_ports:
                ends.append(("input port", bit.split("[")[0]))
            elif bit not in self.driver:
                ends.append(("undriven", bit))
            else:
                instance, _ = self.driver[bit]
                kind = self.kind(instance)
                if self.combinational(instance):
                    if kind not in ("buffer", "inverter"):
                        cone[instance.name] = instance
                    if kind == "constant":
                        ends.append(("constant", instance.name))
                    for source in self.input_bits(instance):
                        best = max(best, 1 + height(source))
                    best = max(best, 1)
                else:
                    ends.append(("register" if kind == "flop" else kind, instance.name))
            heights[bit] = best
            return best

        depth = max([height(bit) for bit in bits], default=0)
        return ends, cone, depth


def judge_input(ends, cone):
    kinds = {kind for kind, _ in ends}
    if cone:
        return False, "logic"
    if not ends:
        return True, "no load"
    if kinds <= {"data", "block"}:
        return True, "register" if "data" in kinds else "block"
    if kinds <= {"clock", "block"}:
        return True, "clock"
    return False, ", ".join(sorted(kinds - {"data", "block"}))


def judge_output(ends, cone):
    kinds = {kind for kind, _ in ends}
    if cone:
        return False, "logic" if kinds - {"constant"} else "constant"
    if ends and kinds <= {"register", "block"}:
        return True, "register" if "register" in kinds else "block"
    return False, ", ".join(sorted(kinds)) or "undriven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        if not cells:
            raise CheckError("no Liberty cells read")
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            block = read_module(path, name)
            blocks[name] = {port: ("output" if direction == "output" else "input")
                            for port, direction in block.ports.items()}
        module = read_module(args.netlist, args.level)
        graph = Graph(module, cells, blocks)
    except CheckError as error:
        print(f"port_logic: {error}")
        write_report(args.report, [f"input - - FAIL {error}"])
        raise SystemExit(1)

    try:
        exceptions = read_exceptions(args.spec)
    except CheckError as error:
        exceptions = []
        failures.append(f"table {error}")

    ports = sorted(module.ports)
    listed = {}
    for exception in exceptions:
        if exception["level"] != args.level:
            continue
        for pattern in exception["patterns"]:
            matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
            if not matched:
                failures.append(f"table line {exception['line']}: {pattern} names no port of {args.level}")
            for port in matched:
                listed[port] = exception

    lines.append(f"{'port':24} {'dir':6} {'bits':>4} {'registers':>9} {'other':>6} {'depth':>5}  result  ends")
    for port in ports:
        direction = module.ports[port]
        bits = bit_names(port, module.widths[port])
        try:
            if direction == "output":
                ends, cone, depth = graph.backward(bits)
                clean, what = judge_output(ends, cone)
            else:
                ends, cone, depth = graph.forward(bits)
                clean, what = judge_input(ends, cone)
        except CheckError as error:
            ends, cone, depth, clean, what = [], {}, 0, False, str(error)
        registers = len({name for kind, name in ends if kind in ("data", "register", "register with reset", "block")})
        stops = {name for kind, name in ends if kind not in ("data", "register", "block", "clock")}
        other = len(cone) + len(stops)
        if cone:
            masters = Counter(re.sub(r"x[p\d].*$", "", instance.master) for instance in cone.values())
            what += " (" + ", ".join(f"{master} {count}" for master, count in masters.most_common(6)) + ")"
        if clean:
            result = "PASS"
            if port in listed:
                what += ", listed"
        elif port in listed:
            result = "LISTED"
        else:
            result = "FAIL"
            failures.append(f"{port}: {what}")
        lines.append(f"{port:24} {direction:6} {len(bits):>4} {registers:>9} {other:>6} {depth:>5}  {result:6}  {what}")

    lines.append("")
    for failure in failures:
        lines.append(f"failure {failure}")
    failing = sum(1 for failure in failures if not failure.startswith("table"))
    lines.append(f"{args.level}_failing_ports {failing} 0 {'FAIL' if failures else 'PASS'}")
    write_report(args.report, lines)
    for line in lines:
        if " FAIL" in line or line.startswith(("failure", args.level)):
            print(line)
    print(f"report: {args.report}")
    if failures:
        raise SystemExit(1)


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
