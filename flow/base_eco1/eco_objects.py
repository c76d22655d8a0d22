#!/usr/bin/env python3
"""Cells that an ECO added and nets whose pins it changed, from the netlists before and after.

usage: eco_objects.py BASE_NETLIST ECO_NETLIST OUT

Each line of OUT is 'cell NAME' or 'net NAME', as the picture script highlights them.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from patch_cells import Netlist  # noqa: E402

base_path, eco_path, out_path = sys.argv[1:4]
base = Netlist(base_path)
eco = Netlist(eco_path)


def pins_of(netlist):
    pins = {}
    for name, (_, connections) in netlist.cells.items():
        for pin, net in connections.items():
            pins.setdefault(net, set()).add((name, pin))
    return pins


base_pins = pins_of(base)
eco_pins = pins_of(eco)
cells = sorted(name for name in eco.cells if name not in base.cells)
nets = sorted(net for net, pins in eco_pins.items() if not net.startswith("1'b") and base_pins.get(net) != pins)
with open(out_path, 'w') as out:
    out.writelines(f'cell {name}\n' for name in cells)
    out.writelines(f'net {name}\n' for name in nets)
print(f'{len(cells)} cells added, {len(nets)} nets with changed pins')
