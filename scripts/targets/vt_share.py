#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, Report, module_masters

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"}
SLICE = "gpf_slice"


def census(masters, path):
    """Counts of logic cells and of SLVT cells; macros, slices, taps, fill and decap are left out."""
    cells = 0
    slvt = 0
    for master, count in masters.items():
        if master in MACROS or master == SLICE or PHYSICAL_ONLY.match(master):
            continue
        if not STANDARD_CELL.search(master):
            raise NetlistError(f"{path}: {master} is neither a standard cell of the kit nor a known macro")
        cells += count
        if master.endswith("_SL"):
            slvt += count
    if cells == 0:
        raise NetlistError(f"{path}: no standard cells")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/gpf_top/final.v")
    parser.add_argument("--slice", default="build/gpf_slice/final.v")
    parser.add_argument("--report", default="build/targets/vt_share.txt")
    args = parser.parse_args()
    report = Report(args.report)

    try:
        top_masters = module_masters(args.top, "gpf_top")
        slice_masters = module_masters(args.slice, SLICE)
        top_cells, top_slvt = census(top_masters, args.top)
        slice_cells, slice_slvt = census(slice_masters, args.slice)
    except NetlistError as error:
        report.abort(str(error))
    copies = top_masters.get(SLICE, 0)
    if copies == 0:
        report.abort(f"{args.top}: no instance of {SLICE}")

    block_cells = top_cells + copies * slice_cells
    block_slvt = top_slvt + copies * slice_slvt
    print(f"cells: top {top_cells} ({top_slvt} SLVT), slice {slice_cells} ({slice_slvt} SLVT), "
          f"block {block_cells} ({block_slvt} SLVT) with {copies} slices")
    for name, slvt, cells in (("slice", slice_slvt, slice_cells), ("top", top_slvt, top_cells),
                              ("block", block_slvt, block_cells)):
        share = 100.0 * slvt / cells
        report.figure(f"slvt_share_{name}_pct", f"{share:.2f}", f"{LIMIT_PCT:g}", share <= LIMIT_PCT)
    report.close()


if __name__ == "__main__":
    main()
