#!/usr/bin/env python3
import collections
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")

# point transforms of the DEF orientations
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    header = text.split("\nCOMPONENTS ", 1)[0]
    design = {
        "die": re.findall(r"^DIEAREA (.*);", header, re.M),
        "rows": re.findall(r"^ROW (.*);", header, re.M),
        "tracks": re.findall(r"^TRACKS (.*);", header, re.M),
    }
    for name in SECTIONS:
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
        if found is None:
            raise SystemExit("FAIL %s has no %s section" % (path, name))
        # statements start with a dash and end with a semicolon
        design[name] = [" ".join(item.split()) for item in re.findall(r"^\s*- (.*?);\s*$", found.group(1), re.M | re.S)]
    for key in ("die", "rows", "tracks"):
        if not design[key]:
            raise SystemExit("FAIL %s has no %s" % (path, key))
    return design


def pins(statements):
    found = collections.OrderedDict()
    for statement in statements:
        name = statement.split()[0]
        fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", statement))
        shapes = []
        # each port has its own place, to which its shapes are relative
        for port in statement.split(" + PORT")[1:] or [statement]:
            placed = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if placed is None:
                    shapes.append((layer, "unplaced", x1, y1, x2, y2))
                    continue
                x, y = int(placed.group(2)), int(placed.group(3))
                turn = ORIENTATIONS[placed.group(4)]
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                shapes.append((placed.group(1), layer, xs[0], ys[0], xs[1], ys[1]))
        found[name] = (fields.get("NET"), fields.get("DIRECTION"), fields.get("USE"), sorted(shapes))
    return found


def fixed_components(statements):
    found = {}
    for statement in statements:
        if "+ FIXED" in statement:
            words = statement.split()
            found[words[0]] = " ".join(words[1:])
    return found


def special_wiring(statements):
    found = {}
    for statement in statements:
        name = statement.split()[0]
        routed = statement.split(" + ROUTED ", 1)
        shapes = collections.Counter()
        if len(routed) == 2:
            for item in routed[1].split(" NEW "):
                shapes[item] += 1
        found[name] = shapes
    return found


def compare(reference_path, layout_path):
    reference = read_def(reference_path)
    layout = read_def(layout_path)
    failures = []

    for key in ("die", "rows", "tracks"):
        if reference[key] != layout[key]:
            missing = [item for item in reference[key] if item not in layout[key]]
            extra = [item for item in layout[key] if item not in reference[key]]
            failures.append("%s differ: %d missing, %d extra, first %s" % (
                key, len(missing), len(extra), (missing + extra + ["order"])[0]))
    for key in ("VIAS", "BLOCKAGES"):
        if sorted(reference[key]) != sorted(layout[key]):
            failures.append("%s differ" % key.lower())

    reference_macros = fixed_components(reference["COMPONENTS"])
    layout_macros = fixed_components(layout["COMPONENTS"])
    for name in sorted(set(reference_macros) | set(layout_macros)):
        if reference_macros.get(name) != layout_macros.get(name):
            failures.append("fixed component %s: %s, reference %s" % (name, layout_macros.get(name), reference_macros.get(name)))

    reference_pins = pins(reference["PINS"])
    layout_pins = pins(layout["PINS"])
    for name in reference_pins:
        if name not in layout_pins:
            failures.append("pin %s is missing" % name)
        elif reference_pins[name] != layout_pins[name]:
            failures.append("pin %s: %s, reference %s" % (name, layout_pins[name], reference_pins[name]))
    for name in layout_pins:
        if name not in reference_pins:
            failures.append("pin %s is not in the reference" % name)
    if list(reference_pins) != list(layout_pins) and set(reference_pins) == set(layout_pins):
        failures.append("pin order differs")

    reference_wiring = special_wiring(reference["SPECIALNETS"])
    layout_wiring = special_wiring(layout["SPECIALNETS"])
    for name in sorted(set(reference_wiring) | set(layout_wiring)):
        if name not in layout_wiring or name not in reference_wiring:
            failures.append("special net %s is only in one DEF" % name)
            continue
        missing = reference_wiring[name] - layout_wiring[name]
        extra = layout_wiring[name] - reference_wiring[name]
        if missing or extra:
            sample = next(iter(missing or extra))
            failures.append("special net %s: %d shapes missing, %d extra, such as %s" % (
                name, sum(missing.values()), sum(extra.values()), sample))

    counts = "%d rows, %d fixed components, %d pins, %d special shapes" % (
        len(reference["rows"]), len(reference_macros), len(reference_pins),
        sum(sum(shapes.values()) for shapes in reference_wiring.values()))
    for failure in failures[:40]:
        print("FAIL " + failure)
    if failures:
        print("floorplan comparison: %d differences between %s and %s" % (len(failures), layout_path, reference_path))
        return 1
    print("floorplan comparison: %s equal to %s (%s)" % (layout_path, reference_path, counts))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_floorplan.py REFERENCE.def LAYOUT.def")
    sys.exit(compare(sys.argv[1], sys.argv[2]))
