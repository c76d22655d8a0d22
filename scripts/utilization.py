#!/usr/bin/env python3
"""Usage: scripts/utilization.py build/galium_acq [--netlist FILE] [--def FILE]"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

FILLER_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def fail(message):
    sys.exit(f"utilization: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def kit_path(variable, *parts):
    root = os.environ.get(variable)
    if not root:
        fail(f"{variable} is not set")
    return Path(root, *parts)


def read_lef(path):
    sites = {}
    macros = {}
    name = None
    properties = False
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or properties:
            properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
            kind, name, size, lef_class = words[0], words[1], None, ""
        elif name is None:
            continue
        elif words[0] == "CLASS" and not lef_class:
            lef_class = " ".join(words[1:])
        elif words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "END" and words[1:] == [name]:
            if size is None:
                fail(f"{name} has no SIZE in {path}")
            if kind == "SITE":
                sites[name] = size
            else:
                macros[name] = (size[0], size[1], lef_class)
            name = None
    return sites, macros


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    groups = {}
    depth = 0
    cell = None
    for line in text.splitlines():
        stripped = line.strip()
        if depth == 1:
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                groups[cell] = set()
        elif cell and depth == 2:
            match = re.match(r"(ff|latch|test_cell|statetable)\s*\(", stripped)
            if match:
                groups[cell].add(match.group(1))
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
    if not groups:
        fail(f"no cell in {path}")
    return groups


# instances of a flat netlist by cell name
TOKEN = re.compile(r'\\\S+|/\*.*?\*/|//[^\n]*|`[^\n]*|"[^"]*"|[\w$]+|\S', re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


def read_netlist(path, top):
    modules = []
    instances = Counter()
    head = []
    for match in TOKEN.finditer(read_text(path)):
        token = match.group()
        if token.startswith(("/*", "//", "`")):
            continue
        if token in (";", "endmodule"):
            if len(head) >= 2 and head[0] == "module":
                modules.append(head[1])
            elif head and head[0] not in DECLARATIONS:
                if len(head) < 3 or head[2] != "(":
                    fail(f"cannot read the statement '{' '.join(head)} ...' in {path}")
                instances[head[0]] += 1
            head = []
        elif len(head) < 3:
            head.append(token)
    if modules != [top]:
        fail(f"{path} must hold the flat module {top} alone, it holds {', '.join(modules) or 'no module'}")
    return instances


def read_def(path):
    text = read_text(path)
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        fail(f"no UNITS DISTANCE in {path}")
    scale = float(match.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    if not rows:
        fail(f"no ROW in {path}")

    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"no COMPONENTS section in {path}")
    components = []
    for statement in text[start.end():end].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)) if placed else None
        components.append((match.group(1), match.group(2), location))
    if len(components) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} components and lists {len(components)}")
    return rows, components


def box(location, width, height):
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def spans_overlap(low, high, other_low, other_high):
    return low < other_high and high > other_low


def main():
    parser = argparse.ArgumentParser(description="utilization of a revision, synthesized and routed")
    parser.add_argument("build", help="build folder of the revision, such as build/galium_acq")
    parser.add_argument("--top", default="galium_acq")
    parser.add_argument("--netlist", help="default BUILD/synth/TOP.v")
    parser.add_argument("--def", dest="def_file", help="default BUILD/6_final.def")
    parser.add_argument("--liberty", default="sg13g2_stdcell_slow_1p08V_125C.lib")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    netlist_file = Path(arguments.netlist or build / "synth" / f"{arguments.top}.v")
    def_file = Path(arguments.def_file or build / "6_final.def")
    for path in (netlist_file, def_file):
        if not path.is_file():
            fail(f"missing {path}")
    cell_lef = kit_path("FLOW_HOME", "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    liberty_file = kit_path("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", arguments.liberty)
    memory_lef_dir = kit_path("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

    sites, masters = read_lef(cell_lef)
    cell_names = set(masters)
    liberty = read_liberty(liberty_file)
    instances = read_netlist(netlist_file, arguments.top)
    rows, components = read_def(def_file)
    unplaced = [name for name, _, location in components if location is None]
    if unplaced:
        fail(f"{len(unplaced):,} components are not placed in {def_file}, {unplaced[0]} first")

    # masters: standard cells from the kit, memories from their own views
    def master(name, where):
        if name not in masters:
            view = memory_lef_dir / f"{name}.lef"
            if not view.is_file():
                fail(f"unknown cell {name} in {where}: not in {cell_lef.name} and no {view}")
            masters.update(read_lef(view)[1])
            if name not in masters:
                fail(f"unknown cell {name} in {where}: {view} does not define it")
        if name in cell_names and name not in liberty:
            fail(f"unknown cell {name} in {where}: not in {liberty_file}")
        return masters[name]

    def area(name, where):
        width, height, _ = master(name, where)
        return width * height

    def is_macro(name, where):
        return master(name, where)[2].split()[0] == "BLOCK"

    # scan twin: the same cell with the sg13g2_s prefix, a scan cell in the Liberty
    def scan_twin(name):
        groups = liberty.get(name, set())
        if "ff" not in groups or "test_cell" in groups:
            return None
        twin = re.sub(r"^sg13g2_", "sg13g2_s", name)
        if "test_cell" in liberty.get(twin, set()) and twin in masters:
            return twin
        return name

    # core from the rows, macros from the DEF
    for site, *_ in rows:
        if site not in sites:
            fail(f"row site {site} in {def_file} is not in {cell_lef.name}")
    core_left = min(x for _, x, *_ in rows)
    core_bottom = min(y for _, _, y, *_ in rows)
    core_right = max(x + (across - 1) * step_x + sites[site][0] for site, x, _, across, _, step_x, _ in rows)
    core_top = max(y + (up - 1) * step_y + sites[site][1] for site, _, y, _, up, _, step_y in rows)
    core_area = (core_right - core_left) * (core_top - core_bottom)

    macros = [(name, cell, location) for name, cell, location in components if is_macro(cell, def_file)]
    macro_area = sum(area(cell, def_file) for _, cell, _ in macros)
    free_area = core_area - macro_area

    # synthesized cells, flip-flops at scan size
    synth_cells = 0
    synth_area = 0.0
    synth_macro_area = 0.0
    twins = Counter()
    no_twin = Counter()
    for cell, count in sorted(instances.items()):
        if is_macro(cell, netlist_file):
            synth_macro_area += count * area(cell, netlist_file)
            continue
        twin = scan_twin(cell)
        if twin and twin != cell:
            twins[f"{cell} -> {twin}"] += count
        elif twin:
            no_twin[cell] += count
        synth_cells += count
        synth_area += count * area(twin or cell, netlist_file)
    if abs(synth_macro_area - macro_area) > 0.01:
        fail(f"macros take {synth_macro_area:,.0f} um2 in {netlist_file} and {macro_area:,.0f} um2 in {def_file}")

    # routed cells without fillers and taps
    routed = []
    excluded = {}
    diodes = 0
    for name, cell, location in components:
        lef_class = master(cell, def_file)[2]
        if lef_class.split()[0] == "BLOCK":
            continue
        if lef_class in FILLER_CLASSES or lef_class.startswith("ENDCAP"):
            excluded.setdefault(lef_class, Counter())[cell] += 1
            continue
        diodes += lef_class == "CORE ANTENNACELL"
        routed.append((cell, location))
    routed_area = sum(area(cell, def_file) for cell, _ in routed)

    print(f"netlist                    {netlist_file}")
    print(f"routed DEF                 {def_file}")
    print(f"core area                  {core_area:12,.0f} um2, {core_right - core_left:,.2f} x {core_top - core_bottom:,.2f} um (bounding box of the rows)")
    print(f"macro area                 {macro_area:12,.0f} um2, {len(macros)} macros")
    print(f"area outside the macros    {free_area:12,.0f} um2")
    print(f"synthesized cell area      {synth_area:12,.0f} um2, {synth_cells:,} cells, {sum(twins.values()):,} flip-flops at scan size")
    for mapping, count in sorted(twins.items()):
        print(f"  {count:>6,} {mapping}")
    for cell, count in sorted(no_twin.items()):
        print(f"  {count:>6,} {cell} kept at its own size, the kit has no scan twin")
    print(f"synthesized utilization    {100 * synth_area / free_area:5.1f} %")
    print(f"routed cell area           {routed_area:12,.0f} um2, {len(routed):,} cells, {diodes} of them antenna diodes")
    for lef_class in sorted(FILLER_CLASSES | set(excluded)):
        cells = excluded.get(lef_class, Counter())
        print(f"  {sum(cells.values()):>6,} left out, class {lef_class}: {', '.join(sorted(cells)) or 'none in the DEF'}")
    print(f"routed utilization         {100 * routed_area / free_area:5.1f} %")

    # band between the inner macro rows; the snapshot pair stands alone in its height range
    groups = []
    for _, cell, location in sorted(macros, key=lambda macro: macro[2][1]):
        bottom, top = box(location, *master(cell, def_file)[:2])[1::2]
        for group in groups:
            if spans_overlap(bottom, top, group[0], group[1]):
                group[0], group[1], group[2] = min(bottom, group[0]), max(top, group[1]), group[2] + 1
                break
        else:
            groups.append([bottom, top, 1])
    macro_rows = sorted((bottom, top) for bottom, top, count in groups if count > 1)
    if len(macro_rows) != 4:
        print(f"band density               not reported, {len(macro_rows)} macro rows where 4 are expected")
        return
    band_bottom, band_top = macro_rows[1][1], macro_rows[2][0]
    row_area = 0.0
    for site, x, y, across, up, step_x, step_y in rows:
        width = min(x + (across - 1) * step_x + sites[site][0], core_right) - max(x, core_left)
        height = min(y + (up - 1) * step_y + sites[site][1], band_top) - max(y, band_bottom)
        if width > 0 and height > 0:
            row_area += width * height
    band_area = 0.0
    for cell, location in routed:
        _, bottom, _, top = box(location, *master(cell, def_file)[:2])
        if band_bottom <= (bottom + top) / 2 < band_top:
            band_area += area(cell, def_file)
    print(f"band density               {100 * band_area / row_area:5.1f} % of the rows from {band_bottom:,.2f} to {band_top:,.2f} um")


if __name__ == "__main__":
    main()
