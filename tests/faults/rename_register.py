#!/usr/bin/env python3
# ============================================================================
# rename_register.py : one register renamed in a netlist and its SPEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def spef_name(name):
    """A name as the SPEF's name map writes it, with . [ ] $ / escaped."""
    return re.sub(r"([.\[\]$/])", r"\\\1", name)


def replace(path, out, old, new):
    text = Path(path).read_text()
    count = text.count(old)
    if not count:
        sys.exit(f"rename_register: {old} is not in {path}")
    Path(out).write_text(text.replace(old, new))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--spef", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--register", required=True, help="name of the register, without its cell suffix")
    parser.add_argument("--to", required=True, help="its new name")
    args = parser.parse_args()

    # The bit index is followed by the cell suffix ($_SDFF_PP0_, say) in both
    # files, so the name cannot match a longer index.
    netlist = replace(*args.netlist, args.register + "$", args.to + "$")
    spef = replace(*args.spef, spef_name(args.register) + "\\$", spef_name(args.to) + "\\$")
    print(f"rename_register: {args.register} to {args.to}, {netlist} places in the netlist, {spef} in the SPEF")


if __name__ == "__main__":
    main()
