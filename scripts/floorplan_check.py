#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import (ReadError, component_box, inside, open_text, overlap,   # noqa: E402
                       read_def, read_lefs, subtract_intervals)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = {"wmr_tile": 68.0, "wmr": 62.0}
PLACEMENT_ALLOWANCE_PCT = 6.0
ROUTED_TOLERANCE_PCT = 1.0
CHAIN_LIMIT = 500
CHANNEL_LIMIT_UM = 10.0
TILE_COUNT = 8
TILE_MASTER = "wmr_tile"
CENTRE_SHARE = 0.05
EDGE_TOLERANCE = 10          # database units

ORIENT_NAME = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def item(self, name, ok, detail):
        status = "pass" if ok else "FAIL"
        print(f"{status:5} {name:22} {detail}")
        if not ok:
            self.failed.append(name)

    def note(self, name, detail):
        print(f"{'note':5} {name:22} {detail}")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def routing_settings(flow_dir, level):
    """Highest layer that the flow's routing layer settings allow."""
    assignments = {}
    calls = []
    sources = []
    for folder in (flow_dir / level, flow_dir / "lib"):
        for path in sorted(folder.glob("*.tcl")):
            text = path.read_text()
            for name, value in re.findall(r"^\s*set\s+(signal_layers|clock_layers)\s+(\S+)", text, re.M):
                assignments.setdefault(name, (value, path))
            for line in re.findall(r"^\s*set_routing_layers\b(.*)$", text, re.M):
                for option, value in re.findall(r"-(signal|clock)\s+(\S+)", line):
                    calls.append((option, value, path))
        if calls and folder.name == level:
            break
    for option, value, path in calls:
        if value.startswith("$"):
            name = value.lstrip("$:").strip("{}")
            if name not in assignments:
                raise ReadError(f"{path}: set_routing_layers -{option} {value} has no setting to read")
            value, path = assignments[name]
        sources.append((option, value, path))
    if not sources:
        raise ReadError(f"no set_routing_layers in flow/{level} or flow/lib")
    return sources


def core_margin(flow_dir, level):
    for path in sorted((flow_dir / level).glob("*.tcl")):
        match = re.search(r"^\s*set\s+(?:core_)?margin\s+([0-9.]+)", path.read_text(), re.M)
        if match:
            return float(match.group(1))
    raise ReadError(f"flow/{level} sets no core margin (margin or core_margin)")


def halo_settings(flow_dir, level):
    values = {}
    for path in sorted((flow_dir / level).glob("*.tcl")):
        for name, value in re.findall(r"^\s*set\s+(halo_x|halo_y)\s+([0-9.]+)", path.read_text(), re.M):
            values.setdefault(name, float(value))
    return values


# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst is None:
                    port = design.pins.get(pin)
                    if port and port.direction == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads.setdefault(net, []).append((None, pin))
                    continue
                master = self.master(inst)
                direction = master.pins.get(pin, ("", ""))[0] if master else ""
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        return self.library.masters.get(component.master) if component else None

    def is_repeater(self, inst):
        master = self.master(inst)
        return (master is not None and master.is_core and len(master.inputs()) == 1
                and len(master.outputs()) == 1 and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", master.name) is not None)

    def is_scan_flop(self, inst):
        master = self.master(inst)
        return master is not None and "SI" in master.pins and "SE" in master.pins

    def is_clock_gate(self, inst):
        master = self.master(inst)
        return master is not None and "GCLK" in master.pins

    def clock_of(self, inst, memo):
        net = self.pin_net.get((inst, "CLK"))
        seen = []
        while net is not None and len(seen) < 64:
            if net in memo:
                result = memo[net]
                break
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None:
                result = None
                break
            cell, pin = driver
            if cell is None:
                result = pin
                break
            if self.is_clock_gate(cell):
                net = self.pin_net.get((cell, "CLK"))
            elif self.is_repeater(cell):
                net = self.pin_net.get((cell, self.master(cell).inputs()[0]))
            else:
                result = None
                break
        else:
            result = None
        for name in seen:
            memo[name] = result
        return result

    def chain_step(self, net):
        """Scan inputs, tile scan pins and scan output ports that a net reaches through repeaters."""
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited or len(visited) > 256:
                continue
            visited.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst is None:
                    if re.fullmatch(r"scan_out\[\d+\]|scan_out", pin):
                        found.append((None, pin))
                elif pin == "SI" and self.is_scan_flop(inst):
                    found.append((inst, pin))
                elif self.master(inst) is not None and self.master(inst).name == TILE_MASTER \
                        and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif self.is_repeater(inst):
                    out = self.pin_net.get((inst, self.master(inst).outputs()[0]))
                    if out is not None:
                        frontier.append(out)
        return found


def trace_chains(netlist):
    """Chains from each scan_in port: list of (port, flops, tiles, end, problem)."""
    chains = []
    ports = sorted((p for p in netlist.design.pins if re.fullmatch(r"scan_in(\[\d+\])?", p)), key=_bit)
    for port in ports:
        flops = []
        tiles = []
        end = None
        problem = None
        net = netlist.pin_net.get((None, port))
        visited = set()
        while net is not None:
            step = netlist.chain_step(net)
            if not step:
                problem = "reaches no scan input or scan output"
                break
            if len(step) > 1:
                names = ", ".join(f"{i or 'port'} {p}" for i, p in step[:3])
                problem = f"branches to {len(step)} ends ({names})"
                break
            inst, pin = step[0]
            if inst is None:
                end = pin
                break
            if inst in visited:
                problem = f"loops at {inst}"
                break
            visited.add(inst)
            if netlist.is_scan_flop(inst):
                flops.append(inst)
                outputs = netlist.master(inst).outputs()
                net = netlist.pin_net.get((inst, outputs[0])) if outputs else None
            else:
                tiles.append((inst, pin))
                net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                problem = f"stops at {inst}, whose scan output drives no net"
        chains.append((port, flops, tiles, end, problem))
    return chains


def _bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_outline(path):
    """Database units and die box of a DEF, from its header."""
    dbu = None
    with open_text(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if words[:1] == ["UNITS"] and len(words) > 3:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                if dbu is None or len(numbers) < 4:
                    break
                return dbu, (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ReadError(f"{path}: no UNITS and DIEAREA ahead of its components")


def check_outline(report, design, reference, limits):
    """The die of a layout that must keep another's outline."""
    def microns(dbu, box):
        return tuple(value / dbu for value in box)

    dbu, die = read_outline(reference)
    kept = microns(dbu, die)
    seen = microns(design.dbu, design.die)
    width, height = seen[2] - seen[0], seen[3] - seen[1]
    same = all(abs(a - b) < 0.5 / design.dbu for a, b in zip(seen, kept))
    report.item("outline", same,
                f"{width:.3f} x {height:.3f} um from ({seen[0]:.3f}, {seen[1]:.3f})"
                + (f", as {reference}" if same else
                   f"; {reference} has {kept[2] - kept[0]:.3f} x {kept[3] - kept[1]:.3f} um "
                   f"from ({kept[0]:.3f}, {kept[1]:.3f})"))
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    for goal in goals:
        report.note("die area", f"{width * height:.1f} um2; the limits' die_area_um2 goal is "
                    f"{goal.get('min', '-')} to {goal.get('max', '-')} um2, judged by the sign-off run")


def check_utilization(report, design, library, level, stage, halos):
    dbu = design.dbu
    if not design.rows:
        report.item("utilization", False, "the DEF has no rows")
        return
    site_heights = {name: library.sites.get(name, (0, 0))[1] for _, _, _, _, name in design.rows}
    if any(h == 0 for h in site_heights.values()):
        report.item("utilization", False, f"site height unknown for {sorted(site_heights)}")
        return

    blocks = []
    strip_floor = None
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None or not master.is_block:
            continue
        box = component_box(component, master, dbu)
        if master.name != TILE_MASTER:
            halo = component.halo or (round(halos["halo_x"] * dbu), round(halos["halo_y"] * dbu),
                                      round(halos["halo_x"] * dbu), round(halos["halo_y"] * dbu))
            box = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        else:
            strip_floor = max(strip_floor or box[3], box[3])
        blocks.append(box)
    obstacles = blocks + list(design.blockages)

    available = 0.0
    for x, y, count, step, site in design.rows:
        height = round(site_heights[site] * dbu)
        if strip_floor is not None and y >= strip_floor:
            continue
        cuts = [(o[0], o[2]) for o in obstacles if o[1] < y + height and y < o[3]]
        for low, high in subtract_intervals((x, x + count * step), cuts):
            available += (high - low) * height
    available /= dbu * dbu

    cell_area = 0.0
    cells = 0
    strip_cells = 0
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            report.item("utilization", False, f"no LEF for {component.master} ({component.name})")
            return
        if not master.is_core or master.cls.startswith("CORE SPACER") or "DECAP" in master.name \
                or "FILLER" in master.name:
            continue
        if strip_floor is not None and component.y >= strip_floor:
            strip_cells += 1
            continue
        cells += 1
        cell_area += master.width * master.height

    if available <= 0:
        report.item("utilization", False, "no area is left for standard cells")
        return
    percent = 100.0 * cell_area / available
    target = UTILIZATION_PCT[level]
    if stage == "place":
        low, high = 0.0, target + PLACEMENT_ALLOWANCE_PCT
        rule = (f"placement fails only above {high:.0f}% (target {target:.0f}% + {PLACEMENT_ALLOWANCE_PCT:.0f} "
                f"points, as routing adds cells)")
    else:
        low, high = target - ROUTED_TOLERANCE_PCT, target + ROUTED_TOLERANCE_PCT
        rule = f"after routing {low:.1f}% to {high:.1f}% (target {target:.0f}% +/- {ROUTED_TOLERANCE_PCT:.1f} points)"
    report.item("utilization", low <= percent <= high,
                f"{percent:.1f}% = {cell_area:.0f} um2 of {cells} standard cells (taps in, fill out) "
                f"over {available:.0f} um2 of rows outside macros, halos, tiles, blockages and the "
                f"north strip; {rule}")
    if strip_floor is not None:
        report.note("north strip", f"{strip_cells} cells above the tiles, left out of the measure")


def check_routing(report, design, library, level, stage, flow_dir, limits):
    try:
        top = limits["routing"]["top_layer"]
        top_supply = limits["routing"].get("top_supply_layer")
    except KeyError:
        report.item("routing layers", False, "the limits file has no [routing] top_layer")
        return
    limit = library.layer_index(top)
    try:
        settings = routing_settings(flow_dir, level)
    except ReadError as error:
        report.item("routing layers", False, str(error))
        return
    worst = []
    for option, value, path in settings:
        highest = value.split("-")[-1]
        if library.layer_index(highest) > limit:
            worst.append(f"-{option} {value} in {path}")
    used = ", ".join(sorted({f"-{o} {v}" for o, v, _ in settings}))
    report.item("routing layers", not worst,
                f"flow settings {used}, limit {top}" + (f"; above it: {'; '.join(worst)}" if worst else ""))

    pins_above = [p.name for p in design.pins.values() if p.layer and library.layer_index(p.layer) > limit]
    wires_above = sorted(l for l in design.net_layers if library.layer_index(l) > limit)
    unrouted = stage == "route" and not design.net_layers
    report.item("pin and wire layers", not pins_above and not wires_above and not unrouted,
                f"pins on {', '.join(sorted({p.layer for p in design.pins.values() if p.layer}))}"
                + (f", signal wires on {', '.join(sorted(design.net_layers))}" if design.net_layers
                   else ", no signal wires yet")
                + (f"; above {top}: pins {pins_above[:5]} wires {wires_above}" if pins_above or wires_above else "")
                + ("; a routed stage needs signal wires" if unrouted else ""))
    if top_supply:
        above = sorted(l for l in design.special_layers
                       if l in library.routing_layers and library.layer_index(l) > library.layer_index(top_supply))
        layers = sorted(design.special_layers & set(library.routing_layers))
        report.item("supply layers", not above,
                    f"supply wires on {', '.join(layers) if layers else 'no layer yet'}, limit {top_supply}")


def pin_side(pin, die):
    x0, y0, x1, y1 = pin.bbox()
    sides = []
    if x0 <= die[0] + EDGE_TOLERANCE:
        sides.append("west")
    if x1 >= die[2] - EDGE_TOLERANCE:
        sides.append("east")
    if y1 >= die[3] - EDGE_TOLERANCE:
        sides.append("north")
    if y0 <= die[1] + EDGE_TOLERANCE:
        sides.append("south")
    return sides


def check_pins(report, design, rules):
    """rules: list of (label, pattern, side, test or None)."""
    die = design.die
    unplaced = [p.name for p in design.pins.values() if p.status == "UNPLACED"]
    report.item("pins placed", not unplaced,
                f"{len(design.pins) - len(unplaced)} of {len(design.pins)} placed"
                + (f"; unplaced {unplaced[:5]}" if unplaced else ""))
    claimed = set()
    for label, pattern, side, test in rules:
        names = [n for n in design.pins if re.fullmatch(pattern, n)]
        claimed.update(names)
        if not names:
            report.item(f"pins {label}", False, f"no port matches {pattern}")
            continue
        wrong = [n for n in names if side not in pin_side(design.pins[n], die)]
        extra = test(names) if test and not wrong else None
        report.item(f"pins {label}", not wrong and not extra,
                    f"{len(names)} on the {side} edge" + (f"; elsewhere: {wrong[:5]}" if wrong else "")
                    + (f"; {extra}" if extra else ""))
    supplies = {n for n, p in design.pins.items() if p.use in ("POWER", "GROUND")}
    other = sorted(set(design.pins) - claimed - supplies)
    report.item("pins without a side", not other,
                "every port has a side in the plan" if not other else f"{len(other)} ports: {other[:5]}")


def check_scan(report, design, library, level):
    netlist = Netlist(design, library)
    if not design.nets:
        report.item("scan chains", False, "the DEF has no NETS section")
        return
    in_ports = [p for p in design.pins if re.fullmatch(r"scan_in(\[\d+\])?", p)]
    out_ports = [p for p in design.pins if re.fullmatch(r"scan_out(\[\d+\])?", p)]
    scan_flops = [n for n in design.components if netlist.is_scan_flop(n)]
    plain = [n for n, c in design.components.items()
             if (m := library.masters.get(c.master)) and m.is_core and "CLK" in m.pins
             and not netlist.is_scan_flop(n) and not netlist.is_clock_gate(n)]
    report.item("scan flops", not plain and scan_flops,
                f"{len(scan_flops)} scan flops, {len(plain)} registers without scan"
                + (f" ({plain[:3]})" if plain else ""))
    if "SCANCHAINS" in design.sections:
        report.note("scan chains", "the DEF has a SCANCHAINS section; chains are traced through the nets")

    chains = trace_chains(netlist)
    stitched = [c for c in chains if c[1] or c[2]]
    if not stitched:
        report.item("scan chains", False,
                    f"chains are not stitched: none of the {len(in_ports)} scan inputs reaches a scan flop")
        return

    broken = [f"{port}: {problem}" for port, _, _, _, problem in chains if problem]
    mismatched = [f"{port} ends at {end}" for port, _, _, end, problem in chains
                  if not problem and end != port.replace("scan_in", "scan_out")]
    report.item("chains traced", not broken and not mismatched,
                f"{len(chains)} from scan_in to scan_out" + (f"; {broken[:3]}" if broken else "")
                + (f"; {mismatched[:3]}" if mismatched else ""))

    complete = [c for c in chains if not c[4] and (c[1] or c[2])]
    report.item("chain count", len(complete) == len(in_ports) == len(out_ports),
                f"{len(complete)} complete chains, {len(in_ports)} scan_in and {len(out_ports)} scan_out ports")

    lengths = [len(c[1]) for c in chains if not c[2]] or [0]
    over = [f"{c[0]} ({len(c[1])})" for c in chains if len(c[1]) > CHAIN_LIMIT]
    report.item("chain length", not over,
                f"{min(lengths)} to {max(lengths)} flops a chain, limit {CHAIN_LIMIT}"
                + (f"; over: {over[:5]}" if over else ""))

    on_chain = {f for c in chains for f in c[1]}
    missing = [f for f in scan_flops if f not in on_chain]
    report.item("flops on chains", not missing,
                f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
                + (f"; off chain: {missing[:3]}" if missing else ""))

    memo = {}
    mixed = []
    unknown = []
    domains = {}
    for port, flops, _, _, _ in chains:
        clocks = set()
        for flop in flops:
            clock = netlist.clock_of(flop, memo)
            if clock is None:
                unknown.append(flop)
            else:
                clocks.add(clock)
        domains[port] = clocks
        if len(clocks) > 1:
            mixed.append(f"{port} ({', '.join(sorted(clocks))})")
    summary = {}
    for clocks in domains.values():
        for clock in clocks:
            summary[clock] = summary.get(clock, 0) + 1
    report.item("chain clocks", not mixed and not unknown,
                "chains by clock: " + ", ".join(f"{k} {v}" for k, v in sorted(summary.items()))
                + (f"; mixed: {mixed[:3]}" if mixed else "")
                + (f"; no clock port found for {len(unknown)} flops ({unknown[:2]})" if unknown else ""))

    if level == "wmr":
        crossing = []
        tile_chains = 0
        for port, flops, tiles, _, _ in chains:
            if tiles:
                tile_chains += 1
            if (tiles and flops) or len(tiles) > 1:
                crossing.append(f"{port}: {len(flops)} top flops, tiles {[t for t, _ in tiles]}")
        report.item("chain regions", not crossing,
                    f"{tile_chains} chains run inside one tile each (their flops are checked at the tile "
                    f"level), {len(chains) - tile_chains} in the top"
                    + (f"; crossing: {crossing[:3]}" if crossing else ""))


def check_tile_level(report, design, library):
    def twins(names):
        wrong = []
        for west in names:
            east = "east_" + west[len("west_"):]
            pin_west = design.pins[west]
            pin_east = design.pins.get(east)
            if pin_east is None:
                wrong.append(f"{west} has no {east}")
                continue
            wy = (pin_west.bbox()[1] + pin_west.bbox()[3]) / 2
            ey = (pin_east.bbox()[1] + pin_east.bbox()[3]) / 2
            if abs(wy - ey) > 1 or pin_west.layer != pin_east.layer:
                wrong.append(f"{west} at {wy / design.dbu:.3f} on {pin_west.layer}, "
                             f"{east} at {ey / design.dbu:.3f} on {pin_east.layer}")
        return f"not facing their east twins: {wrong[:3]}" if wrong else None

    check_pins(report, design, [
        ("west_", r"west_.*", "west", twins),
        ("east_", r"east_.*", "east", None),
        ("clk_core scan_en", r"clk_core|scan_en", "north", None),
        ("scan_in scan_out", r"scan_(in|out)(\[\d+\])?", "south", None),
    ])
    blocks = [c for c in design.components.values()
              if (m := library.masters.get(c.master)) and m.is_block]
    report.item("macros", not blocks, "none in the tile" if not blocks else f"{len(blocks)} macros in the tile")


def check_top_level(report, design, library):
    dbu = design.dbu
    margin = round(core_margin(FLOW_DIR, "wmr") * dbu)
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    stray = [r for r in design.rows
             if not inside((r[0], r[1], r[0] + r[2], r[1] + round(library.sites[r[4]][1] * dbu)), core)]
    report.item("rows inside core", not stray,
                f"core is the die less the flow's margin of {margin / dbu:.3f} um"
                + (f"; {len(stray)} rows reach outside it" if stray else ""))

    tiles = []
    macros = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None or not master.is_block:
            continue
        box = component_box(component, master, dbu)
        (tiles if master.name == TILE_MASTER else macros).append((component, box))
    tiles.sort(key=lambda t: t[1][0])
    if tiles:
        master = library.masters[TILE_MASTER]
        report.note("tile abstract", f"{master.width:.3f} x {master.height:.3f} um, as the LEF given here "
                    f"states; it must be the one that the top's flow read")
    core_top_tiles = max((b[3] for _, b in tiles), default=core[3])

    # Tiles
    names = [t[0].name for t in tiles]
    expected = [f"u_tile{k}" for k in range(TILE_COUNT)]
    report.item("tile order", names == expected,
                f"west to east: {' '.join(names) if names else 'no tiles'}")
    orients = {ORIENT_NAME[t[0].orient] for t in tiles}
    report.item("tile orientation", orients == {"R0"}, f"orientations {sorted(orients)}, all R0 wanted")
    rows = {t[1][1] for t in tiles}
    report.item("tile row", len(rows) == 1, f"{len(rows)} distinct tile heights of origin, one row wanted")
    channels = [(tiles[k][1][2], tiles[k + 1][1][0]) for k in range(len(tiles) - 1)]
    widths = [(b - a) / dbu for a, b in channels]
    report.item("channels", bool(widths) and all(0 < w <= CHANNEL_LIMIT_UM for w in widths),
                f"{len(widths)} between tiles, {min(widths, default=0):.2f} to {max(widths, default=0):.2f} um, "
                f"limit {CHANNEL_LIMIT_UM:.0f} um")

    # Channel blockages
    uncovered = []
    for a, b in channels:
        low = min(t[1][1] for t in tiles)
        high = max(t[1][3] for t in tiles)
        spans = [(x0, x1) for x0, y0, x1, y1 in design.blockages if y0 <= low and y1 >= high]
        if subtract_intervals((a, b), spans):
            uncovered.append(f"{a / dbu:.2f}-{b / dbu:.2f}")
    report.item("channel blockages", not uncovered,
                f"{len(channels) - len(uncovered)} of {len(channels)} channels under full-height placement "
                f"blockages" + (f"; open: {uncovered}" if uncovered else ""))

    # Macros
    outside = [c.name for c, b in macros + tiles if not inside(b, core)]
    report.item("macros inside core", not outside,
                f"{len(macros)} SRAMs and {len(tiles)} tiles inside the core "
                f"({core[0] / dbu:.2f}, {core[1] / dbu:.2f}) - ({core[2] / dbu:.2f}, {core[3] / dbu:.2f})"
                + (f"; outside: {outside[:4]}" if outside else ""))
    wrong = [f"{c.name} {ORIENT_NAME[c.orient]}" for c, _ in macros if ORIENT_NAME[c.orient] not in ("R0", "MY")]
    report.item("macro orientation", not wrong,
                f"{len(macros)} SRAMs, orientations "
                f"{sorted({ORIENT_NAME[c.orient] for c, _ in macros})}, R0 or MY wanted"
                + (f"; wrong: {wrong[:4]}" if wrong else ""))
    clashes = [f"{a[0].name} / {b[0].name}" for i, a in enumerate(macros + tiles)
               for b in (macros + tiles)[i + 1:] if overlap(a[1], b[1])]
    report.item("macro overlap", not clashes, "no two macros overlap" if not clashes else f"{clashes[:3]}")

    # Keep-outs
    halos = halo_settings(FLOW_DIR, "wmr")
    keepouts = []
    for component, box in macros:
        halo = component.halo or (round(halos.get("halo_x", 0) * dbu), round(halos.get("halo_y", 0) * dbu)) * 2
        keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    keepouts += [b for _, b in tiles]
    keepouts += [(a, min(t[1][1] for t in tiles), b, max(t[1][3] for t in tiles)) for a, b in channels]
    intruders = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None or not master.is_core:
            continue
        box = component_box(component, master, dbu)
        for keepout in keepouts:
            if overlap(box, keepout):
                intruders.append(component.name)
                break
    report.item("keep-outs", not intruders,
                f"no standard cell in a macro halo, tile or channel" if not intruders
                else f"{len(intruders)} standard cells in a keep-out: {intruders[:3]}")

    # North strip
    strip = [c for c in design.components.values()
             if (m := library.masters.get(c.master)) and m.is_core and c.y >= core_top_tiles]
    odd = [f"{c.name} ({c.master}, {c.status})" for c in strip
           if not re.match(r"(BUF|INV|HB|CKINV|CKBUF|TAPCELL)", c.master) or c.status != "FIXED"]
    report.item("north strip", not odd,
                f"{len(strip)} cells above the tiles, all fixed buffers, inverters or taps"
                if not odd else f"{len(odd)} other cells above the tiles: {odd[:3]}")

    # Pins
    west_end = tiles[0][1][0] if tiles else core[2]
    centre = (design.die[0] + design.die[2]) / 2
    reach = CENTRE_SHARE * (design.die[2] - design.die[0])

    def above_west(names):
        far = [n for n in names if design.pins[n].bbox()[2] > west_end]
        return f"east of the west region (x > {west_end / dbu:.2f} um): {far[:4]}" if far else None

    def near_centre(names):
        far = [n for n in names if abs((design.pins[n].bbox()[0] + design.pins[n].bbox()[2]) / 2 - centre) > reach]
        return f"more than {reach / dbu:.1f} um from the centre: {far}" if far else None

    check_pins(report, design, [
        ("vin_", r"vin_.*", "west", None),
        ("vout_", r"vout_.*", "east", None),
        ("register port", r"cfg_.*|clk_cfg|rst_cfg_n|rst_core_n", "north", above_west),
        ("clk_core scan_en", r"clk_core|scan_en", "north", near_centre),
        ("scan_in scan_out", r"scan_(in|out)(\[\d+\])?", "south", None),
    ])


FLOW_DIR = Path("flow")


def main():
    global FLOW_DIR
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_PCT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", default="place", choices=["place", "route"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--outline", metavar="DEF", help="a DEF whose die the layout must keep")
    args = parser.parse_args()
    FLOW_DIR = Path(args.flow_dir)

    report = Report(args.level)
    print(f"floorplan check {args.level}: {args.def_file} ({args.stage})")
    try:
        library = read_lefs(args.lef)
        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        design = read_def(args.def_file)
        if design.name != args.level:
            raise ReadError(f"{args.def_file} holds design {design.name}, not {args.level}")
        halos = halo_settings(FLOW_DIR, args.level)
        if args.level == "wmr" and not {"halo_x", "halo_y"} <= halos.keys():
            raise ReadError(f"flow/{args.level} sets no halo_x and halo_y for the SRAM halos")

        if args.outline:
            check_outline(report, design, args.outline, limits)
        check_utilization(report, design, library, args.level, args.stage, halos)
        if args.level == "wmr_tile":
            check_tile_level(report, design, library)
        else:
            check_top_level(report, design, library)
        check_routing(report, design, library, args.level, args.stage, FLOW_DIR, limits)
        check_scan(report, design, library, args.level)
    except (ReadError, OSError, tomllib.TOMLDecodeError) as error:
        report.item("input", False, str(error))

    if report.failed:
        print(f"floorplan check {args.level}: FAIL ({len(report.failed)} items: {', '.join(report.failed)})")
        return 1
    print(f"floorplan check {args.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
