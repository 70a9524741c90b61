#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import Report

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class DefError(Exception):
    pass


def macro_places(path):
    """Location and orientation of every component that is not a standard cell, from a DEF's COMPONENTS."""
    places = {}
    inside = False
    statement = ""
    try:
        source = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with source:
        for line in source:
            text = line.strip()
            if not inside:
                if text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            statement += " " + text
            if not text.endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise DefError(f"{path}: cannot read the component {' '.join(fields[:3])}")
            name, master = fields[1], fields[2]
            if STANDARD_CELL.search(master):
                continue
            placement = PLACEMENT.search(" ".join(fields))
            if not placement:
                raise DefError(f"{path}: {name} ({master}) has no placement")
            places[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    if not inside:
        raise DefError(f"{path}: no COMPONENTS section")
    if not places:
        raise DefError(f"{path}: no macro")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the signed-off level")
    parser.add_argument("--eco", required=True, help="DEF of the level after the ECO")
    parser.add_argument("--report", default="build/targets/macro_places.txt")
    args = parser.parse_args()
    report = Report(args.report)

    try:
        start = macro_places(args.start)
        eco = macro_places(args.eco)
    except DefError as error:
        report.abort(str(error))

    print(f"{args.level}: {len(start)} macros in {args.start}, {len(eco)} in {args.eco}")
    for name in sorted(set(start) | set(eco)):
        before = start.get(name)
        after = eco.get(name)
        value = "-" if after is None else f"{after[0]}@{after[1]},{after[2]},{after[3]}"
        limit = "-" if before is None else f"{before[0]}@{before[1]},{before[2]},{before[3]}"
        report.figure(f"{args.level}_macro_{name}", value, limit, before == after)
    report.close()


if __name__ == "__main__":
    main()
