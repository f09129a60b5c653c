# =============================================================================
# floorplan_picture.py -- floorplan picture with registers coloured by unit
# =============================================================================
# Run as: klayout -zz -rd def=FILE -rd lefs="LEF ..." -rd out=PNG -r this.
# Only registers and SRAMs keep their RTL names in the flat netlist, so they
# carry the unit colours; all other cells are drawn grey, and no wire is drawn.

import os
import re
import pya

UNITS = [
    # name pattern                               label                  colour
    (r"^bank_row\\?\[",                             "banks",               0x2f6fd0),
    (r"^u_row_merge",                            "row merges",          0xe07b00),
    (r"^u_rank_list",                            "ranked list",         0xd02f2f),
    (r"^u_transmit",                             "transmit",            0x8a2fd0),
    (r"^u_grant_(intake|station)",               "grant intake",        0x1fa33a),
    (r"^u_(setup_cmpl|setup_station)",           "setup and completion", 0xc8b400),
    (r"^u_(axi_regs|core_status|reset)",         "registers",           0x00a0a0),
    (r"^u_(backlog_refill|wb_station)",          "refill, write-back",  0xd02fa0),
]
OTHER_COLOUR = 0x9a9a9a
SRAM_COLOUR = 0x303030
PIN_COLOUR = 0xff2020
SPARE_COLOUR = 0x000000
SPARE_MARK = 3.0
SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")

lef_sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                lef_sizes[macro] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}

def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]

units = 1000.0
die = None
section = None
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_shape = re.compile(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
statement = ""
with open(def_file if "def_file" in globals() else globals()["def"]) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
        elif section:
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = placement.search(text)
                if not match or SKIP.match(match.group(2)):
                    continue
                name, master = match.group(1), match.group(2)
                x, y, orient = int(match.group(4)), int(match.group(5)), match.group(6)
                width, height = lef_sizes.get(master, (0.2, 0.27))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = pya.Box(x, y, x + int(width * units), y + int(height * units))
                if name.startswith("spare_") and master.startswith("SDF"):
                    # each spare group is marked at its flop, too small to see as drawn
                    key = "spares"
                    half = int(SPARE_MARK * units / 2)
                    box = pya.Box(box.center().x - half, box.center().y - half, box.center().x + half, box.center().y + half)
                elif master.startswith("fakeram"):
                    key = "SRAM"
                elif re.match(r"^(S?DFF|SDF|ICG)", master):
                    key = "other"
                    for pattern, label, colour in UNITS:
                        if re.match(pattern, name):
                            key = label
                            break
                else:
                    key = "other"
                top.shapes(layer(key)).insert(box)
            else:
                match = pin_shape.search(text)
                if match:
                    x, y = int(match.group(2)), int(match.group(3))
                    top.shapes(layer("pins")).insert(pya.Box(x - 900, y - 900, x + 900, y + 900))

if die is None:
    raise SystemExit("floorplan_picture: no DIEAREA in the DEF")
top.shapes(layer("die")).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
scratch = out + ".oas"
layout.write(scratch)
view.load_layout(scratch, True)
colours = {label: colour for _, label, colour in UNITS}
colours.update({"other": OTHER_COLOUR, "SRAM": SRAM_COLOUR, "pins": PIN_COLOUR, "die": 0x000000, "spares": SPARE_COLOUR})
by_number = {layout.get_info(number).layer: key for key, number in layers.items()}
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    props = node.current().dup()
    key = by_number.get(props.source_layer)
    if key is not None:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 1 if key == "die" else 0
        props.name = key
        view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_box(pya.DBox(-5, -5, die.right / units + 5, die.top / units + 5))
view.save_image(out, 900, 460)
os.remove(scratch)
print(f"floorplan_picture: wrote {out} with {len(layers)} layers")
