#!/usr/bin/env python3
# =============================================================================
# layers_changed.py -- routing layers that differ between two DEFs
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_routes(path):
    """Wire segments by metal layer and vias by cut layer, for every net of NETS and SPECIALNETS."""
    routes = defaultdict(lambda: defaultdict(list))
    section = None
    net = None
    layer = None
    found = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                found.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = f"{section}:{words[1]}"
                layer = None
                continue
            if net is None:
                continue
            text = line.strip()
            match = re.search(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)(.*)", text)
            if match:
                layer = match.group(1)
                rest = match.group(2).strip().rstrip(";").strip()
                # A point followed by a via name is a via, counted on its cut layer.
                via = re.fullmatch(r"(?:\d+\s+)?\(\s*\S+\s+\S+\s*\)\s+(\S+)", rest)
                if via and not via.group(1).startswith(("RECT", "(", "+")):
                    digits = re.search(r"(\d)(\d)", via.group(1))
                    cut = f"V{digits.group(1)}" if digits else f"{layer}-via"
                    routes[cut][net].append(rest)
                else:
                    routes[layer][net].append(rest)
            elif layer is not None and text.startswith("("):
                routes[layer][net].append(text.rstrip(";").strip())
    if "NETS" not in found:
        raise ValueError(f"{path}: no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser(description="List the routing layers whose wires differ between two DEFs.")
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    try:
        start = read_routes(arguments.start)
        final = read_routes(arguments.final)
    except (OSError, ValueError) as error:
        print(f"layers_changed: FAIL {error}")
        return 1

    print(f"{'layer':8s} {'nets':>8s} {'changed':>8s}")
    changed_layers = []
    for layer in sorted(set(start) | set(final)):
        nets = set(start[layer]) | set(final[layer])
        changed = sum(1 for net in nets if sorted(start[layer].get(net, [])) != sorted(final[layer].get(net, [])))
        print(f"{layer:8s} {len(nets):8d} {changed:8d}")
        if changed:
            changed_layers.append(layer)
    print(f"layers_changed: {' '.join(changed_layers) if changed_layers else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
