#!/usr/bin/env python3
# ============================================================================
# checks_selftest.py : runs each check on its good and bad test inputs
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CASES = Path("tests/cases/checks")


def failed_items(output):
    return sorted({match.group(1).strip() for match in re.finditer(r"^FAIL  (.{22})", output, re.M)})


def run(label, command, expected):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failed = failed_items(output)
    exit_ok = (result.returncode == 0) == (not expected)
    ok = exit_ok and failed == sorted(expected)
    want = ", ".join(expected) if expected else "pass"
    got = ", ".join(failed) if failed else ("pass" if result.returncode == 0 else f"exit {result.returncode}")
    print(f"{'ok' if ok else 'WRONG':5} {label:28} expected {want}; got {got}")
    if not ok:
        print("      " + output.strip().replace("\n", "\n      "))
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--only", help="one group of cases: floorplan, slvt")
    args = parser.parse_args()

    with open(CASES / "cases.toml", "rb") as stream:
        table = tomllib.load(stream)

    results = []
    for case in table.get("floorplan", []) if args.only in (None, "floorplan") else []:
        lefs = [args.tech_lef, *args.cell_lefs]
        if case["level"] == "wmr":
            lefs += [*args.macro_lefs, str(CASES / "wmr_tile.lef")]
        command = [sys.executable, "scripts/floorplan_check.py", "--level", case["level"],
                   "--def", str(CASES / f"{case['case']}.def"), "--stage", case.get("stage", "place"),
                   "--limits", f"signoff/{case['level']}.limits.toml",
                   "--flow-dir", str(CASES / case.get("flow", "flow"))]
        if "outline" in case:
            command += ["--outline", str(CASES / f"{case['outline']}.def")]
        command += ["--lef", *lefs]
        results.append(run(f"floorplan {case.get('name', case['case'])}", command, case["fail"]))

    for case in table.get("slvt", []) if args.only in (None, "slvt") else []:
        command = [sys.executable, "scripts/slvt_share.py", *[str(CASES / f) for f in case["files"]]]
        results.append(run(f"slvt {case['case']}", command, case["fail"]))

    wrong = results.count(False)
    print(f"checks selftest: {len(results) - wrong} of {len(results)} cases as expected")
    return 1 if wrong or not results else 0


if __name__ == "__main__":
    sys.exit(main())
