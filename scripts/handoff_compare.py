#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : hand-off slack against the sign-off figures
# ============================================================================

import argparse
import gzip
import hashlib
import json
import pathlib
import re
import sys

FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$")
COUNTS = {
    "unannotated_loaded": "drivers of loaded nets without parasitics",
    "partially_annotated": "drivers with partial parasitics",
}
OPERATING_POINT = ("nom_process", "nom_temperature", "nom_voltage")
LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(nom_[a-z]+)\s*:\s*([-+0-9.eE]+)\s*;")
CELL = re.compile(r"^\s*cell\s*\(")


def read_figures(path):
    """Figures and counts of one timer session, or the reason there are none."""
    if not path.is_file():
        return None, f"{path} is missing (the session failed or did not run)"
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=1)
        if len(words) != 2:
            return None, f"{path}:{number}: unparsed line {line!r}"
        values[words[0]] = words[1]
    for key in ("level", "mode", "corner", *COUNTS):
        if key not in values:
            return None, f"{path}: no {key} line"
    return values, None


def corner_pairs(texts, option):
    """CORNER=PATH arguments as a table, or the reason they are unread."""
    pairs = {}
    for text in texts:
        corner, _, path = text.partition("=")
        if not corner or not path or corner in pairs:
            return None, f"unread {option} {text!r}"
        pairs[corner] = pathlib.Path(path)
    return pairs, None


def liberty_header(path):
    """Library name and operating point of a Liberty file, up to its first cell."""
    opener = gzip.open if path.suffix == ".gz" else open
    header = {}
    try:
        with opener(path, "rt") as stream:
            for line in stream:
                if CELL.match(line):
                    break
                match = LIBRARY.match(line)
                if match and "library" not in header:
                    header["library"] = match.group(1)
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in OPERATING_POINT:
                    header.setdefault(match.group(1), float(match.group(2)))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        return None, f"{path} unread ({type(error).__name__}: {error})"
    missing = [key for key in ("library", *OPERATING_POINT) if key not in header]
    if missing:
        return None, f"{path} gives no {' or '.join(missing)}"
    return header, None


def liberty_faults(views, kit):
    """Each view against the kit's library of its corner: rows and faults."""
    rows = []
    faults = []
    for corner, path in views.items():
        header, reason = liberty_header(path)
        if header is None:
            faults.append(reason)
            continue
        if corner not in kit:
            faults.append(f"no kit library for corner {corner}")
            continue
        reference, reason = liberty_header(kit[corner])
        if reference is None:
            faults.append(reason)
            continue
        wrong = []
        if not header["library"].endswith(f"_{corner}"):
            wrong.append(f"library {header['library']}")
        for key in OPERATING_POINT:
            if abs(header[key] - reference[key]) > 1e-6:
                wrong.append(f"{key} {header[key]:g} against {reference[key]:g}")
        if wrong:
            faults.append(f"{path.name} is not of corner {corner} ({', '.join(wrong)})")
        rows.append((path.name, corner, header, "FAIL" if wrong else "pass"))
    return rows, faults


def macro_liberty_fault(report, path):
    """Why a macro's Liberty is not the one that sign-off read, or None."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        return "sign-off report lists no inputs"
    keys = [key for key in inputs if pathlib.PurePath(key).name == path.name]
    if len(keys) != 1:
        return f"sign-off report names {len(keys)} views {path.name}"
    try:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
    except OSError as error:
        return f"macro view {path} unread ({type(error).__name__})"
    if inputs[keys[0]] != digest:
        return (f"{path.name} is not the view that sign-off read ({keys[0]} sha256 {inputs[keys[0]][:12]}, "
                f"{path} {digest[:12]})")
    return None


def layout_fault(report, level, layout):
    """Why the sign-off run did not judge this layout, or None."""
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        return "sign-off report lists no inputs"
    keys = [key for key in inputs if key == f"{level}/final.def" or key.endswith(f"/{level}/final.def")]
    if len(keys) != 1:
        return f"sign-off report names {len(keys)} layouts of {level}"
    try:
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    except OSError as error:
        return f"layout {layout} unread ({type(error).__name__})"
    if inputs[keys[0]] != digest:
        return f"sign-off judged another layout ({keys[0]} sha256 {inputs[keys[0]][:12]}, {layout} {digest[:12]})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off report.json")
    parser.add_argument("--layout", type=pathlib.Path, help="routed DEF that the views were written from")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="the level's own Liberty view of a corner")
    parser.add_argument("--kit-liberty", action="append", default=[], metavar="CORNER=PATH",
                        help="a kit library of the corner, whose operating point the views must have")
    parser.add_argument("--macro-liberty", action="append", default=[], type=pathlib.Path,
                        help="a hand-off Liberty of a hardened level that the timing read")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("figures", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    lines = []
    report = None

    # Sign-off figures
    reference = {}
    try:
        report = json.loads(args.signoff.read_text())
        reference = report["figures"]
        if not isinstance(reference, dict):
            raise TypeError("figures is not a table")
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"sign-off report {args.signoff} unread ({type(error).__name__}: {error})")
    else:
        if args.layout:
            reason = layout_fault(report, args.level, args.layout)
            if reason:
                failures.append(reason)

    # Hand-off figures, one session each
    rows = []
    for path in args.figures:
        values, reason = read_figures(path)
        if values is None:
            failures.append(reason)
            continue
        if values["level"] != args.level:
            failures.append(f"{path} is of {values['level']}, not {args.level}")
        for key, text in COUNTS.items():
            if not values[key].isdigit():
                failures.append(f"{path}: unparsed {key} {values[key]!r}")
            elif int(values[key]):
                failures.append(f"{values['mode']} {values['corner']}: {values[key]} {text}")
        found = [key for key in values if FIGURE.match(key)]
        for side in ("setup", "hold"):
            key = f"{side}_slack_{values['mode']}_{values['corner']}_ns"
            if key not in found:
                failures.append(f"{path}: no figure {key}")
        for key in found:
            rows.append((key, values[key], path))

    if not rows and not failures:
        failures.append("no figures")

    # Liberty views of the level, each of its own corner
    liberty_rows = []
    views, reason = corner_pairs(args.liberty, "--liberty")
    kit, kit_reason = corner_pairs(args.kit_liberty, "--kit-liberty")
    for text in (reason, kit_reason):
        if text:
            failures.append(text)
    if views and kit is not None:
        liberty_rows, faults = liberty_faults(views, kit)
        failures += faults

    # Liberty of the hardened levels inside, as sign-off read them
    macro_rows = []
    for path in args.macro_liberty:
        reason = macro_liberty_fault(report, path) if isinstance(report, dict) else "no sign-off report to compare with"
        if reason:
            failures.append(reason)
        macro_rows.append((path, "FAIL" if reason else "pass"))

    lines.append(f"Hand-off timing of {args.level} against {args.signoff} (tolerance {args.tolerance_ps:g} ps)")
    lines.append(f"{'figure':<28} {'hand-off ns':>12} {'sign-off ns':>12} {'difference ps':>14}  verdict")
    for key, text, path in sorted(rows):
        try:
            value = float(text)
        except ValueError:
            failures.append(f"{path}: unparsed {key} {text!r}")
            continue
        if key not in reference:
            failures.append(f"sign-off report has no {key}")
            lines.append(f"{key:<28} {value:>12.6f} {'none':>12} {'':>14}  FAIL")
            continue
        signed = float(reference[key])
        difference = (value - signed) * 1000.0
        verdict = "pass" if abs(difference) <= args.tolerance_ps + 1e-9 else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{key} {difference:+.3f} ps from sign-off")
        lines.append(f"{key:<28} {value:>12.6f} {signed:>12.6f} {difference:>+14.3f}  {verdict}")

    if liberty_rows:
        lines.append(f"{'Liberty view':<28} {'corner':>6} {'library':<16} {'process':>7} {'temp C':>7} "
                     f"{'volts':>6}  verdict")
        for name, corner, header, verdict in liberty_rows:
            lines.append(f"{name:<28} {corner:>6} {header['library']:<16} {header['nom_process']:>7g} "
                         f"{header['nom_temperature']:>7g} {header['nom_voltage']:>6g}  {verdict}")
    for path, verdict in macro_rows:
        lines.append(f"macro view {path} against sign-off's: {verdict}")

    for reason in failures:
        lines.append(f"  fault: {reason}")
    if failures:
        lines.append(f"handoff check {args.level}: FAIL ({len(failures)} faults)")
    else:
        extra = ""
        if liberty_rows:
            extra += f", {len(liberty_rows)} Liberty views of their corner"
        if macro_rows:
            extra += f", {len(macro_rows)} macro views as signed off"
        lines.append(f"handoff check {args.level}: pass ({len(rows)} figures within {args.tolerance_ps:g} ps{extra})")

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
