#!/usr/bin/env python3
# =============================================================================
# pin_ranges.py -- pin range table of the block from a DEF
# =============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
EDGE_NAMES = {"left": "West", "right": "East", "top": "North", "bottom": "South"}

# DEF orientations applied to a shape offset
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_ranges: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------- settings
def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "puts \"master\\t$MACRO_MASTER\"\n"
        "puts \"halo\\t[lindex $MACRO_HALO 1]\"\n"
        "foreach {patterns edge from to} $PIN_RANGES {\n"
        "    puts \"range\\t[join $patterns { }]\\t$edge\\t$from\\t$to\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path}: {result.stderr.strip()}")

    settings = {"ranges": []}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "master":
            settings["master"] = fields[1]
        elif fields[0] == "halo":
            settings["halo"] = float(fields[1])
        elif fields[0] == "range":
            settings["ranges"].append({
                "patterns": fields[1].split(),
                "edge": fields[2],
                "from": float(fields[3]),
                "to": float(fields[4]),
            })
    if not settings["ranges"]:
        fail(f"no PIN_RANGES in {path}")
    return settings


def macro_height(lef_path, master):
    if not lef_path or not os.path.isfile(lef_path):
        fail(f"no LEF of {master} (give --macro-lef or set PLATFORM_DIR)")
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[3])
    fail(f"{lef_path} gives no SIZE for {master}")


# ----------------------------------------------------------------- DEF
# The DEF is read up to the end of its PINS section. COMPONENTS comes first,
# so the nets of a routed design are never read.
def read_def(path, master):
    units = None
    die = None
    macro_y = []
    pins_text = None
    pins_lines = []
    section = None

    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "PINS":
                    section = "pins"
            elif section == "components":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif words[0] == "-" and len(words) > 2 and words[2] == master:
                    match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        macro_y.append(float(match.group(2)))
            elif section == "pins":
                if words[:2] == ["END", "PINS"]:
                    pins_text = " ".join(pins_lines)
                    break
                pins_lines.append(line.strip())

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if pins_text is None:
        fail(f"{path} has no PINS section")
    return units, die, macro_y, pins_text


def parse_pins(pins_text, units):
    pins = []
    for statement in pins_text.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        supply = "POWER" in words or "GROUND" in words
        layers = []
        shape = None
        place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layers.append(words[index + 1])
                if shape is None:
                    x1, y1, x2, y2 = (float(words[index + k]) for k in (3, 4, 7, 8))
                    shape = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        if place is None:
            fail(f"pin {name} is not placed")
        offset = ORIENT[place[2]](*(shape or (0.0, 0.0)))
        pins.append({
            "name": name,
            "supply": supply,
            "layers": sorted(set(layers)),
            "x": (place[0] + offset[0]) / units,
            "y": (place[1] + offset[1]) / units,
        })
    return pins


def pin_edge(pin, die_width, die_height):
    gaps = {
        "left": pin["x"],
        "right": die_width - pin["x"],
        "bottom": pin["y"],
        "top": die_height - pin["y"],
    }
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------- table
def rst_text(text):
    text = re.sub(r"_(?=[^A-Za-z0-9]|$)", r"\\_", text)
    return text.replace("*", r"\*")


def print_table(rows, header):
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[k].ljust(widths[k]) for k in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[k].ljust(widths[k]) for k in range(len(header))).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Pin range table of the block from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(SCRIPT_DIR, "..", "flow", "settings.tcl"))
    parser.add_argument("--macro-lef")
    args = parser.parse_args()

    settings = read_settings(os.path.abspath(args.settings))
    master = settings["master"]
    lef_path = args.macro_lef
    if lef_path is None and os.environ.get("PLATFORM_DIR"):
        lef_path = os.path.join(os.environ["PLATFORM_DIR"], "lef", f"{master}.lef")
    if lef_path is None and os.environ.get("FLOW_HOME"):
        lef_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{master}.lef")

    if not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    units, die, macro_y, pins_text = read_def(args.def_file, master)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    pins = [pin for pin in parse_pins(pins_text, units) if not pin["supply"]]
    if not pins:
        fail(f"{args.def_file} has no signal pins")

    # band between the SRAM rows, as the floorplan sets it
    band = None
    if any(group["edge"] in ("left", "right") for group in settings["ranges"]):
        if not macro_y:
            fail(f"{args.def_file} places no {master}, so the band between the rows is unknown")
        height = macro_height(lef_path, master)
        band = (min(macro_y) / units + height + settings["halo"], max(macro_y) / units - settings["halo"])

    # ports by group, in the order of the settings
    members = [[] for _ in settings["ranges"]]
    unmatched = []
    for pin in pins:
        for index, group in enumerate(settings["ranges"]):
            if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in group["patterns"]):
                members[index].append(pin)
                break
        else:
            unmatched.append(pin["name"])
    if unmatched:
        fail(f"{len(unmatched)} ports match no group: {' '.join(sorted(unmatched)[:10])}")

    rows = []
    for group, group_pins in zip(settings["ranges"], members):
        label = " ".join(group["patterns"])
        if not group_pins:
            fail(f"no port matches the group {label}")
        edge = group["edge"]
        strays = [pin["name"] for pin in group_pins if pin_edge(pin, die_width, die_height) != edge]
        if strays:
            fail(f"{len(strays)} ports of {label} are not on the {edge} edge: {' '.join(strays[:10])}")

        axis = "y" if edge in ("left", "right") else "x"
        placed = [pin[axis] for pin in group_pins]
        if edge in ("left", "right"):
            low = band[0] + group["from"] * (band[1] - band[0])
            high = band[0] + group["to"] * (band[1] - band[0])
        else:
            low = group["from"] * die_width
            high = group["to"] * die_width
        layers = sorted({layer for pin in group_pins for layer in pin["layers"]})
        rows.append([
            rst_text(", ".join(group["patterns"])),
            EDGE_NAMES[edge],
            str(len(group_pins)),
            " ".join(layers),
            f"{axis} {min(placed):.2f} to {max(placed):.2f}",
            f"{axis} {low:.2f} to {high:.2f}",
        ])

    print_table(rows, ["Ports", "Edge", "Count", "Layers", "Placed (um)", "Allowed (um)"])


if __name__ == "__main__":
    main()
