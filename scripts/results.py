#!/usr/bin/env python3
# ============================================================================
# results.py : results datasheet and integration tables from a build
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import tempfile
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

GENERATOR = "scripts/results.py"
LIMITED = ("evaluator", "chain", "falloff")
OTHERS = ("flattener", "scheduler", "video_in", "video_out")
CORNERS = ("SS", "TT", "FF")
MARGIN_PS = 35.0
LATENCY_CYCLES = 51
LATENCY_LIMIT = 56
PIXEL_RATE_MPPS = 1188

# Reports of a build folder; a self-test replaces one with --report NAME=PATH
REPORTS = {
    "signoff_top": "signoff/wmr/report.json",
    "signoff_tile": "signoff/wmr_tile/report.json",
    "bench_top": "signoff/wmr/bench",
    "bench_tile": "signoff/wmr_tile/bench",
    "gatesim_top": "signoff/wmr/gatesim/final",
    "gatesim_tile": "signoff/wmr_tile/gatesim/final",
    "latency_top": "latency/wmr/sim.log",
    "latency_tile": "latency/wmr_tile/sim.log",
    "flat_SS": "checks/flat_timing/flat_timing_SS.txt",
    "flat_FF": "checks/flat_timing/flat_timing_FF.txt",
    "stage_tile": "wmr_tile/reports/stage_slack.txt",
    "stage_top": "wmr/reports/stage_slack.txt",
    "def_top": "wmr/final.def",
    "lef_top": "wmr/views/wmr.lef",
    "chains_top": "scan/wmr/chains.txt",
    "chains_tile": "scan/wmr_tile/chains.txt",
    "place_top": "wmr/logs/place.log",
    "place_tile": "wmr_tile/logs/place.log",
    "sources_top": "wmr/power_sources.toml",
    **{f"lib_top_{corner}": f"wmr/views/wmr_{corner}.lib" for corner in CORNERS},
    **{f"lib_tile_{corner}": f"wmr_tile/views/wmr_tile_{corner}.lib" for corner in CORNERS},
}


class Missing(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
class Build:
    def __init__(self, folder, overrides):
        self.folder = Path(folder)
        self.overrides = overrides
        self.read = {}

    def path(self, name):
        path = Path(self.overrides.get(name) or self.folder / REPORTS[name])
        if not path.exists():
            raise Missing(f"{name}: {path} is missing")
        return path

    def text(self, name):
        path = self.path(name)
        if not path.is_file() or path.stat().st_size == 0:
            raise Missing(f"{name}: {path} is empty or not a file")
        data = path.read_bytes()
        self.read[name] = (path, hashlib.sha256(data).hexdigest()[:12])
        return data.decode(errors="replace")

    def logs(self, name, pattern):
        folder = self.path(name)
        files = sorted(folder.glob(pattern))
        if not files:
            raise Missing(f"{name}: no {pattern} in {folder}")
        self.read[name] = (folder, f"{len(files)} logs")
        return [(file, file.read_text(errors="replace")) for file in files]


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{what}: '{text}' is not a number")


def figure(report, name, where):
    figures = report.get("figures", {})
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise Missing(f"{where}: figure {name} is missing")
    return float(figures[name])


def check_item(report, check, item, where):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    raise Missing(f"{where}: item {item} of check {check} is missing")


def signoff(build, name):
    try:
        report = json.loads(build.text(name))
    except json.JSONDecodeError as error:
        raise Missing(f"{name}: unparsed JSON ({error})")
    if report.get("verdict") not in ("PASS", "FAIL"):
        raise Missing(f"{name}: no verdict")
    return report


def lines_of(text, start, name):
    """The lines of the section whose title starts with start, to a blank line."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(start):
            section = []
            for line in lines[index + 1:]:
                if not line.strip():
                    return section
                section.append(line)
            return section
    raise Missing(f"{name}: section '{start}' is missing")


def verdict(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{name}: line '{pattern}' is missing")
    return match


# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
IDLE = re.compile(r"^(constant data|unconstrained): ")
LIMITED_ROW = re.compile(r"^(chain|evaluator|falloff)\s+(\S+)\s+s(\d+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)(\s+below \d+)?$")
OTHER_ROW = re.compile(r"^(flattener|scheduler|video_in|video_out)\s+(\S+)\s+([sr]\d+|spine|other)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)$")
LEVEL_ROW = re.compile(r"^(\S+)\s+s(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)(\s+below \d+)?$")


def flat_stages(build):
    name = "flat_SS"
    text = build.text(name)
    if not text.startswith("flat timing of wmr at SS"):
        raise Missing(f"{name}: not a flat timing report at SS")
    databases = dict(re.findall(r"^database\s+(\S+)\s+\S+ \(sha256 (\w+)\)", text, re.M))
    if set(databases) != {"wmr", "wmr_tile"}:
        raise Missing(f"{name}: database lines of both levels are missing")

    limited = {}
    for line in lines_of(text, "Setup slack by pipeline stage after routing", name)[1:]:
        match = LIMITED_ROW.match(line)
        if match:
            pipeline, unit, stage, endpoints, _, slack, register, _ = match.groups()
            limited[(pipeline, unit, f"s{stage}")] = (int(endpoints), number(slack, name), register)
        elif not IDLE.match(line):
            raise Missing(f"{name}: unparsed stage line '{line}'")
    counted = verdict(text, r"^stage slack SS: (pass|FAIL) \((\d+) of (\d+) stages below ([\d.]+) ps\)", name)
    if int(counted.group(3)) != len(limited):
        raise Missing(f"{name}: {len(limited)} stage lines of the limited pipelines, "
                      f"its verdict counts {counted.group(3)}")
    for pipeline in LIMITED:
        if not any(key[0] == pipeline for key in limited):
            raise Missing(f"{name}: no stage of the {pipeline} pipeline")

    others = {}
    for line in lines_of(text, "Setup slack by register stage of the other pipelines", name)[1:]:
        match = OTHER_ROW.match(line)
        if match:
            pipeline, unit, stage, endpoints, slack, register = match.groups()
            others[(pipeline, unit, stage)] = (int(endpoints), number(slack, name), register)
        elif line.startswith("other pipelines SS: "):
            stated = int(verdict(line, r"(\d+) stages reported", name).group(1))
            if stated != len(others):
                raise Missing(f"{name}: {len(others)} stage lines of the other pipelines, it states {stated}")
        elif not IDLE.match(line):
            raise Missing(f"{name}: unparsed stage line '{line}'")
    if not re.search(r"^other pipelines SS: \d+ stages reported", text, re.M):
        raise Missing(f"{name}: count line of the other pipelines is missing")
    for pipeline in OTHERS:
        if not any(key[0] == pipeline for key in others):
            raise Missing(f"{name}: no stage of the {pipeline} pipeline")

    timing = {
        "setup_SS": verdict(text, r"^setup SS: (pass|FAIL) \(WNS (-?[\d.]+) ps", name).group(2),
        "hold_SS": verdict(text, r"^hold SS: (pass|FAIL) \(WNS (-?[\d.]+) ps", name).group(2),
        "verdict_SS": verdict(text, r"^flat timing SS: (pass|FAIL)", name).group(1),
    }
    text_ff = build.text("flat_FF")
    timing["hold_FF"] = verdict(text_ff, r"^hold FF: (pass|FAIL) \(WNS (-?[\d.]+) ps", "flat_FF").group(2)
    timing["verdict_FF"] = verdict(text_ff, r"^flat timing FF: (pass|FAIL)", "flat_FF").group(1)
    timing["stage_verdict"] = counted.group(1)
    timing["databases"] = databases
    return limited, others, timing


def level_stages(build, name, level):
    text = build.text(name)
    header = verdict(text, rf"^stage slack {level} at (\w+), ", name)
    if header.group(1) not in ("route", "final"):
        raise Missing(f"{name}: taken at {header.group(1)}, not after routing")
    rows = {}
    for line in lines_of(text, "unit ", name):
        match = LEVEL_ROW.match(line)
        if match:
            unit, stage, endpoints, slack, register, _ = match.groups()
            rows[(unit, f"s{stage}")] = (int(endpoints), number(slack, name), register)
        elif not IDLE.match(line):
            raise Missing(f"{name}: unparsed stage line '{line}'")
    counted = verdict(text, r"^stage slack: (pass|FAIL) \((\d+) stages\)", name)
    if int(counted.group(2)) != len(rows):
        raise Missing(f"{name}: {len(rows)} stage lines, its verdict counts {counted.group(2)}")
    others = {}
    if level == "wmr":
        for line in lines_of(text, "Other pipelines, reported without a limit", name)[1:]:
            match = OTHER_ROW.match(line)
            if match:
                pipeline, unit, stage, endpoints, slack, register = match.groups()
                others[(pipeline, unit, stage)] = (int(endpoints), number(slack, name), register)
            elif line.startswith("other pipelines: "):
                stated = int(verdict(line, r"(\d+) stages reported", name).group(1))
                if stated != len(others):
                    raise Missing(f"{name}: {len(others)} stage lines of the other pipelines, it states {stated}")
            elif not IDLE.match(line):
                raise Missing(f"{name}: unparsed stage line '{line}'")
        if not re.search(r"^other pipelines: \d+ stages reported", text, re.M):
            raise Missing(f"{name}: count line of the other pipelines is missing")
    return rows, others, counted.group(1)


def join_stages(build):
    limited, others, timing = flat_stages(build)
    tile_rows, _, tile_verdict = level_stages(build, "stage_tile", "wmr_tile")
    top_rows, top_others, top_verdict = level_stages(build, "stage_top", "wmr")

    # The level reports name the unit alone; the pipeline follows from it.
    level = {}
    for (unit, stage), row in tile_rows.items():
        pipeline = "chain" if unit.startswith("u_ctrl") else "evaluator"
        level[(pipeline, unit, stage)] = row
    for (unit, stage), row in top_rows.items():
        if unit.startswith("u_falloff"):
            level[("falloff", unit, stage)] = row
        else:
            pipeline = unit.removeprefix("u_")
            if pipeline not in OTHERS:
                raise Missing(f"stage_top: unit {unit} belongs to no known pipeline")
            top_others[(pipeline, unit, stage)] = row

    for keys, other, what in ((limited, level, "limited"), (others, top_others, "other")):
        missing_level = sorted(set(keys) - set(other))
        missing_flat = sorted(set(other) - set(keys))
        if missing_level:
            raise Missing(f"{what} stages in the flat report without a level line: {missing_level[:4]}")
        if missing_flat:
            raise Missing(f"{what} stages in a level report without a flat line: {missing_flat[:4]}")
    timing["level_verdicts"] = (tile_verdict, top_verdict)
    return limited, level, others, top_others, timing


# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
def bench_runs(build, name):
    runs = []
    for path, text in build.logs(name, "run.*.log"):
        match = re.match(r"run\.(.*)\.log$", path.name)
        settings = dict(part.split("=", 1) for part in match.group(1).split(",") if "=" in part)
        if "test" not in settings:
            raise Missing(f"{name}: no test in {path.name}")
        latency = re.findall(r"^FIGURE latency_cycles (\S+)$", text, re.M)
        rate = re.findall(r"^FIGURE pixel_rate_mpps (\S+)$", text, re.M)
        if len(latency) != 1 or len(rate) != 1:
            raise Missing(f"{name}: {path.name} lacks its latency or pixel rate figure")
        passed = bool(re.search(r"^BENCH PASS", text, re.M))
        runs.append({"settings": settings, "latency": number(latency[0], name),
                     "rate": number(rate[0], name), "passed": passed})
    return runs


def gatesim_runs(build, name):
    runs = []
    for path, text in build.logs(name, "run.*.log"):
        latency = re.findall(r"^FIGURE latency_cycles (\S+)$", text, re.M)
        if len(latency) != 1:
            raise Missing(f"{name}: {path.name} lacks its latency figure")
        runs.append((number(latency[0], name), bool(re.search(r"^BENCH PASS", text, re.M))))
    return runs


def latency_check(build, name, level):
    text = build.text(name)
    result = verdict(text, rf"^LATENCY (PASS|FAIL) {level}: (.*)$", name)
    measured = re.findall(r"^latency: (.+?): (\d+) (?:of \d+ )?(?:pixels )?measured, (\d+) to (\d+) cycles, "
                          r"expected (\d+)$", text, re.M)
    if not measured:
        raise Missing(f"{name}: no measured lines")
    netlists = re.findall(r"^latency: netlist (\S+) sha256=(\w+)", text, re.M)
    if not netlists:
        raise Missing(f"{name}: no netlist line")
    return result.group(1), result.group(2), measured, dict(netlists)


# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
def def_pins(build):
    text = build.text("def_top")
    dbu = number(verdict(text, r"^UNITS DISTANCE MICRONS (\d+)", "def_top").group(1), "def_top")
    die = [int(value) for value in verdict(text, r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "def_top").groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise Missing("def_top: PINS section is missing")
    stated = int(verdict(text[start:end], r"^PINS (\d+)", "def_top").group(1))
    entries = text[start:end].split("\n    - ")[1:]
    if len(entries) != stated:
        raise Missing(f"def_top: {len(entries)} pins read, the section states {stated}")
    groups = defaultdict(list)
    for entry in entries:
        name = entry.split()[0]
        direction = verdict(entry, r"\+ DIRECTION (\w+)", "def_top").group(1)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", entry)
        if not shape:
            raise Missing(f"def_top: pin {name} has no shape placed north")
        layer = shape.group(1)
        x0, y0, x1, y1, x, y = (int(value) for value in shape.groups()[1:])
        box = (x + x0, y + y0, x + x1, y + y1)
        if box[0] <= die[0]:
            edge, offset = "west", (box[1] + box[3]) / 2 - die[1]
        elif box[2] >= die[2]:
            edge, offset = "east", (box[1] + box[3]) / 2 - die[1]
        elif box[1] <= die[1]:
            edge, offset = "south", (box[0] + box[2]) / 2 - die[0]
        elif box[3] >= die[3]:
            edge, offset = "north", (box[0] + box[2]) / 2 - die[0]
        else:
            raise Missing(f"def_top: pin {name} does not reach the die edge")
        port = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, layer, port, direction.lower())].append(offset / dbu)
    size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    return size, groups


def supply_straps(build):
    text = build.text("lef_top")
    straps = {}
    for net in ("VDD", "VSS"):
        block = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}", text, re.S)
        if not block:
            raise Missing(f"lef_top: pin {net} is missing")
        layer = None
        rects = defaultdict(list)
        for line in block.group(1).splitlines():
            match = re.match(r"\s*LAYER (\w+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if match:
                rects[layer].append(tuple(float(value) for value in match.groups()))
        for layer in ("M7", "M8", "M9"):
            boxes = rects.get(layer)
            if not boxes:
                raise Missing(f"lef_top: {net} has no shapes on {layer}")
            vertical = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
            run = vertical if len(vertical) * 2 > len(boxes) else [box for box in boxes if box not in vertical]
            widths = sorted({round(min(b[2] - b[0], b[3] - b[1]), 3) for b in run})
            centres = sorted({round((b[0] + b[2]) / 2 if run is vertical else (b[1] + b[3]) / 2, 3) for b in run})
            pitches = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:])).most_common(1)
            straps[(net, layer)] = {
                "direction": "north-south" if run is vertical else "east-west",
                "count": len(centres), "width": widths[-1], "pitch": pitches[0][0] if pitches else None,
                "first": centres[0]}
    return straps


def bump_sites(build, size):
    settings = Path("flow/wmr/setup.tcl").read_text()
    values = {}
    for key in ("bump_pitch", "bump_pad"):
        match = re.search(rf"^set {key}\s+([\d.]+)", settings, re.M)
        if not match:
            raise Missing(f"flow/wmr/setup.tcl: {key} is missing")
        values[key] = float(match.group(1))
    match = re.search(r"^set bump_origins\s+\{VDD ([\d.]+) VSS ([\d.]+)\}", settings, re.M)
    if not match:
        raise Missing("flow/wmr/setup.tcl: bump_origins is missing")
    origins = {"VDD": float(match.group(1)), "VSS": float(match.group(2))}

    sources = build.text("sources_top")
    committed = Path("signoff/wmr.power.toml")
    if not committed.exists() or committed.read_text() != sources:
        raise Missing(f"{committed} differs from the build's feed points {build.path('sources_top')}")
    sites = {}
    half = values["bump_pad"] / 2
    for net, origin in origins.items():
        block = re.search(rf"^{net} = \[\n(.*?)^\]", sources, re.S | re.M)
        if not block:
            raise Missing(f"sources_top: {net} is missing")
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1))]
        xs = [origin + values["bump_pitch"] * i for i in range(100)
              if origin + values["bump_pitch"] * i + half <= size[0]]
        ys = [origin + values["bump_pitch"] * i for i in range(100)
              if origin + values["bump_pitch"] * i + half <= size[1]]
        for x, y in points:
            if not any(abs(x - bx) <= half and abs(y - by) <= half for bx in xs for by in ys):
                raise Missing(f"sources_top: {net} point {x}, {y} lies under no bump pad")
        sites[net] = {"xs": xs, "ys": ys, "points": len(points)}
    return values, sites


def clock_tree(build, name, pin):
    text = build.text(name)
    block = re.search(rf'pin\("{pin}"\) \{{(.*?)\n    \}}', text, re.S)
    if not block:
        raise Missing(f"{name}: pin {pin} is missing")
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*values\(\"([^\"]+)\"\)",
                          block.group(1))
        if not match:
            raise Missing(f"{name}: {kind}_clock_tree_path of {pin} is missing")
        template = re.search(rf"lu_table_template\({match.group(1)}\) \{{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
        if not template or number(template.group(1).split(",")[0], name) != 0:
            raise Missing(f"{name}: template {match.group(1)} does not start at 0 ps")
        found[kind] = number(match.group(2).split(",")[0], name)
    return found


def scan_chains(build):
    rows = []
    text = build.text("chains_top")
    place = build.text("place_top")
    regions = {int(chain): (region, clock, int(length)) for chain, region, clock, length in
               re.findall(r"^scan chain (\d+): (\w+),(\w+), (\d+) flip-flops", place, re.M)}
    for chain, length, _, polarity, through in re.findall(
            r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(true|inverted)\s+(\S+)$", text, re.M):
        chain, length = int(chain), int(length)
        tile = re.match(r"(u_tile\d+)\.scan_in\[\d+\]$", through)
        if tile:
            rows.append((chain, tile.group(1), "clk_core", length))
        elif chain in regions:
            region, clock, planned = regions[chain]
            if planned != length:
                raise Missing(f"chains_top: chain {chain} traced {length} flip-flops, placed {planned}")
            rows.append((chain, region, clock, length))
        else:
            raise Missing(f"chains_top: chain {chain} has neither a tile nor a placement line")
    stated = int(verdict(text, r"^(\d+) chains, ", "chains_top").group(1))
    if stated != len(rows) or sorted(row[0] for row in rows) != list(range(stated)):
        raise Missing(f"chains_top: {len(rows)} chain lines, the report states {stated}")
    tile_text = build.text("chains_tile")
    tile_lengths = [int(length) for length in re.findall(r"^\s+\d+\s+(\d+)\s+\d+\s+(?:true|inverted)\s+\S+$",
                                                          tile_text, re.M)]
    tile_stated = int(verdict(tile_text, r"^(\d+) chains, ", "chains_tile").group(1))
    if len(tile_lengths) != tile_stated:
        raise Missing(f"chains_tile: {len(tile_lengths)} chain lines, the report states {tile_stated}")
    return rows, tile_lengths


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([*lines, rule])


def para(text):
    return textwrap.fill(" ".join(text.split()), 79) + "\n"


def heading(text, level):
    rule = "=" * 80 if level == 1 else "-" * 80
    return f"{text}\n{rule}\n"


def cycles(values):
    low, high = min(values), max(values)
    return f"{low:.0f}" if low == high else f"{low:.0f} to {high:.0f}"


def ps(value):
    return f"{value:+.1f}"


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def stage_sort(key):
    pipeline, unit, stage = key
    order = LIMITED + OTHERS
    rank = int(stage[1:]) if re.match(r"^[sr]\d+$", stage) else (1000 if stage == "spine" else 2000)
    return order.index(pipeline), unit, rank


def results_rst(args, build):
    top = signoff(build, "signoff_top")
    tile = signoff(build, "signoff_tile")
    limited, level, others, level_others, timing = join_stages(build)

    runs = bench_runs(build, "bench_top")
    tile_runs = bench_runs(build, "bench_tile")
    for report, bench, where in ((top, runs, "signoff_top"), (tile, tile_runs, "signoff_tile")):
        low = figure(report, "bench_min_latency_cycles", where)
        high = figure(report, "bench_max_latency_cycles", where)
        if (low, high) != (min(run["latency"] for run in bench), max(run["latency"] for run in bench)):
            raise Missing(f"{where}: bench latency {low} to {high} differs from its run logs")
        listed = [item for item in report["checks"].get("bench", {}).get("items", [])
                  if item.get("name", "").startswith("run/")]
        if len(listed) != len(bench):
            raise Missing(f"{where}: {len(listed)} bench runs in the report, {len(bench)} run logs")
    rate = figure(top, "bench_pixel_rate_mpps", "signoff_top")
    gatesim = {level_name: gatesim_runs(build, f"gatesim_{level_name}") for level_name in ("top", "tile")}
    latency = {level_name: latency_check(build, f"latency_{level_name}", module)
               for level_name, module in (("top", "wmr"), ("tile", "wmr_tile"))}

    revision = args.revision
    top_run = f"run {args.top_run}"
    tile_run = f"run {args.tile_run}"
    both = f"runs {args.tile_run} and {args.top_run}"
    worst_limited = min(limited.items(), key=lambda item: item[1][1])
    worst_other = min(others.items(), key=lambda item: item[1][1])

    out = []
    out.append(f".. Generated by {GENERATOR} (make results); edit the generator, not this file.\n")
    out.append("=" * 80 + "\nMalindi-WMR Results\n" + "=" * 80 + "\n")
    out.append(para(
        f"This datasheet is generated by {GENERATOR} (``make results``) from the reports of one build\n"
        f"folder. Its figures come from revision {revision}: the tile's layout {tile_run} with its whole\n"
        f"sign-off run {args.tile_signoff}, and the top's layout {top_run} with its whole sign-off run\n"
        f"{args.top_signoff} (Malindi-WMR Runs, sections 1 and 2). Slack is in ps at the slow corner\n"
        f"(SS, 0.63 V, 100 C) with 5% derates, and latency in cycles of clk_core.\n"))

    out.append(heading("1. Summary", 1))
    out.append("The measured figures are listed against the specification's targets in the following table.\n")
    summary = [
        ("Latency, RTL", f"constant, at most {LATENCY_LIMIT}",
         f"{cycles([run['latency'] for run in runs])} in {len(runs)} runs", f"bench, {args.top_signoff}"),
        ("Latency, routed netlists", f"constant, at most {LATENCY_LIMIT}",
         f"{cycles([v for g in gatesim.values() for v, _ in g])} in {sum(len(g) for g in gatesim.values())} runs",
         f"gatesim, {args.tile_signoff} and {args.top_signoff}"),
        ("Latency, routed top by check", f"{LATENCY_CYCLES}", latency_summary(latency["top"]),
         f"latency-top, {both}"),
        ("Pixel rate, workload", f"at least {PIXEL_RATE_MPPS:,} Mpixel/s", f"{rate:,.1f} Mpixel/s",
         f"bench, {args.top_signoff}"),
        ("Stage slack, limited", f"{MARGIN_PS:.0f} ps", f"{ps(worst_limited[1][1])} ({worst_limited[0][0]} "
         f"{worst_limited[0][2]})", f"flat-timing, {both}"),
        ("Stage slack, other", "reported", f"{ps(worst_other[1][1])} ({worst_other[0][0]} "
         f"{worst_other[0][1].removeprefix('u_flatten.')})", f"flat-timing, {both}"),
        ("Flat setup at SS", "0 ps", ps(number(timing["setup_SS"], "flat_SS")), f"flat-timing, {both}"),
        ("Flat hold at FF", "0 ps", ps(number(timing["hold_FF"], "flat_FF")), f"flat-timing, {both}"),
        ("Setup at SS, tile", "0 ps", ps(1000 * figure(tile, "setup_slack_func_SS_ns", "signoff_tile")),
         f"sign-off {args.tile_signoff}"),
        ("Hold at FF, tile", "0 ps", ps(1000 * figure(tile, "hold_slack_func_FF_ns", "signoff_tile")),
         f"sign-off {args.tile_signoff}"),
        ("Setup at SS, top", "0 ps", ps(1000 * figure(top, "setup_slack_func_SS_ns", "signoff_top")),
         f"sign-off {args.top_signoff}"),
        ("Hold at FF, top", "0 ps", ps(1000 * figure(top, "hold_slack_func_FF_ns", "signoff_top")),
         f"sign-off {args.top_signoff}"),
    ]
    out.append(table(("Figure", "Target", "Measured", "Source"), summary) + "\n")
    out.append(para(
        f"The flat figures link both routed levels, with the tile's parasitics read once for each of\n"
        f"its eight copies, and take the worst copy. The sign-off verdicts were {tile['verdict']}\n"
        f"({args.tile_signoff}) and {top['verdict']} ({args.top_signoff}); the flat timing check read\n"
        f"{timing['verdict_SS']} at SS and {timing['verdict_FF']} at FF.\n"))

    out.append(heading("2. Latency", 1))
    out.append(heading("2.1 RTL", 2))
    out.append(para(
        f"Every run of the testbench measures the latency of every pixel and prints it with its\n"
        f"pixel rate. The runs of the sign-off bench check of {args.top_signoff} at revision {revision}\n"
        f"are listed in the following table.\n"))
    bench_rows = []
    for run in sorted(runs, key=lambda run: run["settings"]["test"]):
        settings = run["settings"]
        pacing = settings.get("pace", "")
        if "seed" in settings:
            pacing += f", seed {settings['seed']}"
        bench_rows.append((settings["test"], pacing, settings.get("cfg_period_ns", "5.0"),
                           f"{run['latency']:.0f}", f"{run['rate']:.1f}", "pass" if run["passed"] else "FAIL"))
    out.append(table(("Run", "Pacing", "clk_cfg (ns)", "Latency", "Rate (Mpps)", "Verdict"), bench_rows) + "\n")
    out.append(para(
        f"The tile's own sign-off run {args.tile_signoff} ran the same {len(tile_runs)} runs with the tile\n"
        f"inside the top, at {cycles([r['latency'] for r in tile_runs])} cycles. Only the workload run sends lines\n"
        f"without gaps, so only its rate measures the block's throughput.\n"))

    out.append(heading("2.2 Routed netlists", 2))
    out.append(para(
        "The latency on the routed netlists was measured in two ways, listed in the following table.\n"
        "The sign-off gate-level simulation runs the testbench's runs on each level's routed netlist\n"
        "from several start states, with the other level from its RTL. The project's latency check\n"
        "simulates the routed top with the routed tile netlist in every tile, and the routed tile\n"
        "alone, both without a window table.\n"))
    rows = []
    for level_name, signoff_run, layout_run in (("top", args.top_signoff, top_run),
                                                ("tile", args.tile_signoff, tile_run)):
        values = [value for value, _ in gatesim[level_name]]
        passed = sum(1 for _, good in gatesim[level_name] if good)
        rows.append((f"gatesim, {'wmr' if level_name == 'top' else 'wmr_tile'}", f"{len(values)} runs",
                     cycles(values), f"{passed} of {len(values)} pass",
                     f"{signoff_run}, {layout_run}"))
    for level_name, target in (("top", "latency-top"), ("tile", "latency-tile")):
        result, summary_text, measured, netlists = latency[level_name]
        for label, count, low, high, expected in measured:
            rows.append((f"{target}, {label}", f"{int(count):,} measured",
                         f"{cycles([int(low), int(high)])} (expected {expected})",
                         result.lower(), both))
    out.append(table(("Measurement", "Sample", "Cycles", "Verdict", "Source"), rows) + "\n")
    netlist_lines = sorted({f"``{path}`` (sha256 {digest})" for _, _, _, netlists in latency.values()
                            for path, digest in netlists.items()})
    out.append(para(
        "The latency check read the netlists " + " and ".join(netlist_lines) + ". In the tile the\n"
        "lead, spine and lag groups take one cycle from the west ports to the east ones, and the\n"
        "evaluator depth is the distance from the lead group to the lag group.\n"))

    out.append(heading("3. Stage slack", 1))
    out.append(heading("3.1 Evaluator, chain and falloff pipelines", 2))
    out.append(para(
        f"Every register stage of these pipelines must keep {MARGIN_PS:.0f} ps of setup slack after routing\n"
        f"at SS. The following table gives the worst slack of each stage by the stage names of the RTL\n"
        f"(``sN_`` in its unit). Every other register of the tile and of the falloff takes its stage from\n"
        f"the pipeline (the lane's ``alpha`` is s49, the curve write delay block ``g_write[N]`` is sN), and\n"
        f"the check fails on a register that it cannot place. The flat column links both routed\n"
        f"levels of {both} and takes the worst of the eight tile copies. The level column times each\n"
        f"routed level alone (the tile of\n"
        f"{tile_run} and the top of {top_run}), the tile against its port budgets. Endpoints count all tile\n"
        f"copies in the flat column.\n"))
    rows = []
    for key in sorted(limited, key=stage_sort):
        endpoints, slack, _ = limited[key]
        level_slack = level[key][1]
        rows.append((key[0], key[1], key[2], f"{endpoints:,}", f"{slack:.1f}", f"{level_slack:.1f}",
                     "pass" if min(slack, level_slack) >= MARGIN_PS else "below"))
    out.append(table(("Pipeline", "Unit", "Stage", "Endpoints", "Flat (ps)", "Level (ps)", "35 ps"), rows) + "\n")
    below = [row for row in rows if row[-1] == "below"]
    out.append(para(
        f"{len(below)} of {len(rows)} stages are below {MARGIN_PS:.0f} ps. The worst stage is "
        f"{worst_limited[0][0]} {worst_limited[0][2]} at {worst_limited[1][1]:.1f} ps\n"
        f"(``{worst_limited[1][2]}``).\n"))

    out.append(heading("3.2 Other pipelines", 2))
    out.append(para(
        "The flattener, the line scheduler with its spine injector, and the video input and output\n"
        "stages carry no stage limit, and are reported in the following table. A stage is named by\n"
        "its RTL prefix (``sN_``, or ``rN_`` in the scheduler's record pipeline), the video delays by their\n"
        "stage number, the scheduler's spine registers as spine and the video output port registers\n"
        "as s51. The flattener's registers carry no stage names and are given by unit, with every\n"
        "other register of these units under other. The level check of the top still holds the\n"
        "video stages named ``sN_`` (s0, s1 and s50) to 35 ps, as it holds every ``sN_`` stage of a level.\n"))
    rows = []
    for key in sorted(others, key=stage_sort):
        endpoints, slack, _ = others[key]
        rows.append((key[0], key[1], key[2], f"{endpoints:,}", f"{slack:.1f}", f"{level_others[key][1]:.1f}"))
    out.append(table(("Pipeline", "Unit", "Stage", "Endpoints", "Flat (ps)", "Level (ps)"), rows) + "\n")
    out.append(para(
        f"The worst of them is {worst_other[0][1]} at {worst_other[1][1]:.1f} ps (``{worst_other[1][2]}``),\n"
        f"which is also the block's worst setup path.\n" if abs(worst_other[1][1] - number(timing["setup_SS"],
                                                                                          "flat_SS")) < 0.05
        else f"The worst of them is {worst_other[0][1]} at {worst_other[1][1]:.1f} ps "
             f"(``{worst_other[1][2]}``).\n"))

    out.append(heading("4. Sources", 1))
    out.append(para(
        f"The reports read for this datasheet are listed in the following table, with the first\n"
        f"twelve digits of each file's SHA-256. The flat timing report names the routed databases of\n"
        f"wmr (sha256 {timing['databases']['wmr']}) and wmr_tile (sha256 {timing['databases']['wmr_tile']}).\n"))
    rows = []
    for name in sorted(build.read):
        path, digest = build.read[name]
        try:
            shown = path.relative_to(build.folder)
        except ValueError:
            shown = path
        rows.append((name, f"``{shown}``", digest))
    out.append(table(("Report", "Path in the build folder", "SHA-256"), rows))
    return "\n".join(out) + "\n"


def latency_summary(entry):
    result, _, measured, _ = entry
    low = min(int(row[2]) for row in measured)
    high = max(int(row[3]) for row in measured)
    count = max(int(row[1]) for row in measured)
    return f"{cycles([low, high])}, {count:,} pixels ({result.lower()})"


# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------
def integration_blocks(args, build):
    top = signoff(build, "signoff_top")
    tile = signoff(build, "signoff_tile")
    size, groups = def_pins(build)
    source = (f"the routed top of layout run {args.top_run} at revision {revision_of(args)}, "
              f"whose die is {size[0]:.3f} x {size[1]:.3f} um")
    blocks = {}

    # Pins
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, layer, port, direction), offsets in sorted(
            groups.items(), key=lambda item: (order[item[0][0]], item[0][1], min(item[1]))):
        rows.append((edge, layer, port, len(offsets), direction, span(offsets)))
    blocks["pins"] = (
        para(f"The pins are listed in the following table, generated by {GENERATOR} from {source}. "
             f"Offsets are pin centres in um, along the west and east edges from the south-west corner "
             f"upwards, along the north and south edges from it eastwards.") + "\n"
        + table(("Edge", "Layer", "Port", "Bits", "Dir", "Offset (um)"), rows) + "\n")

    # Supply
    straps = supply_straps(build)
    rows = []
    for (net, layer), strap in sorted(straps.items(), key=lambda item: (item[0][1], item[0][0])):
        rows.append((net, layer, strap["direction"], strap["count"], f"{strap['width']:.3f}",
                     f"{strap['pitch']:.3f}" if strap["pitch"] else "--", f"{strap['first']:.3f}"))
    values, sites = bump_sites(build, size)
    bump_rows = []
    for net, site in sites.items():
        bump_rows.append((net, f"{site['xs'][0]:.0f} to {site['xs'][-1]:.0f}", f"{site['ys'][0]:.0f} to "
                          f"{site['ys'][-1]:.0f}", len(site["xs"]) * len(site["ys"]), f"{site['points']:,}"))
    blocks["supply"] = (
        para(f"The supply pins of the abstract view on M7 to M9 are listed in the following table, "
             f"generated by {GENERATOR} from the LEF of {source}. The first centre is measured from the "
             f"south-west corner, in x for straps running north-south and in y for the others. The "
             f"pitch is the most common one, since straps at the tiles' edges were taken out.") + "\n"
        + table(("Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First (um)"), rows)
        + "\n\n"
        + para(f"The drop analysis of sign-off run {args.top_signoff} fed each rail at the bump sites in "
               f"the following table, on a {values['bump_pitch']:.0f} um grid for each rail with "
               f"{values['bump_pad']:.0f} um pads, at the points of its M9 straps under each pad. Sites "
               f"whose pad would cross the die edge are left out.") + "\n"
        + table(("Net", "Bump x (um)", "Bump y (um)", "Bumps", "Feed points"), bump_rows) + "\n")

    # Drop and power
    rows = []
    for label, report, run in (("wmr", top, args.top_signoff), ("wmr_tile", tile, args.tile_signoff)):
        for net in ("VDD", "VSS"):
            text = check_item(report, "ir", f"drop/{net}", label)["text"]
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", text)
            if not match:
                raise Missing(f"{label}: unparsed drop line '{text}'")
            rows.append((label, net, f"{float(match.group(1)):.3f}%", f"{match.group(3)} mV",
                         f"{match.group(2)}%", run))
    power_top = figure(top, "power_mw", "signoff_top")
    macro_top = figure(top, "macro_power_mw", "signoff_top")
    power_tile = figure(tile, "power_mw", "signoff_tile")
    blocks["power"] = (
        para(f"The static drop of each rail is listed in the following table, from the whole sign-off "
             f"runs {args.tile_signoff} and {args.top_signoff} at revision {revision_of(args)}, generated "
             f"by {GENERATOR}.") + "\n"
        + table(("Level", "Rail", "Drop", "Drop (mV)", "Share of 3%", "Run"), rows) + "\n\n"
        + para(f"The top drew {power_top:.1f} mW in the workload run at TT ({args.top_signoff}). Of it "
               f"{macro_top:.1f} mW are in the macros: the eight tiles with {power_tile:.3f} mW each from "
               f"their own run {args.tile_signoff}, and the SRAMs with what their views and the "
               f"specification's estimates give."))

    # Clocks
    rows = []
    for label, report, run, clocks in (("wmr", top, args.top_signoff, ("clk_core", "clk_cfg")),
                                       ("wmr_tile", tile, args.tile_signoff, ("clk_core",))):
        for clock in clocks:
            mean = [1000 * figure(report, f"clock_arrival_{clock}_func_{corner}_ns", label) for corner in CORNERS]
            paths = [clock_tree(build, f"lib_{'top' if label == 'wmr' else 'tile'}_{corner}", clock)
                     for corner in CORNERS]
            rows.append((label, clock, *(f"{value:.0f}" for value in mean),
                         *(f"{path['min']:.0f} to {path['max']:.0f}" for path in paths), run))
    blocks["clocks"] = (
        para(f"The insertion delays are listed in the following table, generated by {GENERATOR}. The "
             f"mean arrival at the registers comes from the whole sign-off runs at revision "
             f"{revision_of(args)}, and the range from the clock tree paths of the Liberty views at "
             f"0 ps input transition.") + "\n"
        + table(("Level", "Clock", "Mean SS (ps)", "Mean TT", "Mean FF", "Liberty SS (ps)", "Liberty TT",
                 "Liberty FF", "Run"), rows) + "\n")

    # Scan
    chains, tile_lengths = scan_chains(build)
    grouped = defaultdict(list)
    for chain, region, clock, length in chains:
        grouped[("tiles" if region.startswith("u_tile") else region, clock)].append((chain, length))
    rows = []
    for (region, clock), members in sorted(grouped.items(), key=lambda item: min(c for c, _ in item[1])):
        indices = [chain for chain, _ in members]
        lengths = [length for _, length in members]
        rows.append((clock, region, f"{min(indices)} to {max(indices)}" if len(indices) > 1 else indices[0],
                     len(indices), f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths)
                     else lengths[0], f"{sum(lengths):,}"))
    blocks["scan"] = (
        para(f"The chains are listed by clock and region in the following table, generated by "
             f"{GENERATOR} from the scan shift check's trace of {source}. Each tile holds "
             f"{len(tile_lengths)} chains of {min(tile_lengths)} to {max(tile_lengths)} flip-flops.") + "\n"
        + table(("Clock", "Region", "Chains", "Count", "Length", "Flip-flops"), rows) + "\n")
    return blocks


def revision_of(args):
    return args.revision


def rewrite_blocks(path, blocks):
    text = Path(path).read_text()
    for name, body in blocks.items():
        begin = f".. begin generated by {GENERATOR}: {name}\n"
        end = f".. end generated by {GENERATOR}: {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise Missing(f"{path}: markers of block {name} are missing")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = f"{head}{begin}\n{body}\n{end}{tail}"
    return text


def write(path, text):
    target = Path(path)
    handle, temporary = tempfile.mkstemp(dir=target.parent, prefix=f".{target.name}.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--integration")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=PATH")
    args = parser.parse_args()

    overrides = {}
    for entry in args.report:
        name, _, path = entry.partition("=")
        if name not in REPORTS or not path:
            sys.exit(f"results: FAIL, unknown report override '{entry}'")
        overrides[name] = path
    for name in ("revision", "tile_run", "top_run", "tile_signoff", "top_signoff"):
        if not getattr(args, name).strip():
            sys.exit(f"results: FAIL, --{name.replace('_', '-')} is empty")

    build = Build(args.build, overrides)
    try:
        results = results_rst(args, build)
        integration = rewrite_blocks(args.integration, integration_blocks(args, build)) if args.integration else None
    except Missing as error:
        sys.exit(f"results: FAIL, {error}")
    write(args.results, results)
    if integration is not None:
        write(args.integration, integration)
    print(f"results: wrote {args.results}" + (f" and {args.integration}" if integration is not None else "")
          + f" from {len(build.read)} reports of {args.build}")


if __name__ == "__main__":
    main()
