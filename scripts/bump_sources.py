#!/usr/bin/env python3
"""Feed points of the top's supplies for the sign-off IR check: one bump of each rail every 50 um in x and
y, on that rail's M9 straps, read from the routed DEF. Prints the [power] sources lines of
signoff/gpf_top.toml."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

units = None
straps = {}
net = None
in_special = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            found = re.search(rf"\b{args.layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found and net is not None:
                width, x0, y0, x1, y1 = (int(value) for value in found.groups())
                if x0 != x1:
                    sys.exit(f"{args.layer} stripe of {net} is not vertical")
                straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))

if units is None or not all(name in straps for name in ("VDD", "VSS")):
    sys.exit("no units or no VDD and VSS straps on " + args.layer)

for name in ("VDD", "VSS"):
    columns = sorted(set(straps[name]))
    step = round(args.pitch * units)
    points = []
    last_x = None
    for x, low, high in columns:
        if last_x is not None and x - last_x < step:
            continue
        last_x = x
        count = (high - low) // step + 1
        y = low + (high - low - (count - 1) * step) // 2
        while y <= high:
            points.append(f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]')
            y += step
    if not points:
        sys.exit(f"no feed points on {name}")
    print(f"sources.{name} = [" + ", ".join(points) + "]")
