#!/usr/bin/env python3
# ============================================================================
# bypass_register.py : netlist copy with one register bypassed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# A flop's output follows its D input through one of these, with the
# flop's polarity.
FOLLOWERS = {"QN": "INVx1_ASAP7_75t_R", "Q": "BUFx2_ASAP7_75t_R"}

PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="flip-flop name, without the escape")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    # Synthesis adds a suffix from '$' on to a register's name.
    escaped = re.escape("\\" + args.instance) + r"(?:\$\S*)?"
    head = re.compile(r"\n([ \t]*)(\w+)[ \t]+(" + escaped + r")\s+\(")
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit(f"bypass_register: {len(found)} instances named {args.instance}")
    match = found[0]
    end = text.index(";", match.end())
    master = match.group(2)
    name = match.group(3)
    pins = dict(PIN.findall(text[match.end() - 1:end]))

    output = next((pin for pin in FOLLOWERS if pins.get(pin)), None)
    if not master.startswith(("SDF", "DFF")) or output is None or not pins.get("D"):
        sys.exit(f"bypass_register: {args.instance} ({master}) is not a flip-flop with D and Q or QN")

    # The flop gives way to a cell of the same name from D to its output,
    # so that the stage's value arrives one cycle early.
    follower = FOLLOWERS[output]
    replacement = (f"\n{match.group(1)}{follower} {name} (.A({pins['D']}),\n"
                   f"{match.group(1)}    .Y({pins[output]}))")
    text = text[:match.start()] + replacement + text[end:]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"bypass_register: {master} {args.instance} replaced by {follower} from D to {output} "
          f"in {args.out}")


if __name__ == "__main__":
    main()
