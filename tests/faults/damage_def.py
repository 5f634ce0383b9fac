#!/usr/bin/env python3
# ============================================================================
# damage_def.py : floorplan, Vt and routing faults planted in a built DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def block_north(text, share):
    """A placement blockage over the north share of the die, full width."""
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        sys.exit("damage_def: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    bottom = y1 - round((y1 - y0) * share)
    rect = f"    - PLACEMENT RECT ( {x0} {bottom} ) ( {x1} {y1} ) ;\n"
    section = re.search(r"^BLOCKAGES\s+(\d+)\s*;\n", text, re.M)
    if section:
        count = int(section.group(1)) + 1
        return text[:section.start()] + f"BLOCKAGES {count} ;\n" + rect + text[section.end():]
    end = text.rindex("END DESIGN")
    return text[:end] + "BLOCKAGES 1 ;\n" + rect + "END BLOCKAGES\n\n" + text[end:]


def turn(text, instance, orient):
    """The orientation of one placed instance, named without DEF escapes."""
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+"
                         r"\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)", re.M)
    found = 0

    def replace(match):
        nonlocal found
        if match.group(2).replace("\\", "") != instance:
            return match.group(0)
        found += 1
        return match.group(1) + orient + match.group(4)

    text = pattern.sub(replace, text)
    if found != 1:
        sys.exit(f"damage_def: {found} placed instances named {instance}")
    return text


def threshold(text, old, new):
    """Every standard cell of one Vt flavour in the COMPONENTS section moved to another."""
    section = re.search(r"^COMPONENTS\s+\d+\s*;.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("damage_def: no COMPONENTS section")
    body, count = re.subn(r"(?<=_ASAP7_75t_)" + re.escape(old) + r"(?=\s)", new, section.group(0))
    if not count:
        sys.exit(f"damage_def: no cell of flavour {old}")
    return text[:section.start()] + body + text[section.end():]


def unroute(text, net):
    """The routing of one signal net, named as the DEF writes it, taken out."""
    section = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("damage_def: no NETS section")
    body = section.group(0)
    start = re.search(r"^\s*-\s+" + re.escape(net) + r"\s", body, re.M)
    if not start:
        sys.exit(f"damage_def: no net {net}")
    end = body.index(";", start.start())
    while body[end + 1:end + 2] not in ("\n", ""):
        end = body.index(";", end + 1)
    statement = body[start.start():end + 1]
    cut = re.sub(r"\+\s+ROUTED\b.*?(?=\+\s+[A-Z]|;\Z)", "", statement, flags=re.S)
    if cut == statement:
        sys.exit(f"damage_def: net {net} has no routing")
    body = body[:start.start()] + cut + body[end + 1:]
    return text[:section.start()] + body + text[section.end():]


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--block-north", type=float, metavar="SHARE")
    parser.add_argument("--turn", nargs=2, metavar=("INSTANCE", "ORIENT"))
    parser.add_argument("--threshold", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--unroute", metavar="NET")
    args = parser.parse_args()

    path = Path(args.def_file)
    text = path.read_text()
    if args.block_north:
        text = block_north(text, args.block_north)
    if args.turn:
        text = turn(text, *args.turn)
    if args.threshold:
        text = threshold(text, *args.threshold)
    if args.unroute:
        text = unroute(text, args.unroute)
    path.write_text(text)


if __name__ == "__main__":
    main()
