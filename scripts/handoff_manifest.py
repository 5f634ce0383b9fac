#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of one level's hand-off folder
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

KINDS = [
    (r"\.gds$", "layout stream, merged with the cells' layouts{macros}"),
    (r"\.lef$", "abstract: size, pins, supply pins and obstructions"),
    (r"_(SS|TT|FF)\.lib$", "timing view at {corner}, written from the functional SDC without port drivers"),
    (r"\.v$", "routed netlist, without fill and tap cells"),
    (r"_(SS|TT|FF)\.spef$", "parasitics for the {corner} corner; the platform's rules hold one process corner, so all corners share one extraction"),
    (r"\.(func|shift)_(SS|TT|FF)\.sdc$", "constraints of the {mode} mode at {corner}, written by the timer with the port budgets resolved"),
]

CORNERS = {"SS": "slow (SS)", "TT": "typical (TT)", "FF": "fast (FF)"}
MODES = {"func": "functional", "shift": "scan shift"}


def describe(name, design, macros):
    for pattern, text in KINDS:
        match = re.search(pattern, name)
        if not match or not name.startswith(design):
            continue
        keys = match.groups()
        mode = MODES.get(keys[0], "") if keys else ""
        corner = CORNERS.get(keys[-1], "") if keys else ""
        return text.format(corner=corner, mode=mode, macros=macros)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="top module, which names the views")
    parser.add_argument("--release", required=True)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--database", required=True, type=pathlib.Path)
    parser.add_argument("--macros", default="")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    macros = f", with {args.macros}" if args.macros else ""
    rows = []
    for name in args.files:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff manifest: {path} is missing or empty")
        text = describe(name, args.design, macros)
        if text is None:
            sys.exit(f"handoff manifest: no description for {name}")
        rows.append((name, path.stat().st_size, sha256(path), text))
    if not args.database.is_file():
        sys.exit(f"handoff manifest: database {args.database} is missing")

    width = max(len(row[0]) for row in rows)
    lines = [
        f"Hand-off views of {args.level}",
        "",
        f"release    {args.release}",
        f"design     {args.design}",
        f"revision   {args.revision}",
        f"commit     {args.commit}",
        f"database   {args.database.name} (sha256 {sha256(args.database)})",
        "",
        f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  description",
    ]
    for name, size, digest, text in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {digest}  {text}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {args.level}, {len(rows)} files, revision {args.revision}")


if __name__ == "__main__":
    main()
