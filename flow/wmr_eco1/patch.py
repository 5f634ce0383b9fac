#!/usr/bin/env python3
# ============================================================================
# patch.py : netlist patch from two synthesized netlists
# ============================================================================

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist as nl

# Pattern bits a signature holds, and the share of ones and zeros that a net
# must show before a new net may be taken for an existing one.  A net that is
# nearly constant over random patterns (a wide address match) says little,
# so its logic is copied instead.
WIDTH = 4096
LEAST_SHARE = 1 / 64


def base_name(name):
    """Register name without the cell kind that synthesis appends."""
    return name.split("$_", 1)[0]


def is_register(cell):
    return cell is not None and cell.sequential and "D" in cell.inputs and "CLK" in cell.inputs


# ----------------------------------------------------------------------------
# Leaves and endpoints
# ----------------------------------------------------------------------------
def leaf_key(cells):
    def key(netlist, net, driver):
        name, pin = driver
        if name == "port":
            return "port:" + net
        instance = netlist.instances[name]
        cell = cells.get(instance.master)
        if cell is not None and not cell.sequential:
            return None
        if is_register(cell):
            return "reg:" + base_name(name)
        return f"pin:{name}/{pin}"
    return key


def clock_source(netlist, cells, net):
    """Port or clock gate that a clock pin's net comes from, through buffers."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net
        name, pin = driver
        if name == "port":
            return "port:" + net
        instance = netlist.instances[name]
        cell = cells.get(instance.master)
        if cell is None or cell.sequential:
            return f"pin:{name}/{pin}"
        if len(cell.inputs) != 1:
            return f"gate:{name}"
        net = instance.pins[cell.inputs[0]]
    return "deep:" + net


def endpoints(netlist, cells):
    """Data endpoints (key to net) and clock endpoints (key to source)."""
    data = {}
    clocks = {}
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is not None and not cell.sequential:
            continue
        if is_register(cell):
            key = "reg:" + base_name(instance.name)
            data[key + "/D"] = instance.pins.get("D")
            clocks[key + "/CLK"] = clock_source(netlist, cells, instance.pins.get("CLK"))
            continue
        for pin, net in instance.pins.items():
            if net is None or netlist.driver.get(net) == (instance.name, pin):
                continue
            key = f"pin:{instance.name}/{pin}"
            if pin in ("CLK", "clk", "clk_core"):
                clocks[key] = clock_source(netlist, cells, net)
            else:
                data[key] = net
    for name in netlist.outputs:
        data["port:" + name] = name
    return data, clocks


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = nl.read_liberty(arguments.lib)
    macro_outputs = {}
    old = nl.read_verilog(arguments.old)
    new = nl.read_verilog(arguments.new)
    routed = nl.read_verilog(arguments.routed)
    for netlist in (old, new, routed):
        unknown = {i.master for i in netlist.instances.values() if i.master not in cells}
        if unknown:
            sys.exit(f"patch: no Liberty for {sorted(unknown)}")
        nl.connect(netlist, cells, macro_outputs)

    leaves = {}
    key = leaf_key(cells)
    old_eval = nl.evaluate(old, cells, key, WIDTH, leaves)
    new_eval = nl.evaluate(new, cells, key, WIDTH, leaves)
    routed_eval = nl.evaluate(routed, cells, key, WIDTH, leaves)
    old_data, old_clocks = endpoints(old, cells)
    new_data, new_clocks = endpoints(new, cells)

    # Endpoints whose function, support or clock changed, and those that
    # only one netlist has
    changed = []
    added = []
    for point, net in sorted(new_data.items()):
        if point not in old_data:
            added.append(point)
            continue
        old_net = old_data[point]
        if old_net is None or net is None:
            if old_net != net:
                changed.append(point)
            continue
        if (old_eval.word[old_net] != new_eval.word[net]
                or old_eval.support[old_net] != new_eval.support[net]):
            changed.append(point)
    removed = sorted(point for point in old_data if point not in new_data)
    clock_changes = sorted(point for point, source in new_clocks.items()
                           if point in old_clocks and old_clocks[point] != source)
    if clock_changes:
        sys.exit(f"patch: clock sources changed at {clock_changes[:10]}")

    # Register names as the routed database holds them
    old_registers = {}
    for instance in old.instances.values():
        if is_register(cells[instance.master]):
            old_registers[base_name(instance.name)] = instance.name
    new_registers = {}
    for instance in new.instances.values():
        if is_register(cells[instance.master]):
            new_registers[base_name(instance.name)] = instance

    # Nets of the routed top that a new net may stand for: same word and
    # same support there.  They are judged on the routed netlist itself,
    # since repair rebuilds logic and a net's name alone says little.
    least = int(WIDTH * LEAST_SHARE)
    reusable = {}
    for net, word in routed_eval.word.items():
        if net in routed.inputs or net not in routed.driver:
            continue
        if routed.driver[net][0] == "port":
            continue
        ones = bin(word).count("1")
        if ones < least or ones > WIDTH - least:
            continue
        reusable.setdefault((word, routed_eval.support[net]), net)

    references = {}
    new_cells = []
    counter = [0]

    def reference(net):
        if net in references:
            return references[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"patch: {net} has no driver in the patched netlist")
        name, pin = driver
        if name == "port":
            result = ["port", net]
        else:
            instance = new.instances[name]
            cell = cells[instance.master]
            if is_register(cell):
                base = base_name(name)
                result = ["reg", old_registers.get(base, name)]
            elif cell.sequential:
                result = ["pin", name, pin]
            else:
                found = reusable.get((new_eval.word[net], new_eval.support[net]))
                if found is not None:
                    result = ["net", found]
                else:
                    counter[0] += 1
                    cell_name = f"{arguments.prefix}{counter[0]}"
                    net_name = f"{arguments.prefix}net_{counter[0]}"
                    result = ["new", net_name]
                    references[net] = result
                    pins = []
                    for input_pin in cell.inputs:
                        input_net = instance.pins.get(input_pin)
                        if input_net is not None:
                            pins.append([input_pin, reference(input_net)])
                    pins.append([pin, result])
                    new_cells.append([cell_name, instance.master, pins])
        references[net] = result
        return result

    sys.setrecursionlimit(100000)
    rewires = []
    registers = []
    for point in added:
        if not point.startswith("reg:"):
            sys.exit(f"patch: new endpoint {point} is not a register")
        base = point[4:].rsplit("/", 1)[0]
        instance = new_registers[base]
        registers.append([instance.name, instance.master,
                          reference(instance.pins["D"]),
                          new_clocks[f"reg:{base}/CLK"]])
    for point in changed:
        net = new_data[point]
        kind, rest = point.split(":", 1)
        if kind == "reg":
            base = rest.rsplit("/", 1)[0]
            rewires.append([old_registers[base], "D", reference(net)])
        elif kind == "pin":
            inst, pin = rest.rsplit("/", 1)
            rewires.append([inst, pin, reference(net)])
        else:
            rewires.append(["port", rest, reference(net)])
    removed_registers = sorted({old_registers[p[4:].rsplit("/", 1)[0]]
                                for p in removed if p.startswith("reg:")})
    others = [p for p in removed if not p.startswith("reg:")]
    if others:
        sys.exit(f"patch: endpoints gone that are not registers: {others[:10]}")

    # Tcl data for the edit step
    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.search(r"[\s{}\\\[\]$\"]", text):
            return "{" + text + "}"
        return text

    with open(arguments.tcl, "w") as stream:
        stream.write(f"# Netlist patch written by flow/wmr_eco1/patch.py from {arguments.new}\n")
        stream.write(f"set eco_prefix {tcl(arguments.prefix)}\n")
        for name, items in (("eco_registers", registers), ("eco_cells", new_cells),
                            ("eco_rewires", rewires), ("eco_removed", removed_registers)):
            stream.write(f"set {name} {{\n")
            for item in items:
                stream.write("  " + tcl(item) + "\n")
            stream.write("}\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"{'endpoints compared':<24} {len(new_data)}\n")
        stream.write(f"{'changed':<24} {len(changed)}\n")
        stream.write(f"{'new registers':<24} {len(registers)}\n")
        stream.write(f"{'removed registers':<24} {len(removed_registers)}\n")
        stream.write(f"{'new cells':<24} {len(new_cells)}\n")
        stream.write(f"{'nets taken as they are':<24} "
                     f"{sum(1 for r in references.values() if r[0] == 'net')}\n")
        stream.write("\nchanged endpoints\n")
        for point in changed:
            stream.write(f"  {point}\n")
        stream.write("\nnew registers\n")
        for item in registers:
            stream.write(f"  {item[0]} {item[1]} {item[3]}\n")
        stream.write("\nremoved registers\n")
        for name in removed_registers:
            stream.write(f"  {name}\n")
    print(open(arguments.report).read().split("\n\n")[0])


if __name__ == "__main__":
    main()
