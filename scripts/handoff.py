#!/usr/bin/env python3
"""Collects the hand-off views of one design from the level folders and the sign-off runs into one folder,
with a MANIFEST.txt that sha256sum -c reads."""
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")

parser = argparse.ArgumentParser()
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--slice", type=Path, required=True, help="folder of the routed slice")
parser.add_argument("--top", type=Path, required=True, help="folder of the routed top")
parser.add_argument("--slice-signoff", type=Path, required=True)
parser.add_argument("--top-signoff", type=Path, required=True)
args = parser.parse_args()

# hand-off name, source
files = []
for level, folder in (("gpf_slice", args.slice), ("gpf_top", args.top)):
    files.append((f"gds/{level}.gds", folder / "final.gds"))
    files.append((f"netlist/{level}.v", folder / "final.v"))
    files.append((f"netlist/{level}_pg.v", folder / "final_pg.v"))
    # the kit's extraction rules hold one model, so one extraction serves every corner
    for corner in CORNERS:
        files.append((f"spef/{level}_{corner}.spef", folder / "final.spef"))
    for mode in MODES:
        files.append((f"sdc/{level}_{mode}.sdc", folder / f"final_{mode}.sdc"))
files.append(("lef/gpf_slice.lef", args.slice / "gpf_slice.lef"))
for corner in CORNERS:
    files.append((f"lib/gpf_slice_{corner}.lib", args.slice / f"gpf_slice_{corner}.lib"))

reports = {"gpf_slice": args.slice_signoff / "report.json", "gpf_top": args.top_signoff / "report.json"}

missing = [str(source) for _, source in files if not source.is_file()]
missing += [f"{path} (no sign-off run of {level})" for level, path in reports.items() if not path.is_file()]
if missing:
    for path in missing:
        print(f"handoff: missing {path}")
    sys.exit(1)



def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# each sign-off run must have read the level folders' present files
folders = {args.slice.name: args.slice, args.top.name: args.top}
stale = []
for level, path in reports.items():
    for name, recorded in json.loads(path.read_text())["inputs"].items():
        folder = folders.get(Path(name).parent.name)
        if folder is None:
            continue
        local = folder / Path(name).name
        if not local.is_file():
            stale.append(f"{level}: the sign-off run read {name}, which {folder} lacks")
        elif sha256(local) != recorded:
            stale.append(f"{level}: the sign-off run read another {name} than {local}")
if stale:
    for line in stale:
        print(f"handoff: {line}")
    sys.exit(1)

if args.out.exists():
    shutil.rmtree(args.out)
for name, source in files:
    target = args.out / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)

# sign-off: the run's report and a summary of each check
for level, path in reports.items():
    folder = args.out / "signoff" / level
    (folder / "checks").mkdir(parents=True)
    shutil.copyfile(path, folder / "report.json")
    report = json.loads(path.read_text())
    verdicts = [f"{level}: {report['verdict']}"]
    for check, result in report["checks"].items():
        lines = [f"{check}: {result['status']}"]
        if result.get("seconds") is not None:
            lines.append(f"time: {result['seconds']:.0f} s")
        for item in result.get("items", []):
            lines.append(f"{item['status']:<6} {item['name']}: {item['text']}")
        for note in result.get("notes", []):
            lines.append(f"note: {note}")
        (folder / "checks" / f"{check}.txt").write_text("\n".join(lines) + "\n")
        verdicts.append(f"  {check}: {result['status']}")
    (folder / "summary.txt").write_text("\n".join(verdicts) + "\n")

lines = []
for path in sorted(args.out.rglob("*")):
    if path.is_file() and path.name != "MANIFEST.txt":
        lines.append(f"{sha256(path)}  {path.relative_to(args.out)}")
(args.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"handoff: {len(lines)} files in {args.out}")
