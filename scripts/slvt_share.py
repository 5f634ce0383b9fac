#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import ReadError, open_text, threshold_flavour, unescape   # noqa: E402

LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
MEMORY = re.compile(r"^fakeram")


def read_cells(path):
    """Design name and a count of instances by master."""
    masters = {}
    name = None
    with open_text(path) as stream:
        text = stream.read()
    if str(path).endswith(".def") or str(path).endswith(".def.gz"):
        name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not name or not section:
            raise ReadError(f"{path}: no DESIGN or COMPONENTS section")
        for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M):
            masters[master] = masters.get(master, 0) + 1
        if sum(masters.values()) != int(section.group(1)):
            raise ReadError(f"{path}: {sum(masters.values())} components read, {section.group(1)} declared")
        return name.group(1), masters
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if len(modules) != 1:
        raise ReadError(f"{path}: {len(modules)} modules, a flat netlist of one module expected")
    body = re.sub(r"//.*", "", text)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    for master, instance in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return unescape(modules[0]), masters


def main():
    paths = sys.argv[1:]
    if not paths:
        print("usage: slvt_share.py NETLIST_OR_DEF ...")
        return 1
    designs = {}
    try:
        for path in paths:
            name, masters = read_cells(path)
            designs[name] = (path, masters)
    except (ReadError, OSError) as error:
        print(f"FAIL  input                  {error}")
        return 1

    totals = {}
    failed = []

    def count(name, stack=()):
        if name in totals:
            return totals[name]
        flavours = {"R": 0, "L": 0, "SL": 0}
        path, masters = designs[name]
        for master, number in masters.items():
            vt = threshold_flavour(master)
            if vt is not None:
                if not PHYSICAL.match(master):
                    flavours[vt] += number
            elif master in designs and master not in stack:
                inner = count(master, stack + (name,))
                for key in flavours:
                    flavours[key] += number * inner[key]
            elif not MEMORY.match(master):
                failed.append(f"{name}: master {master} ({number}) is neither a standard cell, a memory, "
                              f"nor a design given here")
        totals[name] = flavours
        return flavours

    print(f"{'design':10} {'cells':>9} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}  (taps, fill and decap left out)")
    for name, (path, _) in designs.items():
        flavours = count(name)
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells if cells else 0.0
        print(f"{name:10} {cells:9d} {flavours['SL']:8d} {flavours['L']:8d} {flavours['R']:8d} {share:7.1f}  {path}")
        if not cells:
            failed.append(f"{name}: no standard cells")
        elif share > LIMIT_PCT:
            failed.append(f"{name}: SLVT share {share:.1f}% above {LIMIT_PCT:.0f}%")
    for reason in failed:
        print(f"FAIL  slvt share             {reason}")
    print(f"slvt share: {'FAIL' if failed else 'pass'} (limit {LIMIT_PCT:.0f}% of standard cells; "
          f"a design that holds another given here counts its cells in)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
