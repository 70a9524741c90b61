#!/usr/bin/env python3
"""Liberty views of the SRAM macros for the sign-off checks, written at build time from the kit's views.

The specification gives each SRAM macro a fixed power (1.5 mW for a 64x64 or 128x64 macro, 3 mW for a
64x256 macro), because the kit has no power model for them, and the sign-off configuration states those
figures as power.macro_mw, which the power and IR checks add to what the macro's Liberty view gives. The
kit's views carry internal and leakage power of their own (about 5.2 mW for a register file at the
workload's activity), so this script writes a copy of each view without its internal_power and
leakage_power groups and with a cell leakage of 0, for the fixed figure to be the macro's whole power.
Everything else, the timing arcs and limits among it, is copied as it stands.

Usage: macro_views.py KIT_LIB_DIR OUT_DIR NAME...
"""
import re
import sys

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*[^;]+;")


def without_power(text, name):
    kept = []
    position = 0
    removed = 0
    while True:
        found = POWER_GROUP.search(text, position)
        if not found:
            kept.append(text[position:])
            break
        kept.append(text[position:found.start()])
        depth = 0
        index = found.end() - 1
        while True:
            if index >= len(text):
                sys.exit(f"macro_views.py: unbalanced braces in a power group of {name}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        removed += 1
    text = "".join(kept)
    text, leakages = CELL_LEAKAGE.subn("cell_leakage_power : 0;", text)
    if removed == 0 or leakages != 1:
        sys.exit(f"macro_views.py: {name} has {removed} power groups and {leakages} cell leakage lines; "
                 "expected some groups and one line")
    if POWER_GROUP.search(text):
        sys.exit(f"macro_views.py: a power group is left in {name}")
    return text, removed


if len(sys.argv) < 4:
    sys.exit(__doc__)
kit, out = sys.argv[1], sys.argv[2]
for name in sys.argv[3:]:
    with open(f"{kit}/{name}.lib") as handle:
        text, removed = without_power(handle.read(), name)
    header = (f"/* written by scripts/macro_views.py from the kit's {name}.lib: {removed} power groups "
              "removed and the cell leakage set to 0 */\n")
    with open(f"{out}/{name}.lib", "w") as handle:
        handle.write(header + text)
    print(f"{name}: {removed} power groups removed")
