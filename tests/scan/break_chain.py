#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one scan connection broken
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def scan_input(text, name):
    """Span of the net on the SI pin of instance name."""
    head = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
    if not head:
        sys.exit(f"break_chain: instance {name} not found")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, head.end(), end)
    if not pin:
        sys.exit(f"break_chain: instance {name} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the good netlist")
    parser.add_argument("--mode", choices=("open", "skip", "gate"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.loads(Path(args.chains).read_text())
    text = Path(args.netlist).read_text()

    # Middle flop of the middle chain among the level's own flops
    own = [chain for chain in chains if sum("/" not in name for name in chain["flops"]) >= 3]
    if not own:
        sys.exit("break_chain: no chain with three of the level's own flip-flops")
    chain = own[len(own) // 2]
    flops = [name for name in chain["flops"] if "/" not in name]
    position = len(flops) // 2
    victim = flops[position]

    if args.mode == "gate":
        # The first clock gate's test enable goes to a net that nothing
        # drives, so its registers take no defined clock in shift.
        head = re.search(r"\n\s*(ICG\w+)\s+(\S+)\s*\(", text)
        if not head:
            sys.exit("break_chain: no clock gate in the netlist")
        end = text.index(";", head.end())
        pin = re.compile(r"\.SE\(\s*([^)]*?)\s*\)").search(text, head.end(), end)
        if not pin:
            sys.exit(f"break_chain: clock gate {head.group(2)} has no SE connection")
        text = text[:pin.start(1)] + "scan_break_open" + text[pin.end(1):]
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_break_open;\1", text, count=1)
        Path(args.out).write_text(text)
        Path(args.out).with_suffix(".chain").write_text("any\n")
        print(f"break_chain: clock gate {head.group(2)} SE left undriven")
        return

    if args.mode == "open":
        # The flop's scan input goes to a net that nothing drives.
        start, end = scan_input(text, victim)
        text = text[:start] + "scan_break_open" + text[end:]
        text = re.sub(r"(\n\s*wire\s)", r"\n wire scan_break_open;\1", text, count=1)
        change = f"{victim} SI left undriven"
    else:
        # The next flop takes the victim's own scan input, so the victim
        # drops out of the chain and the chain is one flop shorter.
        following = flops[position + 1]
        start, end = scan_input(text, victim)
        source = text[start:end]
        start, end = scan_input(text, following)
        text = text[:start] + source + text[end:]
        change = f"{following} SI moved to {source}, skipping {victim}"

    Path(args.out).write_text(text)
    Path(args.out).with_suffix(".chain").write_text(f"{chain['chain']}\n")
    print(f"break_chain: chain {chain['chain']}, {change}")


if __name__ == "__main__":
    main()
