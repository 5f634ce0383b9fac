#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : hand-off slack against the sign-off figures
# ============================================================================

import argparse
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
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("figures", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    lines = []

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

    for reason in failures:
        lines.append(f"  fault: {reason}")
    if failures:
        lines.append(f"handoff check {args.level}: FAIL ({len(failures)} faults)")
    else:
        lines.append(f"handoff check {args.level}: pass ({len(rows)} figures within {args.tolerance_ps:g} ps)")

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
