#!/usr/bin/env python3
"""Inputs of the flat static IR-drop check across both levels (scripts/targets/flat_ir.tcl).

The sign-off runs judge each level's drop against its share of the limit, the top with each slice drawn as
one block on its supply pins. This check takes the whole drop at once: it writes a DEF of the routed top in
which each slice instance is replaced by the components and the VDD and VSS wires of the routed slice DEF,
moved to that instance's place. Signal nets are left out, since the drop analysis reads only the supply
wires.

It also writes the power of each instance at full load, from the power report of each level's sign-off run
(power/instances.tsv, in W), except that each SRAM macro draws the specification's fixed figure in place of
what its Liberty view gives (the kit has no power model for them), and the feed points of
each rail from the sources of the top's sign-off configuration. Instances without power (fill, tap and
most decap cells) are left out of the DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top-def", required=True)
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-power", required=True)
parser.add_argument("--slice-power", required=True)
parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the feed points")
parser.add_argument("--out", required=True, help="folder for flat.def, power.tsv and feeds_NET.txt")
parser.add_argument("--slice-master", default="gpf_slice")
args = parser.parse_args()

# the specification's power of each SRAM macro, in W, in place of what its Liberty view gives
MACRO_W = {"fakeregfile_64x64": 1.5e-3, "fakeregfile_128x64": 1.5e-3, "fakeram7_64x256": 3.0e-3}
SUPPLIES = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"flat_ir.py: {message}")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"cannot read '{line.strip()}' in {path}")
            watts = MACRO_W.get(fields[1], float(fields[column]))
            power[fields[0]] = (fields[1], watts)
    if not power:
        fail(f"{path} lists no instance")
    return power


def plain(name):
    return name.replace("\\", "")


def move(text, dx, dy):
    """Moves every point ( x y ) of a DEF statement; '*' repeats a coordinate and stays."""
    def shift(found):
        x, y, extension = found.group(1), found.group(2), found.group(3) or ""
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(shift, text)


def sections(path):
    """Yields (section, statement) for every statement of a DEF, a statement being the lines up to ';'."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                found = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if found:
                    section = found.group(1)
                    yield section, "BEGIN"
                    continue
                yield None, line
                continue
            if stripped == f"END {section}":
                if buffer:
                    fail(f"unterminated statement at the end of {section} in {path}")
                yield section, "END"
                section = None
                continue
            buffer.append(line)
            if stripped.endswith(";"):
                yield section, "".join(buffer)
                buffer = []


top_power = read_power(args.top_power)
slice_power = read_power(args.slice_power)

# the slice: vias, components with power, supply wires
slice_vias = []
slice_components = []
slice_wires = {name: [] for name in SUPPLIES}
for section, statement in sections(args.slice_def):
    if section == "VIAS" and statement not in ("BEGIN", "END"):
        slice_vias.append(statement)
    elif section == "COMPONENTS" and statement not in ("BEGIN", "END"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            fail(f"cannot read component '{statement.strip()}' of the slice")
        name = plain(found.group(1))
        if name not in slice_power:
            fail(f"the slice's power report has no {name}")
        if slice_power[name][1] > 0:
            slice_components.append((found.group(1), statement))
    elif section == "SPECIALNETS" and statement not in ("BEGIN", "END"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found or found.group(1) not in SUPPLIES:
            fail(f"unexpected special net in the slice: {statement[:80]}")
        body = statement.split("+ ROUTED", 1)
        if len(body) != 2:
            fail(f"the slice's {found.group(1)} has no routed wires")
        wires = body[1].rstrip().rstrip(";")
        wires = re.sub(r"\+\s*USE\s+(POWER|GROUND)", "", wires)
        slice_wires[found.group(1)].append(wires)
if not slice_components or not all(slice_wires.values()):
    fail("the slice DEF gave no components or no supply wires")

via_names = {}
for statement in slice_vias:
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    via_names[name] = "slice_" + name


def rename_vias(text):
    return re.sub(r"(?<=\) )(\S+)(?=\s*$)", lambda found: via_names.get(found.group(1), found.group(1)), text,
                  flags=re.M)


# the top: slice instances and their places first
slices = {}
with open(args.top_def) as handle:
    for line in handle:
        found = re.match(rf"\s*-\s+(\S+)\s+{args.slice_master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if found:
            if found.group(4) != "N":
                fail(f"{found.group(1)} stands in orientation {found.group(4)}; only N is moved here")
            slices[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        elif line.startswith("END COMPONENTS"):
            break
if not slices:
    fail(f"the top DEF has no instance of {args.slice_master}")

flat = open(f"{args.out}/flat.def", "w")
power_out = open(f"{args.out}/power.tsv", "w")
power_out.write("instance\twatts\n")
total = {"top": 0.0, "slices": 0.0}
kept = 0
for section, statement in sections(args.top_def):
    if section is None:
        flat.write(statement)
    elif section == "VIAS":
        if statement == "BEGIN":
            vias = []
        elif statement == "END":
            flat.write(f"VIAS {len(vias) + len(slice_vias)} ;\n")
            flat.writelines(vias)
            for via in slice_vias:
                name = re.match(r"\s*-\s+(\S+)", via).group(1)
                flat.write(via.replace(f"- {name} ", f"- {via_names[name]} ", 1))
            flat.write("END VIAS\n")
        else:
            vias.append(statement)
    elif section == "COMPONENTS":
        if statement == "BEGIN":
            components = []
        elif statement == "END":
            for instance, (dx, dy) in sorted(slices.items()):
                for name, text in slice_components:
                    flat_name = f"{instance}/{name}"
                    components.append(move(text.replace(f"- {name} ", f"- {flat_name} ", 1), dx, dy))
                    watts = slice_power[plain(name)][1]
                    power_out.write(f"{plain(flat_name)}\t{watts:.6e}\n")
                    total["slices"] += watts
            flat.write(f"COMPONENTS {len(components)} ;\n")
            flat.writelines(components)
            flat.write("END COMPONENTS\n")
        else:
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            name = plain(found.group(1))
            if found.group(2) == args.slice_master:
                continue
            if name not in top_power:
                fail(f"the top's power report has no {name}")
            watts = top_power[name][1]
            if watts > 0:
                components.append(statement)
                power_out.write(f"{name}\t{watts:.6e}\n")
                total["top"] += watts
    elif section == "SPECIALNETS":
        if statement == "BEGIN":
            flat.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        elif statement == "END":
            flat.write("END SPECIALNETS\n")
        else:
            found = re.match(r"\s*-\s+(\S+)", statement)
            if not found or found.group(1) not in SUPPLIES:
                fail(f"unexpected special net in the top: {statement[:80]}")
            text = statement.rstrip().rstrip(";").rstrip()
            flat.write(text + "\n")
            for instance, (dx, dy) in sorted(slices.items()):
                for wires in slice_wires[found.group(1)]:
                    flat.write("      NEW" + rename_vias(move(wires, dx, dy)) + "\n")
            flat.write("      ;\n")
    elif section == "PINS":
        if statement == "BEGIN":
            pins = []
        elif statement == "END":
            supply_pins = [pin for pin in pins if re.search(r"\+\s*NET\s+(VDD|VSS)\b", pin)]
            flat.write(f"PINS {len(supply_pins)} ;\n")
            flat.writelines(supply_pins)
            flat.write("END PINS\n")
        else:
            pins.append(statement)
    elif section == "NETS":
        if statement == "BEGIN":
            flat.write("NETS 0 ;\nEND NETS\n")
flat.close()
power_out.close()

# feed points: the sources of the top's configuration, one file a net, 'layer x y' in um
with open(args.config) as handle:
    config = handle.read()
for name in SUPPLIES:
    found = re.search(rf"^sources\.{name}\s*=\s*\[(.*)\]\s*$", config, re.M)
    if not found:
        fail(f"{args.config} has no sources.{name}")
    points = re.findall(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', found.group(1))
    if not points:
        fail(f"cannot read the sources.{name} of {args.config}")
    with open(f"{args.out}/feeds_{name}.txt", "w") as out:
        for layer, x, y in points:
            out.write(f"{layer} {x} {y}\n")

print(f"slices moved: {', '.join(f'{name} at {place}' for name, place in sorted(slices.items()))}")
print(f"power: top {1e3 * total['top']:.2f} mW, slices {1e3 * total['slices']:.2f} mW, "
      f"{len(slice_components)} powered instances a slice")
