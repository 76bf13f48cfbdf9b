#!/usr/bin/env python3

import re
import sys
from pathlib import Path


# The requirements fix SRAM power for IR analysis, and sign-off adds it (power.macro_mw) to whatever power the
# macro's Liberty states. The kit's fakeram views carry placeholder energies of their own, so these copies drop the
# internal_power groups and the cell leakage and keep every timing group.
def strip_power(text):
    removed = 0
    output = []
    position = 0
    pattern = re.compile(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", re.MULTILINE)
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        depth = 0
        end = match.end() - 1
        while True:
            character = text[end]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        output.append(text[position:match.start()])
        position = text.index("\n", end) + 1
        removed += 1
    output.append(text[position:])
    stripped = "".join(output)

    stripped, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", stripped, flags=re.MULTILINE)
    return stripped, removed, leakage


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sram_power_views.py OUT_DIR LIB...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        stripped, removed, leakage = strip_power(source.read_text())

        # A view with nothing to take out, or with power data left, means the kit's format has changed.
        if removed == 0 or leakage != 1:
            sys.exit(f"{source}: {removed} internal_power groups and {leakage} cell_leakage_power lines found")
        if re.search(r"internal_power|rise_power|fall_power|\bcell_leakage_power", stripped):
            sys.exit(f"{source}: power data left after stripping")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"{source}: unbalanced braces after stripping")

        target = out_dir / source.name
        target.write_text(stripped)
        print(f"{target}: {removed} internal_power groups and the cell leakage removed")


if __name__ == "__main__":
    main()
