# ============================================================================
# layout_picture.py : small floorplan and cell density picture of the top
# ============================================================================

# klayout -zz -r flow/wmr/layout_picture.py -rd def=IN.def -rd lefs="A.lef B.lef"
#   -rd out=OUT.png -rd pixels=800

import re

import pya

BIN = 4.0
SHADES = ["#dfe8d2", "#b9d39a", "#8fbf62", "#5f9e35", "#3b6e1c"]


# Macro sizes from the LEF files
sizes = {}
classes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and len(words) >= 2 and words[0] == "CLASS":
            classes[name] = words[1]

# Die, rows and placed components from the DEF
text = open(globals()["def"]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
components = re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wmr")
layers = {key: layout.layer(number, 0) for number, key in enumerate(
    ["die", "tile", "sram", "strip", "text"] + [f"shade{k}" for k in range(len(SHADES))], 1)}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(pya.DBox(x0, y0, x1, y1))


# Cell area per bin, standard cells only, fill and taps left out
columns = int(die[2] / BIN) + 1
rows = int(die[3] / BIN) + 1
area = [[0.0] * columns for _ in range(rows)]
tiles = []
srams = []
for name, master, x, y, orient in components:
    x = float(x) / dbu
    y = float(y) / dbu
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    if classes.get(master) == "BLOCK":
        (tiles if master == "wmr_tile" else srams).append((name, master, x, y, width, height))
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    area[int((y + height / 2) / BIN)][int((x + width / 2) / BIN)] += width * height

box("die", die[0], die[1], die[2], die[3])
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (BIN * BIN)
        if share < 0.05:
            continue
        shade = min(len(SHADES) - 1, int(share * len(SHADES)))
        box(f"shade{shade}", column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN)

for name, master, x, y, width, height in tiles:
    box("tile", x, y, x + width, y + height)
    label = pya.DText(name.replace("u_", ""), pya.DTrans(pya.DTrans.R90, x + width / 2 + 3, y + height / 2 - 14))
    label.size = 9
    top.shapes(layers["text"]).insert(label)
for name, master, x, y, width, height in srams:
    box("sram", x, y, x + width, y + height)

strip_floor = max(y + height for _, _, _, y, _, height in tiles)
box("strip", die[0], strip_floor, die[2], die[3])
for words, x in (("west", 8.0), ("north strip", die[2] / 2 - 25.0), ("east", die[2] - 30.0)):
    label = pya.DText(words, pya.DTrans(x, strip_floor + 4))
    label.size = 9
    top.shapes(layers["text"]).insert(label)

# Drawing
view = pya.LayoutView()
view.show_layout(layout, False)
colors = {"die": ("#000000", "#ffffff", 1), "tile": ("#2b4f8a", "#9fb8e0", 1),
          "sram": ("#9a5a12", "#f0b060", 1), "strip": ("#707070", "#d8d8d8", 1),
          "text": ("#000000", "#000000", 0)}
for k, shade in enumerate(SHADES):
    colors[f"shade{k}"] = (shade, shade, 1)
order = ["die"] + [f"shade{k}" for k in range(len(SHADES))] + ["strip", "sram", "tile", "text"]
for key in order:
    frame, fill, pattern = colors[key]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "9")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
pixels = int(globals().get("pixels", 800))
view.save_image(out, pixels, int(pixels * (die[3] + 8) / (die[2] + 8)))
print(f"layout picture: {len(tiles)} tiles, {len(srams)} SRAMs, {out}")
