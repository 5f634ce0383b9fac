#!/usr/bin/env python3
# ============================================================================
# check_cases.py : writes the floorplan check's small test layouts
# ============================================================================

import sys
from pathlib import Path

OUT = Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/checks")
DBU = 1000
ROW = 270
SITE = 54
HEADER = "# Written by scripts/check_cases.py; edit the generator, not this file.\n"

SIZES = {"SDFHx1_ASAP7_75t_R": 1350, "DFFHQNx1_ASAP7_75t_R": 1080, "BUFx2_ASAP7_75t_R": 270,
         "ICGx1_ASAP7_75t_R": 972, "TAPCELL_ASAP7_75t_R": 108, "NAND2x1_ASAP7_75t_R": 324,
         "TIELOx1_ASAP7_75t_R": 162, "BUFx4f_ASAP7_75t_R": 432}


def um(value):
    return round(value * DBU)


class Layout:
    def __init__(self, name, die):
        self.name = name
        self.die = die
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.wires = {}
        self.cursor = None

    def add_rows(self, x0, y0, x1, y1):
        for k, y in enumerate(range(y0, y1 - ROW + 1, ROW)):
            self.rows.append((x0, y, (x1 - x0) // SITE, "N" if k % 2 == 0 else "FS"))

    def cell(self, name, master, x=None, y=None, status="PLACED", orient="N"):
        if x is None:
            x, y = self.cursor
            width = SIZES.get(master, 1000)
            self.cursor = (x + width + SITE, y)
            if self.cursor[0] > self.cursor_limit:
                self.cursor = (self.cursor_start, y + ROW)
        self.components[name] = [master, status, x, y, orient]

    def place_from(self, x, y, limit):
        self.cursor = (x, y)
        self.cursor_start = x
        self.cursor_limit = limit

    def pin(self, name, direction, layer, x, y, rect=(-12, -42, 12, 42)):
        self.pins[name] = [direction, layer, x, y, rect]

    def wire(self, net, layer, start, end):
        self.wires[net] = (layer, start, end)

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))

    def disconnect(self, inst, pin):
        for connections in self.nets.values():
            if (inst, pin) in connections:
                connections.remove((inst, pin))

    def write(self, path, note):
        lines = [HEADER, f"# {note}\n", "VERSION 5.8 ;\n", 'DIVIDERCHAR "/" ;\n', 'BUSBITCHARS "[]" ;\n',
                 f"DESIGN {self.name} ;\n", f"UNITS DISTANCE MICRONS {DBU} ;\n",
                 f"DIEAREA ( 0 0 ) ( {self.die[0]} {self.die[1]} ) ;\n"]
        for k, (x, y, count, orient) in enumerate(self.rows):
            lines.append(f"ROW ROW_{k} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;\n")
        lines.append(f"COMPONENTS {len(self.components)} ;\n")
        for name, (master, status, x, y, orient) in self.components.items():
            lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) {orient} ;\n")
        lines.append("END COMPONENTS\n")
        lines.append(f"PINS {len(self.pins)} ;\n")
        for name, (direction, layer, x, y, rect) in self.pins.items():
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )\n"
                         f"        + PLACED ( {x} {y} ) N ;\n")
        lines.append("END PINS\n")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;\n")
            for x0, y0, x1, y1 in self.blockages:
                lines.append(f"    - PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
            lines.append("END BLOCKAGES\n")
        lines.append(f"NETS {len(self.nets)} ;\n")
        for net, connections in self.nets.items():
            text = " ".join(f"( PIN {p} )" if i is None else f"( {escape(i)} {p} )" for i, p in connections)
            routed = ""
            if net in self.wires:
                layer, (x0, y0), (x1, y1) = self.wires[net]
                routed = f" + ROUTED {layer} ( {x0} {y0} ) ( {x1} {y1} )"
            lines.append(f"    - {escape(net)} {text}{routed} + USE SIGNAL ;\n")
        lines.append("END NETS\nEND DESIGN\n")
        path.write_text("".join(lines))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def chain(layout, port, flops, clock_net, enable_net, out_port, buffer_after=None):
    net = port
    layout.connect(port, None, port)
    for k, flop in enumerate(flops):
        layout.connect(net, flop, "SI")
        layout.connect(clock_net, flop, "CLK")
        layout.connect(enable_net, flop, "SE")
        net = f"{flop}_q"
        layout.connect(net, flop, "QN")
        if buffer_after == k:
            layout.cell(f"{flop}_scan_buffer", "BUFx2_ASAP7_75t_R")
            layout.connect(net, f"{flop}_scan_buffer", "A")
            net = f"{flop}_scan_buffered"
            layout.connect(net, f"{flop}_scan_buffer", "Y")
    layout.connect(net, None, out_port)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE_MARGIN = 1080


def tile(chains=2, flops=10, side=um(20)):
    layout = Layout("wmr_tile", (side, side))
    layout.add_rows(TILE_MARGIN, TILE_MARGIN, side - TILE_MARGIN, side - TILE_MARGIN)
    layout.place_from(TILE_MARGIN, TILE_MARGIN, side - TILE_MARGIN - 2000)
    for k, y in enumerate((um(5), um(10))):
        name = ("valid", "data[0]")[k]
        layout.pin(f"west_{name}", "INPUT", "M4", 42, y, (-42, -12, 42, 12))
        layout.pin(f"east_{name}", "OUTPUT", "M4", side - 42, y, (-42, -12, 42, 12))
        layout.connect(f"west_{name}", None, f"west_{name}")
        layout.connect(f"east_{name}", None, f"east_{name}")
    layout.pin("clk_core", "INPUT", "M5", um(9), side - 42)
    layout.pin("scan_en", "INPUT", "M5", um(11), side - 42)
    layout.connect("clk_core", None, "clk_core")
    layout.connect("scan_en", None, "scan_en")
    for c in range(chains):
        layout.pin(f"scan_in[{c}]", "INPUT", "M5", um(4 + 8 * c), 42)
        layout.pin(f"scan_out[{c}]", "OUTPUT", "M5", um(6 + 8 * c), 42)
        names = [f"c{c}_flop[{k}]" for k in range(flops)]
        for name in names:
            layout.cell(name, "SDFHx1_ASAP7_75t_R")
        chain(layout, f"scan_in[{c}]", names, "clk_core", "scan_en", f"scan_out[{c}]",
              buffer_after=3 if c == 0 else None)
    return layout


def tile_cases():
    yield "tile_good", "every target met", tile()

    layout = tile()
    layout.rows = layout.rows[:2]
    yield "tile_utilization", "two rows left for the cells", layout

    # Routed copies with two full rows and part of a third.  The cells take
    # 7.37 um2, so 83, 100 and 66 sites in the third row give 68.0%, 66.5%
    # and 69.6%, the last two just outside the tolerance after routing.
    for name, sites, note in (("tile_routed", 83, "68.0% after routing"),
                              ("tile_routed_low", 100, "66.5% after routing"),
                              ("tile_routed_high", 66, "69.6% after routing")):
        layout = tile()
        layout.rows = layout.rows[:2] + [(*layout.rows[2][:2], sites, layout.rows[2][3])]
        layout.wire("west_valid", "M4", (um(1), um(5)), (um(3), um(5)))
        yield name, note, layout

    layout = tile()
    layout.pins["east_data[0]"][3] += um(2)
    layout.pins["scan_in[1]"][3] = layout.die[1] - 42
    layout.pin("debug_state", "OUTPUT", "M4", 42, um(15), (-42, -12, 42, 12))
    yield "tile_pins", "east twin 2 um higher, a scan input on the north edge, a port outside the plan", layout

    layout = tile(chains=2, flops=501, side=um(40))
    yield "tile_chain_length", "two chains of 501 flops", layout

    layout = tile()
    for net in list(layout.nets):
        layout.nets[net] = [(i, p) for i, p in layout.nets[net] if p not in ("SI",)]
    for c in range(2):
        layout.disconnect(None, f"scan_out[{c}]")
        layout.cell(f"tie_{c}", "TIELOx1_ASAP7_75t_R")
        layout.connect(f"scan_out[{c}]", None, f"scan_out[{c}]")
        layout.connect(f"scan_out[{c}]", f"tie_{c}", "L")
    yield "tile_unstitched", "scan inputs unconnected, scan outputs tied low", layout

    layout = tile()
    layout.disconnect("c1_flop[4]", "SI")
    layout.disconnect("c1_flop[4]", "QN")
    layout.nets["c1_flop[4]_q"] = []
    layout.connect("c1_flop[3]_q", "c1_flop[5]", "SI")
    layout.cell("plain_register", "DFFHQNx1_ASAP7_75t_R")
    layout.connect("clk_core", "plain_register", "CLK")
    yield "tile_off_chain", "one scan flop left out of its chain, one register without scan", layout

    layout = tile()
    layout.pins["scan_en"][1] = "M7"
    yield "tile_layers", "scan_en pin on M7; its flow settings route signals to M7", layout


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_MARGIN = 2160
TILE_WIDTH = um(10.044)
TILE_HEIGHT = um(44.28)
CHANNEL = um(4.32)
SRAM_WIDTH = um(8.36)
SRAM_HEIGHT = um(42.0)


def top():
    west = um(30.24)
    east = um(21.6)
    strip = um(8.1)
    core_x0 = core_y0 = TOP_MARGIN
    tile_x0 = core_x0 + west + CHANNEL
    core_x1 = tile_x0 + 8 * (TILE_WIDTH + CHANNEL) + east
    tile_top = core_y0 + TILE_HEIGHT
    core_y1 = tile_top + strip
    layout = Layout("wmr", (core_x1 + TOP_MARGIN, core_y1 + TOP_MARGIN))
    layout.add_rows(core_x0, core_y0, core_x1, tile_top)

    layout.cell("u_sched.u_seg0.u_macro", "fakeram7_256x32", core_x0, core_y0, "FIXED", "FN")
    layout.cell("u_falloff.u_curve.u_macro", "fakeram7_256x32", core_x1 - SRAM_WIDTH, core_y0, "FIXED", "N")
    for k in range(8):
        x = tile_x0 + k * (TILE_WIDTH + CHANNEL)
        layout.cell(f"u_tile{k}", "wmr_tile", x, core_y0, "FIXED", "N")
        layout.blockages.append((x - CHANNEL, core_y0, x, tile_top))
    layout.blockages.append((tile_x0 + 8 * (TILE_WIDTH + CHANNEL) - CHANNEL, core_y0,
                             tile_x0 + 8 * (TILE_WIDTH + CHANNEL), tile_top))

    strip_y = tile_top + 3 * ROW
    centre = layout.die[0] // 2
    layout.rows.append((centre, strip_y, 12, "N"))
    layout.cell("scan_en_root_tap", "TAPCELL_ASAP7_75t_R", centre, strip_y, "FIXED")
    layout.cell("scan_en_root", "BUFx4f_ASAP7_75t_R", centre + 2 * SITE, strip_y, "FIXED")

    die_x, die_y = layout.die
    layout.pin("vin_valid", "INPUT", "M4", 42, um(20), (-42, -12, 42, 12))
    layout.pin("vout_valid", "OUTPUT", "M4", die_x - 42, um(20), (-42, -12, 42, 12))
    for k, name in enumerate(("cfg_req", "cfg_ack", "clk_cfg", "rst_core_n", "rst_cfg_n")):
        layout.pin(name, "OUTPUT" if name == "cfg_ack" else "INPUT", "M5", um(6 + 4 * k), die_y - 42)
    layout.pin("clk_core", "INPUT", "M5", centre - um(1), die_y - 42)
    layout.pin("scan_en", "INPUT", "M5", centre + um(1), die_y - 42)
    for name in list(layout.pins):
        layout.connect(name, None, name)
    layout.connect("scan_en", "scan_en_root", "A")

    # Tile chains
    for k in range(8):
        x = tile_x0 + k * (TILE_WIDTH + CHANNEL)
        layout.pin(f"scan_in[{k}]", "INPUT", "M5", x + um(2), 42)
        layout.pin(f"scan_out[{k}]", "OUTPUT", "M5", x + um(4), 42)
        layout.connect(f"scan_in[{k}]", None, f"scan_in[{k}]")
        layout.connect(f"scan_in[{k}]", f"u_tile{k}", "scan_in[0]")
        layout.connect(f"scan_out[{k}]", f"u_tile{k}", "scan_out[0]")
        layout.connect(f"scan_out[{k}]", None, f"scan_out[{k}]")
        layout.connect("clk_core", f"u_tile{k}", "clk_core")

    # Top chains: one on clk_core behind a clock gate, one on clk_cfg
    layout.place_from(core_x0 + SRAM_WIDTH + um(3), core_y0 + um(2), core_x0 + west - um(2))
    layout.cell("u_regs.u_gate", "ICGx1_ASAP7_75t_R")
    layout.connect("clk_core", "u_regs.u_gate", "CLK")
    layout.connect("core_gated", "u_regs.u_gate", "GCLK")
    layout.connect("scan_en_west", "scan_en_root", "Y")
    for bit, clock, prefix in ((8, "core_gated", "u_video_in.s0_data"), (9, "clk_cfg", "u_regs.cfg_hold")):
        x = core_x0 + um(2 + 8 * (bit - 8)) + SRAM_WIDTH
        layout.pin(f"scan_in[{bit}]", "INPUT", "M5", x, 42)
        layout.pin(f"scan_out[{bit}]", "OUTPUT", "M5", x + um(2), 42)
        names = [f"{prefix}[{k}]" for k in range(6)]
        for name in names:
            layout.cell(name, "SDFHx1_ASAP7_75t_R")
        chain(layout, f"scan_in[{bit}]", names, clock, "scan_en_west", f"scan_out[{bit}]", buffer_after=2)
    return layout


def top_cases():
    yield "top_good", "every target met", top()

    layout = top()
    layout.components["u_tile3"][4] = "FS"
    layout.components["u_tile7"][2] += um(7)
    yield "top_tiles", "tile 3 mirrored (MX), tile 7 moved 7 um east, leaving an 11 um channel " \
                       "without a blockage", layout

    layout = top()
    layout.components["u_sched.u_seg0.u_macro"][4] = "S"
    layout.components["u_falloff.u_curve.u_macro"][2] += um(2)
    yield "top_macros", "an SRAM turned R180, another 2 um past the east core edge", layout

    layout = top()
    sram_x1 = TOP_MARGIN + SRAM_WIDTH
    layout.cell("u_sched.halo_cell", "NAND2x1_ASAP7_75t_R", sram_x1 + um(1), um(10))
    layout.cell("u_sched.strip_cell", "NAND2x1_ASAP7_75t_R", um(20), TOP_MARGIN + TILE_HEIGHT + ROW)
    yield "top_keepouts", "a cell in an SRAM halo and a logic cell in the north strip", layout

    layout = top()
    layout.pins["cfg_req"][2] = layout.die[0] // 2 + um(20)
    layout.pins["clk_core"][2] = um(40)
    layout.pins["vin_valid"][2:4] = [um(5), 42]
    layout.pins["vin_valid"][4] = (-12, -42, 12, 42)
    yield "top_pins", "cfg_req above the tiles, clk_core far from the centre, vin_valid on the " \
                      "south edge", layout

    layout = top()
    layout.disconnect("u_video_in.s0_data[3]", "CLK")
    layout.connect("clk_cfg", "u_video_in.s0_data[3]", "CLK")
    layout.cell("u_video_in.s0_extra", "SDFHx1_ASAP7_75t_R")
    layout.disconnect("u_tile2", "scan_in[0]")
    layout.connect("scan_in[2]", "u_video_in.s0_extra", "SI")
    layout.connect("core_gated", "u_video_in.s0_extra", "CLK")
    layout.connect("extra_q", "u_video_in.s0_extra", "QN")
    layout.connect("extra_q", "u_tile2", "scan_in[0]")
    yield "top_scan", "a clk_cfg flop on a clk_core chain, a top flop ahead of tile 2's chain", layout


def tile_lef():
    width, height = TILE_WIDTH / DBU, TILE_HEIGHT / DBU
    pins = [("clk_core", "INPUT", width / 2, height - 0.1), ("scan_en", "INPUT", width / 2 + 1, height - 0.1),
            ("scan_in[0]", "INPUT", 2.0, 0.1), ("scan_out[0]", "OUTPUT", 4.0, 0.1)]
    lines = [HEADER, "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n",
             f"MACRO wmr_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {width:.3f} BY {height:.3f} ;\n"]
    for name, direction, x, y in pins:
        lines.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
                     f"      LAYER M5 ;\n        RECT {x - 0.012:.3f} {y - 0.1:.3f} {x + 0.012:.3f} {y + 0.1:.3f} ;\n"
                     f"    END\n  END {name}\n")
    lines.append("END wmr_tile\nEND LIBRARY\n")
    return "".join(lines)


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    for name, note, layout in list(tile_cases()) + list(top_cases()):
        layout.write(OUT / f"{name}.def", note)
    (OUT / "wmr_tile.lef").write_text(tile_lef())


if __name__ == "__main__":
    main()
