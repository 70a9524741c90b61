#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
VTS = ["RVT", "LVT", "SLVT"]
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
CLASSES = ["slvt_sequential", "slvt_clock_gate", "sub_unit_drive"]
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
SCALE = 1.10
SCALED_METALS = set(range(1, 8))
# the output figures carry six significant digits, as the kit's do
TOLERANCE = 1e-5


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1")


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(text.encode("latin-1"))


# liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
GROUP_HEAD = re.compile(r"\s*([A-Za-z_][\w.]*)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE_HEAD = re.compile(r"([A-Za-z_][\w.]*)\s*[:(]")


class Cell:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.end = None
        self.children = set()
        self.attributes = set()


def statements(segment):
    """(offset, text) of each logical line, where a line ends at a newline without a backslash before it"""
    clean = COMMENT.sub(lambda found: re.sub(r"[^\n]", " ", found.group()), segment)
    found = []
    start = 0
    offset = 0
    for line in clean.split("\n"):
        end = offset + len(line)
        if not line.rstrip().endswith("\\"):
            piece = clean[start:end]
            # a continuation may also stand alone after an opening brace
            body = piece.strip().lstrip("\\ \t\n")
            if body:
                found.append((start + len(piece) - len(piece.lstrip()), body))
            start = end + 1
        offset = end + 1
    return found


def parse_liberty(text, path, empty=False):
    # Simple attributes may end at the line's end without a semicolon, as some of the kit's do.
    cells = []
    depth = 0
    head_start = 0
    cell = None

    def attributes(found, line_position):
        for _, statement in found:
            name = ATTRIBUTE_HEAD.match(statement)
            if not name:
                line = text.count("\n", 0, line_position) + 1
                raise KitError(f"{path}:{line}: unparsed statement {statement[:60]!r}")
            if cell is not None and depth == 2:
                cell.attributes.add(name.group(1))

    for token in TOKEN.finditer(text):
        kind = token.group()
        if kind.startswith("/*") or kind.startswith('"'):
            continue
        found = statements(text[head_start:token.start()])
        if kind == ";":
            attributes(found, token.start())
        elif kind == "{":
            if not found:
                line = text.count("\n", 0, token.start()) + 1
                raise KitError(f"{path}:{line}: group without a head")
            attributes(found[:-1], token.start())
            offset, head = found[-1]
            group = GROUP_HEAD.match(head)
            if not group:
                line = text.count("\n", 0, token.start()) + 1
                raise KitError(f"{path}:{line}: unparsed group head {head[:60]!r}")
            if depth == 1 and group.group(1) == "cell":
                cell = Cell(group.group(2).strip().strip('"'), head_start + offset)
            elif depth == 2 and cell is not None:
                cell.children.add(group.group(1))
            depth += 1
        else:
            attributes(found, token.start())
            depth -= 1
            if depth < 0:
                line = text.count("\n", 0, token.start()) + 1
                raise KitError(f"{path}:{line}: unmatched closing brace")
            if depth == 1 and cell is not None:
                cell.end = token.end()
                cells.append(cell)
                cell = None
        head_start = token.end()
    if depth != 0:
        raise KitError(f"{path}: {depth} groups left open at the end")
    if text[head_start:].strip() and statements(text[head_start:]):
        raise KitError(f"{path}: text after the library group")
    if not cells and not empty:
        raise KitError(f"{path}: no cell groups")
    return cells


def cell_span(text, cell):
    # a removed group takes its own indentation and line end with it
    start = cell.start
    line_start = text.rfind("\n", 0, start) + 1
    if not text[line_start:start].strip():
        start = line_start
    end = cell.end
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if not text[end:line_end].strip():
        end = line_end
    return start, end


def without_cells(text, cells, names):
    pieces = []
    position = 0
    for cell in cells:
        if cell.name not in names:
            continue
        start, end = cell_span(text, cell)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def drive(name):
    base = name.split("_ASAP7_75t_")[0]
    return base[base.rfind("x") + 1:] if "x" in base else ""


def function(name):
    base = name.split("_ASAP7_75t_")[0]
    return base[:base.rfind("x")] if "x" in base else base


def cell_class(cell, vt):
    sequential = bool(cell.children & STATE_GROUPS) or "clock_gating_integrated_cell" in cell.attributes
    if vt == "SLVT" and sequential:
        return "slvt_clock_gate" if "clock_gating_integrated_cell" in cell.attributes else "slvt_sequential"
    if drive(cell.name).startswith("p"):
        return "sub_unit_drive"
    return None


def kit_libraries(kit, corner, groups, vts):
    # the flow takes the first file in sorted order where a corner has two dates
    directory = os.path.join(kit, "lib", "NLDM")
    found = []
    for vt in vts:
        for group in groups:
            prefix = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_"
            names = sorted(name for name in os.listdir(directory)
                           if name.startswith(prefix) and re.search(r"\.lib(\.gz)?$", name))
            if not names:
                raise KitError(f"{directory}: no {group} {vt} library at {corner}")
            found.append((vt, os.path.join(directory, names[0])))
    return found


def output_name(path):
    name = os.path.basename(path)
    return name[:-3] if name.endswith(".gz") else name


def classify_library(vt, path):
    text = read_text(path)
    cells = parse_liberty(text, path)
    banned = {}
    suffix = "_ASAP7_75t_" + FLAVOURS[vt]
    for cell in cells:
        if not cell.name.endswith(suffix):
            raise KitError(f"{path}: cell {cell.name} is not of flavour {FLAVOURS[vt]}")
        kind = cell_class(cell, vt)
        if kind:
            banned[cell.name] = kind
    return text, cells, banned


AREA = re.compile(r"\n\s*area\s*:\s*([0-9.eE+-]+)")


def update_library(job):
    vt, path, out_dir = job
    text, cells, banned = classify_library(vt, path)
    write_text(os.path.join(out_dir, output_name(path)), without_cells(text, cells, set(banned)))
    areas = {}
    for cell in cells:
        found = AREA.search(text, cell.start, cell.end)
        if found:
            areas[cell.name] = float(found.group(1))
    return path, len(cells), banned, areas


# Replacements by area, at RVT: the RVT twin of an SLVT sequential cell, the smallest allowed drive of an
# xp cell's function, else its non-inverting twin and an INVx1.
TWINS = [("AOI", "AO"), ("OAI", "OA"), ("NAND", "AND"), ("NOR", "OR"), ("MAJI", "MAJ")]


def replacement_summary(banned, areas):
    rvt = {name[:-len("_ASAP7_75t_R")]: area for name, area in areas.items() if name.endswith("_ASAP7_75t_R")}
    allowed = {}
    for name, area in rvt.items():
        if name + "_ASAP7_75t_R" not in banned:
            allowed.setdefault(function(name), []).append(area)

    def span(label, ratios):
        if ratios:
            print(f"  {label}: {len(ratios)} cells, {min(ratios):.2f} to {max(ratios):.2f} times the area")

    twins = [areas[name[:-len("SL")] + "R"] / areas[name] for name, kind in banned.items()
             if kind.startswith("slvt_") and name[:-len("SL")] + "R" in areas]
    same = []
    cluster = []
    others = []
    for name, kind in banned.items():
        if kind != "sub_unit_drive" or not name.endswith("_ASAP7_75t_R"):
            continue
        base = name[:-len("_ASAP7_75t_R")]
        if function(base) in allowed:
            same.append(min(allowed[function(base)]) / rvt[base])
            continue
        twin = next((plain + function(base)[len(inverting):] for inverting, plain in TWINS
                     if function(base).startswith(inverting)), None)
        if twin in allowed and "INV" in allowed:
            cluster.append((min(allowed[twin]) + min(allowed["INV"])) / rvt[base])
        else:
            others.append(base)
    print("replacements at RVT, area against the banned cell's:")
    span("slvt sequential and clock gates by their RVT twin", twins)
    span("xp cells by an allowed drive of their function", same)
    span("xp cells by their non-inverting twin and INVx1", cluster)
    if others:
        print(f"  xp cells with neither: {len(others)} ({' '.join(sorted(others))})")


# set_layer_rc

RC_LINE = re.compile(r"^(set_layer_rc -layer M(\d+)|set_wire_rc -(signal|clock)) .*-capacitance (\S+)\s*$")


def rc_scaled(line):
    found = RC_LINE.match(line)
    if not found:
        return None
    if found.group(2) and int(found.group(2)) not in SCALED_METALS:
        return None
    label = f"M{found.group(2)}" if found.group(2) else found.group(3)
    return label, found.start(4), found.end(4)


def rc_lines(text, path):
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines, 1):
        body = line.strip()
        if body and not body.startswith("#") and not body.startswith(("set_layer_rc ", "set_wire_rc ")):
            raise KitError(f"{path}:{number}: unparsed line {body[:60]!r}")
    return lines


def update_rc(source, target):
    lines = rc_lines(read_text(source), source)
    summary = []
    for index, line in enumerate(lines):
        scaled = rc_scaled(line)
        if scaled:
            label, start, end = scaled
            value = float(line[start:end])
            text = f"{value * SCALE:.5E}"
            lines[index] = line[:start] + text + line[end:]
            summary.append(f"  {label:6} capacitance {line[start:end]} -> {text}")
    write_text(target, "".join(lines))
    return summary


# extraction rules

METAL_HEAD = re.compile(r"^Metal (\d+) (\S+)")
FIXED_LINES = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \S+|LayerCount \d+|DensityRate .*|"
                         r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:.*|END DIST)\s*$")


def rules_rows(text, path):
    """(line index, metal, pattern, numbers) for each table row"""
    rows = []
    metal = None
    pattern = None
    count = None
    for index, line in enumerate(text.splitlines()):
        body = line.strip()
        head = METAL_HEAD.match(body)
        if head:
            metal = int(head.group(1))
            pattern = "RESOVER" if "RESOVER" in body else head.group(2)
            continue
        if body.startswith("DIST count"):
            count = int(body.split()[2])
            continue
        if not body or FIXED_LINES.match(body):
            if body == "END DIST" and count:
                raise KitError(f"{path}:{index + 1}: table ends {count} rows short")
            continue
        fields = body.split()
        if metal is None or not count or len(fields) != 4:
            raise KitError(f"{path}:{index + 1}: unparsed line {body[:60]!r}")
        try:
            [float(field) for field in fields]
        except ValueError:
            raise KitError(f"{path}:{index + 1}: unparsed line {body[:60]!r}")
        rows.append((index, metal, pattern, fields))
        count -= 1
    return rows


def capacitance_columns(pattern):
    # rows read distance, coupling, fringe, resistance; resistance tables hold two distances and no capacitance
    return () if pattern == "RESOVER" else (1, 2)


def update_rules(source, target):
    text = read_text(source)
    lines = text.splitlines(keepends=True)
    layers = {}
    for index, metal, pattern, fields in rules_rows(text, source):
        layer = layers.setdefault(metal, {"scaled": 0, "zero": 0, "kept": 0, "before": 0.0, "after": 0.0})
        columns = capacitance_columns(pattern) if metal in SCALED_METALS else ()
        for column in range(4):
            if column not in columns:
                layer["kept"] += 1
                continue
            value = float(fields[column])
            if value == 0:
                layer["zero"] += 1
                continue
            fields[column] = f"{value * SCALE:g}"
            layer["scaled"] += 1
            layer["before"] += value
            layer["after"] += float(fields[column])
        if columns:
            line = lines[index]
            spans = [found.span() for found in re.finditer(r"\S+", line)]
            for column in reversed(columns):
                start, end = spans[column]
                line = line[:start] + fields[column] + line[end:]
            lines[index] = line
    write_text(target, "".join(lines))
    summary = []
    for metal in sorted(layers):
        layer = layers[metal]
        if metal in SCALED_METALS:
            ratio = layer["after"] / layer["before"] if layer["before"] else 0.0
            summary.append(f"  M{metal:<5} {layer['scaled']:5} capacitance figures scaled (sum ratio {ratio:.5f}), "
                           f"{layer['zero']} zero, {layer['kept']} other figures kept")
        else:
            summary.append(f"  M{metal:<5} unscaled, {layer['kept']} figures kept")
    return summary


# self-check against the kit

class Faults:
    def __init__(self):
        self.items = []

    def add(self, key, subject, message):
        self.items.append(f"FAIL kit:{key} {subject}: {message}")


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * abs(expected)


def check_libraries(args, faults):
    banned_by_corner = {}
    for corner in args.corners:
        banned_by_corner[corner] = {}
        for vt, path in kit_libraries(args.kit, corner, args.groups, args.vts):
            kit_text, kit_cells, banned = classify_library(vt, path)
            banned_by_corner[corner].update(banned)
            out_path = os.path.join(args.out, "lib", corner, output_name(path))
            subject = f"{corner}/{output_name(path)}"
            if not os.path.isfile(out_path):
                faults.add("lib-absent", subject, "no output library")
                continue
            out_text = read_text(out_path)
            try:
                # the SLVT sequential library of the kit loses every cell
                out_cells = parse_liberty(out_text, out_path, empty=True)
            except KitError as error:
                faults.add("parse", subject, str(error))
                continue
            kit_names = [cell.name for cell in kit_cells]
            out_names = [cell.name for cell in out_cells]
            expected = [name for name in kit_names if name not in banned]
            for name in out_names:
                if name in banned:
                    faults.add("lib-banned", name, f"banned cell still in {subject}")
                elif name not in kit_names:
                    faults.add("lib-unknown", name, f"cell of {subject} not in the kit")
            for name in expected:
                if name not in out_names:
                    faults.add("lib-missing", name, f"allowed cell missing from {subject}")
            kept = [name for name in out_names if name in expected]
            if kept != [name for name in expected if name in out_names]:
                faults.add("lib-order", subject, "cells are not in the kit's order")
            kit_groups = {cell.name: kit_text[cell.start:cell.end] for cell in kit_cells}
            for cell in out_cells:
                if cell.name in kit_groups and out_text[cell.start:cell.end] != kit_groups[cell.name]:
                    faults.add("lib-differs", cell.name, f"group in {subject} differs from the kit's")
            kit_rest = without_cells(kit_text, kit_cells, set(kit_names))
            out_rest = without_cells(out_text, out_cells, set(out_names))
            if kit_rest != out_rest:
                faults.add("lib-differs", subject, "text outside the cell groups differs from the kit's")

    corners = list(banned_by_corner)
    banned = banned_by_corner[corners[0]]
    for corner in corners[1:]:
        if banned_by_corner[corner] != banned:
            faults.add("corners-disagree", corner, f"banned cells differ from those at {corners[0]}")
    for kind in CLASSES:
        if not any(value == kind for value in banned.values()):
            faults.add("class-empty", kind, "no member in the kit")

    dont_use = os.path.join(args.out, "dont_use.txt")
    listed = read_text(dont_use).split() if os.path.isfile(dont_use) else None
    if listed is None:
        faults.add("dont-use", "dont_use.txt", "missing")
    elif sorted(listed) != sorted(banned) or len(set(listed)) != len(listed):
        extra = sorted(set(listed) - set(banned))
        missing = sorted(set(banned) - set(listed))
        faults.add("dont-use", "dont_use.txt", f"differs from the kit's banned cells "
                   f"(not banned: {' '.join(extra[:5]) or 'none'}; not listed: {' '.join(missing[:5]) or 'none'})")
    table = os.path.join(args.out, "banned.tsv")
    rows = None
    if os.path.isfile(table):
        rows = [line.split("\t") for line in read_text(table).splitlines()[1:] if line.strip()]
    if rows is None or dict((row[0], row[1]) for row in rows if len(row) == 2) != banned or len(rows) != len(banned):
        faults.add("banned-table", "banned.tsv", "missing or differs from the kit's classes")


def check_rc(args, faults):
    kit_path = os.path.join(args.kit, "setRC.tcl")
    out_path = os.path.join(args.out, "setRC.tcl")
    if not os.path.isfile(out_path):
        faults.add("setrc-absent", "setRC.tcl", "no output file")
        return
    kit_lines = rc_lines(read_text(kit_path), kit_path)
    out_lines = rc_lines(read_text(out_path), out_path)
    if len(kit_lines) != len(out_lines):
        faults.add("setrc-other", "setRC.tcl", f"{len(out_lines)} lines against the kit's {len(kit_lines)}")
        return
    for number, (kit_line, out_line) in enumerate(zip(kit_lines, out_lines), 1):
        scaled = rc_scaled(kit_line)
        if not scaled:
            if kit_line != out_line:
                faults.add("setrc-other", f"line {number}", "differs from the kit's")
            continue
        label, start, end = scaled
        out_scaled = rc_scaled(out_line)
        if not out_scaled or out_line[:out_scaled[1]] != kit_line[:start] or out_line[out_scaled[2]:] != kit_line[end:]:
            faults.add("setrc-other", label, f"line {number} differs from the kit's outside its capacitance")
            continue
        kit_value = float(kit_line[start:end])
        out_value = float(out_line[out_scaled[1]:out_scaled[2]])
        if not close(out_value, kit_value * SCALE):
            faults.add("setrc-capacitance", label, f"{out_value:g} is {out_value / kit_value:.4f} times the kit's "
                       f"{kit_value:g}, not {SCALE:.2f}")


def check_rules(args, faults):
    kit_path = os.path.join(args.kit, "rcx_patterns.rules")
    out_path = os.path.join(args.out, "rcx_patterns.rules")
    if not os.path.isfile(out_path):
        faults.add("rules-absent", "rcx_patterns.rules", "no output file")
        return
    kit_text = read_text(kit_path)
    out_text = read_text(out_path)
    kit_rows = rules_rows(kit_text, kit_path)
    try:
        out_rows = rules_rows(out_text, out_path)
    except KitError as error:
        faults.add("parse", "rcx_patterns.rules", str(error))
        return
    kit_lines = kit_text.splitlines()
    out_lines = out_text.splitlines()
    if len(kit_lines) != len(out_lines) or [row[0] for row in kit_rows] != [row[0] for row in out_rows]:
        faults.add("rules-other", "rcx_patterns.rules", "its lines or tables differ from the kit's")
        return
    row_lines = {row[0] for row in kit_rows}
    for index, (kit_line, out_line) in enumerate(zip(kit_lines, out_lines)):
        if index not in row_lines and kit_line != out_line:
            faults.add("rules-other", f"line {index + 1}", "differs from the kit's")
    unscaled = {}
    changed = {}
    for (index, metal, pattern, kit_fields), (_, _, _, out_fields) in zip(kit_rows, out_rows):
        columns = capacitance_columns(pattern) if metal in SCALED_METALS else ()
        for column in range(4):
            if column in columns:
                kit_value = float(kit_fields[column])
                if not close(float(out_fields[column]), kit_value * SCALE):
                    unscaled.setdefault(metal, []).append(index + 1)
            elif out_fields[column] != kit_fields[column]:
                changed.setdefault(metal, []).append(index + 1)
    for metal, lines in sorted(unscaled.items()):
        faults.add("rules-capacitance", f"M{metal}", f"{len(lines)} capacitance figures not {SCALE:.2f} times "
                   f"the kit's, first on line {lines[0]}")
    for metal, lines in sorted(changed.items()):
        faults.add("rules-other", f"M{metal}", f"figures other than capacitance differ from the kit's on "
                   f"{len(lines)} lines, first on line {lines[0]}")


def check(args):
    faults = Faults()
    for step in (check_libraries, check_rc, check_rules):
        try:
            step(args, faults)
        except (KitError, OSError) as error:
            faults.add("parse", step.__name__.replace("check_", ""), str(error))
    for item in faults.items:
        print(item)
    if faults.items:
        print(f"kit check: {len(faults.items)} faults")
        return 1
    print("kit check: every output agrees with the kit")
    return 0


# build

def build(args):
    jobs = []
    for corner in args.corners:
        out_dir = os.path.join(args.out, "lib", corner)
        jobs += [(vt, path, out_dir) for vt, path in kit_libraries(args.kit, corner, args.groups, args.vts)]
    banned = {}
    cells = 0
    areas = {}
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for path, count, found, cell_areas in pool.map(update_library, jobs):
            cells += count
            banned.update(found)
            areas.update(cell_areas)
    write_text(os.path.join(args.out, "dont_use.txt"), "".join(f"{name}\n" for name in sorted(banned)))
    write_text(os.path.join(args.out, "banned.tsv"),
               "cell\tclass\n" + "".join(f"{name}\t{banned[name]}\n" for name in sorted(banned)))
    print(f"libraries: {len(jobs)} files, {cells} cell groups read, {len(banned)} cell names banned")
    for kind in CLASSES:
        names = [name for name in banned if banned[name] == kind]
        by_flavour = ", ".join(f"{flavour} {sum(name.endswith('_' + flavour) for name in names)}"
                               for flavour in ("R", "L", "SL"))
        print(f"  {kind:16} {len(names):3} ({by_flavour})")
    replacement_summary(banned, areas)
    print("setRC.tcl:")
    print("\n".join(update_rc(os.path.join(args.kit, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"))))
    print("rcx_patterns.rules:")
    print("\n".join(update_rules(os.path.join(args.kit, "rcx_patterns.rules"),
                                 os.path.join(args.out, "rcx_patterns.rules"))))


# banned instances in a netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def count(args):
    banned = {}
    if not os.path.isfile(args.banned):
        print(f"{args.banned}: missing, make the kit first")
        return 1
    for line in read_text(args.banned).splitlines()[1:]:
        name, kind = line.split("\t")
        banned[name] = kind
    status = 0
    for path in args.netlists:
        masters = {}
        for found in INSTANCE.finditer(read_text(path)):
            if found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
        cells = sum(number for name, number in masters.items() if "_ASAP7_75t_" in name)
        if not cells:
            print(f"{path}: no kit cell instances found")
            status = 1
            continue
        per_class = {kind: 0 for kind in CLASSES}
        for name, number in masters.items():
            if name in banned:
                per_class[banned[name]] += number
        listing = ", ".join(f"{kind} {per_class[kind]}" for kind in CLASSES)
        print(f"{path}: {cells} kit cell instances, banned: {listing}")
        for name in sorted(name for name in masters if name in banned):
            print(f"  {name} {masters[name]}")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("build", "check"):
        command = commands.add_parser(name)
        command.add_argument("--kit", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--corners", nargs="+", default=CORNERS)
        command.add_argument("--groups", nargs="+", default=GROUPS)
        command.add_argument("--vts", nargs="+", default=VTS, choices=VTS)
        command.add_argument("--jobs", type=int, default=2)
    command = commands.add_parser("count")
    command.add_argument("--banned", required=True)
    command.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    if args.command == "count":
        return count(args)
    if args.command == "build":
        try:
            build(args)
        except (KitError, OSError) as error:
            print(f"FAIL kit:parse build: {error}")
            return 1
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
