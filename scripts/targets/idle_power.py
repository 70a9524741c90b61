#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from netlist import NetlistError, Report, module_masters

CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
SCOPES = {"gpf_slice": "gpf_tb.dut.u_slice0", "gpf_top": "gpf_tb.dut"}
# the level that the netlist replaces, by its RTL folder
LEVEL_RTL = {"gpf_slice": "rtl/slice/", "gpf_top": "rtl/top/"}


def kit_models(flow_home):
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = {}
    for group in CELL_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            raise SystemExit(f"idle_power: no {group} cell model in {folder}")
        models[group] = found[-1]
    empty = folder / "empty.v"
    if not empty.exists():
        raise SystemExit(f"idle_power: no {empty}")
    models["empty"] = empty
    return models


def files(args):
    """File list of the gate-level workload run: the bench's RTL with one level as its netlist."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    out = Path(args.out)
    cells = out / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).is_file():
        raise SystemExit(f"idle_power: cannot read {args.netlist}")

    # The kit's models are RVT only. The LVT and SLVT cells share their logic, so renamed copies stand in.
    models = kit_models(flow_home)
    listed = []
    for group, path in models.items():
        text = path.read_text()
        for vt in ("L", "SL"):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            copy = copy.replace("altos_", f"altos_{vt}_")
            target = cells / f"{group}_{vt}.v"
            target.write_text(copy)
            listed.append(str(target))

    bench = []
    for line in Path("tb/bench_files.txt").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(LEVEL_RTL[args.level]):
            continue
        # The stall probes bind to the lanes' RTL inside each slice. Where the slice is the netlist, they
        # have nothing to bind to, and their check that some lane was counted would fail the run, so the
        # power run of that level goes without them and without their stall counts.
        if args.level == "gpf_slice" and line == "tb/gpf_bench_probes.sv":
            print("idle_power: tb/gpf_bench_probes.sv left out: its stall probes bind to the slice's RTL lanes, "
                  "which this run's netlist replaces, so this run has no stall counts")
            continue
        bench.append(line.replace("$FLOW_HOME", flow_home))
    defines = [f"+define+POWER_SCOPE={SCOPES[args.level]}"]
    # The routed top has neither gpf_regs nor the top's config_enable, so the probes of those two are left
    # out there; the slices stay RTL, and their probes, with the reset checks, are bound as in the RTL run.
    if args.level == "gpf_top" and "tb/gpf_bench_probes.sv" in bench:
        defines.append("+define+GPF_BENCH_NETLIST_TOP")
        print("idle_power: the bench probes of gpf_regs and gpf_top left out: the top's netlist has neither "
              "gpf_regs nor config_enable, so this run has no cfg_ stability check; the slices' probes stay")
    rvt = [str(path) for group, path in models.items() if str(path) not in bench]
    lines = defines + bench + [args.netlist] + rvt + listed
    lines.append(str(Path(__file__).parent / "power_dump.sv"))
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"{out / 'files.f'}: {len(lines) - 1} files")


def read_figures(path, level):
    figures = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        parts = line.split()
        if len(parts) != 3 or parts[0] != level:
            raise NetlistError(f"{path}: cannot read {line!r}")
        figures[parts[1]] = float(parts[2])
    for name in ("load_mw", "idle_mw", "limit_pct"):
        if name not in figures:
            raise NetlistError(f"{path}: no {name}")
    return figures


def block(args):
    """Idle share of the block: the top's own cells and every slice copy."""
    report = Report(args.report)
    try:
        top = read_figures(args.top_figures, "gpf_top")
        slice_ = read_figures(args.slice_figures, "gpf_slice")
        copies = module_masters(args.top_netlist, "gpf_top").get("gpf_slice", 0)
    except NetlistError as error:
        report.abort(str(error))
    if copies == 0:
        report.abort(f"{args.top_netlist}: no instance of gpf_slice")
    limit = slice_["limit_pct"]
    if top["limit_pct"] != limit:
        report.abort(f"the levels were held to {slice_['limit_pct']:g}% and {top['limit_pct']:g}%")
    load = top["load_mw"] + copies * slice_["load_mw"]
    idle = top["idle_mw"] + copies * slice_["idle_mw"]
    print(f"block: load {load:.3f} mW, idle {idle:.3f} mW, top and {copies} slices")
    for name, figures in (("gpf_slice", slice_), ("gpf_top", top)):
        share = 100.0 * figures["idle_mw"] / figures["load_mw"]
        report.figure(f"{name}_idle_share_pct", f"{share:.2f}", f"{limit:g}", share <= limit)
    share = 100.0 * idle / load
    report.figure("block_idle_share_pct", f"{share:.2f}", f"{limit:g}", share <= limit)
    report.close()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("files")
    listing.add_argument("--level", choices=sorted(SCOPES), required=True)
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--out", required=True)
    combined = commands.add_parser("block")
    combined.add_argument("--slice-figures", required=True)
    combined.add_argument("--top-figures", required=True)
    combined.add_argument("--top-netlist", required=True)
    combined.add_argument("--report", default="build/targets/idle_power.txt")
    args = parser.parse_args()
    if args.command == "files":
        files(args)
    else:
        block(args)


if __name__ == "__main__":
    main()
