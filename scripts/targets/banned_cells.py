#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, Report, module_masters

CLASSES = ("slvt_sequential", "slvt_clock_gate", "sub_unit_drive")


def banned_class(master):
    if "xp" in master.split("_ASAP7_75t_")[0]:
        return "sub_unit_drive"
    if master.startswith("ICG"):
        return "slvt_clock_gate"
    return "slvt_sequential"


def read_banned(path):
    try:
        with open(path) as source:
            names = {line.strip() for line in source if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if not names:
        raise NetlistError(f"{path} names no banned cell")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="MODULE=PATH",
                        help="a level's final netlist and its module; may be repeated")
    parser.add_argument("--banned", default="build/kit/dont_use.txt")
    parser.add_argument("--report", default="build/targets/banned_cells.txt")
    args = parser.parse_args()
    report = Report(args.report)

    try:
        banned = read_banned(args.banned)
        levels = []
        for entry in args.netlist:
            module, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--netlist {entry} is not MODULE=PATH")
            levels.append((module, module_masters(path, module)))
    except NetlistError as error:
        report.abort(str(error))

    print(f"{len(banned)} banned cells in {args.banned}")
    for module, masters in levels:
        counts = Counter()
        for master, count in masters.items():
            if master in banned:
                counts[banned_class(master)] += count
                print(f"{module}: {count} x {master}")
        for name in CLASSES:
            report.figure(f"{module}_banned_{name}", counts[name], 0, counts[name] == 0)
    report.close()


if __name__ == "__main__":
    main()
