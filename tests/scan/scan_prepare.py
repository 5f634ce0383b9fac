#!/usr/bin/env python3
# ============================================================================
# scan_prepare.py : scan chain trace and shift simulation inputs
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty import LibertyError, read_cells, write_black_box, write_model   # noqa: E402
from netlist import NetlistError, read_netlist                                # noqa: E402

CLOCK_TO_Q_PS = 100

# Chain lines of the placement log, tile and top forms
CHAIN_LINE = re.compile(r"^scan (?:stitch: )?chain (\d+)[:,] .*?(\d+) (?:flops|flip-flops)\s*$")


class TraceError(Exception):
    pass


def bit_index(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Level:
    """One module of the netlist with its drivers, and the chain traces
    of each scan output."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.children = {}
        self.cache = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drive(bit, ("port", bit))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))
        for instance in module.instances.values():
            if instance.master not in modules and instance.master not in cells:
                continue
            if instance.master in modules:
                child = modules[instance.master]
                for pin, nets in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        for port_bit, net in zip(child.bits(pin), nets):
                            self.drive(net, ("block", instance, port_bit))
                continue
            cell = cells[instance.master]
            for pin, nets in instance.pins.items():
                if pin not in cell.pins:
                    raise TraceError(f"{instance.name}: {instance.master} has no pin {pin}")
                if cell.pins[pin][0] != "input":
                    for net in nets:
                        self.drive(net, ("cell", instance, pin))

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise TraceError(f"constant {net} driven in {self.module.name}")
        if net in self.drivers:
            raise TraceError(f"{self.module.name}: net {net} has two drivers")
        self.drivers[net] = driver

    def child(self, master):
        if master not in self.children:
            self.children[master] = Level(self.modules[master], self.modules, self.cells)
        return self.children[master]

    def trace(self, net):
        """Elements from an input port bit to net, first element nearest the
        input, with the input port bit where the chain starts."""
        if net in self.cache:
            return self.cache[net]
        elements = []
        seen = set()
        start = net
        while True:
            if net in seen:
                raise TraceError(f"{self.module.name}: loop at net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise TraceError(f"{self.module.name}: chain to {start} starts at constant {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"{self.module.name}: net {net} on the chain to {start} has no driver")
            kind = driver[0]
            if kind == "port":
                result = (driver[1], elements[::-1])
                self.cache[start] = result
                return result
            if kind == "assign":
                net = driver[1]
                continue
            if kind == "block":
                instance, port_bit = driver[1], driver[2]
                child = self.child(instance.master)
                entry, inner = child.trace(port_bit)
                elements.append({"block": instance.name, "master": instance.master,
                                 "output": port_bit, "input": entry, "elements": inner})
                port, index = bit_index(entry)
                nets = instance.pins.get(port, [])
                bits = child.module.bits(port)
                if entry not in bits or len(nets) != len(bits):
                    raise TraceError(f"{instance.name}: port {port} is not fully connected")
                net = nets[bits.index(entry)]
                continue
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.master]
            scan = cell.scan_path()
            follower = cell.follower()
            if scan and scan[0] == pin:
                elements.append({"flop": instance.name, "invert": scan[1]})
                source = "SI"
            elif follower:
                elements.append({"cell": instance.name, "invert": follower[1]})
                source = follower[0]
            else:
                raise TraceError(f"{self.module.name}: chain to {start} passes "
                                 f"{instance.master} {instance.name} pin {pin}")
            nets = instance.pins.get(source, [])
            if len(nets) != 1:
                raise TraceError(f"{instance.name}: pin {source} unconnected")
            net = nets[0]


def summarize(elements):
    flops, inversions, blocks = 0, 0, []
    for element in elements:
        if "block" in element:
            inner = summarize(element["elements"])
            flops += inner[0]
            inversions += inner[1]
            blocks.append(f"{element['block']}.{element['input']}")
        else:
            flops += "flop" in element
            inversions += element["invert"]
    return flops, inversions, blocks


def flop_names(elements, prefix=""):
    names = []
    for element in elements:
        if "block" in element:
            names += flop_names(element["elements"], f"{prefix}{element['block']}/")
        elif "flop" in element:
            names.append(prefix + element["flop"])
    return names


def check_level(level, problems):
    """Chains of a module, each scan output traced back to its scan input."""
    module = level.module
    width_in = len(module.bits("scan_in")) if "scan_in" in module.directions else 0
    width_out = len(module.bits("scan_out")) if "scan_out" in module.directions else 0
    if width_in == 0 or width_in != width_out:
        problems.append(f"{module.name}: scan_in has {width_in} bits, scan_out {width_out}")
        return []
    chains = []
    for index in range(width_out):
        output = f"scan_out[{index}]" if "scan_out" in module.ranges else "scan_out"
        expected = f"scan_in[{index}]" if "scan_in" in module.ranges else "scan_in"
        try:
            entry, elements = level.trace(output)
        except TraceError as error:
            problems.append(f"chain {index}: {error}")
            chains.append(None)
            continue
        if entry != expected:
            problems.append(f"chain {index}: {output} is reached from {entry}, not {expected}")
        flops, inversions, blocks = summarize(elements)
        if flops == 0:
            problems.append(f"chain {index}: no flip-flop between {entry} and {output}")
        chains.append({"chain": index, "input": entry, "length": flops,
                       "invert": inversions % 2 == 1, "inversions": inversions,
                       "blocks": blocks, "elements": elements})
    return chains


def check_coverage(level, chains, problems):
    """Every register of the module and of its blocks on exactly one chain."""
    on_chain = {}
    for chain in chains:
        if chain:
            for name in flop_names(chain["elements"]):
                on_chain[name] = on_chain.get(name, 0) + 1
    registers = []

    def collect(module, prefix):
        for instance in module.instances.values():
            if instance.master in level.modules:
                collect(level.modules[instance.master], f"{prefix}{instance.name}/")
                continue
            cell = level.cells.get(instance.master)
            if cell and cell.registers and not cell.clock_gate:
                registers.append((prefix + instance.name, instance.master))

    collect(level.module, "")
    missing = [f"{name} ({master})" for name, master in registers if name not in on_chain]
    doubled = [name for name, count in on_chain.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} registers on no chain, first {missing[:3]}")
    if doubled:
        problems.append(f"{len(doubled)} registers on two chains, first {doubled[:3]}")
    return len(registers)


def read_chain_report(text):
    lengths = {}
    for line in text.splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
def write_dut(path, module, clocks, width):
    connections = [f"    .{clock}(clk)" for clock in clocks]
    connections += ["    .scan_en(scan_en)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    text = (
        "// Generated by tests/scan/scan_prepare.py\n"
        "module scan_dut (\n"
        "  input  wire clk,\n"
        "  input  wire scan_en,\n"
        f"  input  wire [{width - 1}:0] scan_in,\n"
        f"  output wire [{width - 1}:0] scan_out\n"
        ");\n"
        f"  {module} u_dut (\n" + ",\n".join(connections) + "\n  );\n"
        "endmodule\n")
    Path(path).write_text(text)


def write_plan(path, level_name, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["invert"] else "1'b0" for chain in chains)
    text = (
        "// Generated by tests/scan/scan_prepare.py\n"
        "package scan_plan;\n"
        f"  localparam string LEVEL      = \"{level_name}\";\n"
        f"  localparam int    CHAINS     = {len(chains)};\n"
        f"  localparam int    MAX_LENGTH = {max(chain['length'] for chain in chains)};\n"
        f"  localparam int    LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit    INVERT [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a hardened block instantiated by the level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--chain-report", help="placement log with the stitched chain lengths")
    parser.add_argument("--report-netlist", help="netlist that the chain report's run wrote")
    parser.add_argument("--expect", help="chains of a good netlist; simulate against these")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # Netlists
    modules = {}
    for path in [args.netlist] + args.block_netlist:
        if not Path(path).is_file():
            sys.exit(f"scan: FAIL, netlist {path} missing")
        try:
            for name, module in read_netlist(path).items():
                if name in modules:
                    sys.exit(f"scan: FAIL, module {name} defined twice")
                modules[name] = module
        except NetlistError as error:
            sys.exit(f"scan: FAIL, {path}: {error}")
    if args.level not in modules:
        sys.exit(f"scan: FAIL, {args.netlist} has no module {args.level}")

    # Cells
    masters = {instance.master for module in modules.values()
               for instance in module.instances.values()} - set(modules)
    try:
        cells = read_cells(args.liberty, masters)
    except (LibertyError, OSError) as error:
        sys.exit(f"scan: FAIL, Liberty: {error}")
    models = []
    for master in sorted(masters):
        if master in cells:
            cell = cells[master]
            try:
                models.append(write_black_box(cell) if cell.is_macro()
                              else write_model(cell, CLOCK_TO_Q_PS))
            except LibertyError as error:
                sys.exit(f"scan: FAIL, {error}")
            continue
        used = [instance for module in modules.values()
                for instance in module.instances.values()
                if instance.master == master and any(instance.pins.values())]
        if used:
            sys.exit(f"scan: FAIL, {master} ({used[0].name}) has no Liberty view")
        models.append(f"module {master} ();\nendmodule\n")
    (out / "cells.v").write_text("// Generated by tests/scan/scan_prepare.py from Liberty\n"
                                 "\n".join(models))

    # Pin widths
    # The simulator joins a connection of the wrong width without a word,
    # so a block netlist from another run of its level would go unnoticed.
    for module in modules.values():
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                if instance.master in modules:
                    child = modules[instance.master]
                    width = len(child.bits(pin)) if pin in child.directions else None
                elif instance.master in cells:
                    entry = cells[instance.master].pins.get(pin)
                    width = entry[1] if entry else None
                else:
                    width = 0
                if width is None:
                    sys.exit(f"scan: FAIL, {module.name}: {instance.master} {instance.name} "
                             f"has no pin {pin}")
                if nets and len(nets) != width:
                    sys.exit(f"scan: FAIL, {module.name}: {instance.name} pin {pin} has "
                             f"{len(nets)} bits, {instance.master} {width}")

    # Chains
    try:
        level = Level(modules[args.level], modules, cells)
        chains = check_level(level, problems)
        registers = check_coverage(level, chains, problems)
    except TraceError as error:
        problems.append(str(error))
        chains, registers = [], 0

    # Placement log
    # The log names the sha256 of the netlist it wrote, so its chain lines
    # are compared only when that netlist is still the one on disk.
    report_note = "no chain report given"
    if args.chain_report:
        report = Path(args.chain_report)
        written = Path(args.report_netlist or args.netlist)
        digest = hashlib.sha256(written.read_bytes()).hexdigest() if written.is_file() else None
        text = report.read_text() if report.is_file() else ""
        if not report.is_file():
            report_note = f"chain report {report} missing, lengths from the netlist only"
        elif not digest or f"{written.name} sha256={digest}" not in text:
            report_note = f"chain report {report} is not from the run that wrote {written}, not compared"
        else:
            lengths = read_chain_report(text)
            if not lengths:
                problems.append(f"chain report {report} has no chain lines")
            # The report counts the level's own flip-flops; a chain that it
            # leaves out must run only through blocks.
            for chain in chains:
                if not chain:
                    continue
                own = sum("flop" in element for element in chain["elements"])
                if lengths.get(chain["chain"], 0) != own:
                    problems.append(f"chain {chain['chain']}: {own} of the level's own "
                                    f"flip-flops traced, {lengths.get(chain['chain'])} in {report}")
                if chain["chain"] not in lengths and not chain["blocks"]:
                    problems.append(f"chain {chain['chain']}: not in {report}")
            extra = set(lengths) - {chain["chain"] for chain in chains if chain}
            if extra:
                problems.append(f"chains {sorted(extra)} of {report} not traced")
            report_note = f"lengths compared with {report}"

    # Report
    lines = [f"level {args.level}, netlist {args.netlist}"]
    for path in args.block_netlist:
        lines.append(f"block netlist {path}")
    lines.append(f"{len([c for c in chains if c])} chains, {registers} registers, {report_note}")
    lines.append(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'polarity':>8}  through")
    for chain in chains:
        if chain:
            lines.append(f"{chain['chain']:>5}  {chain['length']:>6}  {chain['inversions']:>10}  "
                         f"{'inverted' if chain['invert'] else 'true':>8}  "
                         f"{' '.join(chain['blocks']) or '-'}")
    for problem in problems:
        lines.append(f"problem: {problem}")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + [f"problem: {problem}" for problem in problems[:20]]))

    # Simulation plan
    plan = chains
    if args.expect:
        plan = json.loads(Path(args.expect).read_text())
        print(f"scan: simulating against the chains of {args.expect}")
    elif not problems:
        summary = [{key: chain[key] for key in ("chain", "length", "invert", "inversions")}
                   | {"flops": flop_names(chain["elements"])} for chain in chains]
        (out / "chains.json").write_text(json.dumps(summary, indent=1))
    if not plan or any(chain is None for chain in plan):
        sys.exit("scan: FAIL, no chains to simulate")
    label = args.level
    if args.block_netlist:
        label += f" with block netlist {' '.join(args.block_netlist)} linked"
    write_plan(out / "scan_plan.sv", label, plan)
    module = modules[args.level]
    clocks = [clock for clock in args.clocks if module.directions.get(clock) == "input"]
    if not clocks:
        sys.exit(f"scan: FAIL, {args.level} has none of the clocks {args.clocks}")
    write_dut(out / "scan_dut.sv", args.level, clocks, len(plan))
    files = [str(out / "cells.v"), args.netlist] + args.block_netlist
    files += [str(out / "scan_dut.sv"), str(out / "scan_plan.sv")]
    (out / "files.f").write_text("\n".join(str(Path(f).resolve()) for f in files) + "\n")

    if problems and not args.expect:
        sys.exit(f"scan: FAIL, {len(problems)} problems in the chain trace of {args.level}")
    print(f"scan: {args.level} traced, {len(plan)} chains, longest {max(c['length'] for c in plan)}")


if __name__ == "__main__":
    main()
