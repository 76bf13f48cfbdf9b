#!/usr/bin/env python3
import hashlib
import json
import re
import sys
from pathlib import Path

# FILES
# The GDS carries the time it was written, so it is compared without its date records.
FILES = [
    "flow/1_synth.v", "flow/2_floorplan.odb", "flow/2_pdn.odb", "flow/2_scan.odb", "flow/3_gpl.odb",
    "flow/3_stitch.odb", "flow/place.odb", "flow/4_cts.odb", "flow/5_grt.odb", "flow/5_route.odb",
    "flow/5_eco.odb", "flow/5_eco_swap.odb", "flow/final.def", "flow/final.v", "flow/final.spef",
    "flow/final.gds", "flow/handoff/snowdon_mcs.lef", "flow/handoff/pin_order.txt",
    "flow/handoff/snowdon_mcs_slow.lib", "flow/handoff/snowdon_mcs_typical.lib",
    "flow/handoff/snowdon_mcs_fast.lib",
]
GDS_DATE_RECORDS = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.md5()
    data = path.read_bytes()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            break
        if kind not in GDS_DATE_RECORDS:
            digest.update(data[position:position + length])
        position += length
    if position != len(data):
        raise ValueError(f"{path}: GDS records end at byte {position} of {len(data)}")
    return digest.hexdigest()


def digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.md5(path.read_bytes()).hexdigest()


def figures(build):
    report = json.loads((build / "signoff/snowdon_mcs/report.json").read_text())
    return report["verdict"], report["figures"]


def own_checks(build):
    lines = {}
    for line in (build / "flow/logs/own_checks.log").read_text().splitlines():
        match = re.match(r"^(PASS|FAIL) (\w+): (.*)$", line)
        if match:
            lines[match.group(2)] = f"{match.group(1)} {match.group(3)}"
    if not lines:
        raise ValueError(f"{build}: no own-check lines")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_runs.py BUILD_A BUILD_B")
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    differences = 0

    print("files")
    for name in FILES:
        paths = [first / name, second / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            sys.exit(f"FAIL compare: missing {', '.join(missing)}")
        same = digest(paths[0]) == digest(paths[1])
        differences += not same
        print(f"  {'same' if same else 'DIFFERS':8} {name}")

    print("sign-off figures")
    verdict_a, figures_a = figures(first)
    verdict_b, figures_b = figures(second)
    print(f"  verdict {verdict_a} / {verdict_b}")
    differences += verdict_a != verdict_b
    for key in sorted(set(figures_a) | set(figures_b)):
        value_a, value_b = figures_a.get(key), figures_b.get(key)
        if value_a != value_b:
            differences += 1
            print(f"  DIFFERS  {key}: {value_a} / {value_b}")
    print(f"  {len(set(figures_a) | set(figures_b))} figures compared")

    print("own checks")
    checks_a, checks_b = own_checks(first), own_checks(second)
    for key in sorted(set(checks_a) | set(checks_b)):
        same = checks_a.get(key) == checks_b.get(key)
        differences += not same
        print(f"  {'same' if same else 'DIFFERS':8} {key}: {checks_b.get(key)}")
        if not same:
            print(f"           was: {checks_a.get(key)}")

    print(f"{differences} differences")


if __name__ == "__main__":
    main()
