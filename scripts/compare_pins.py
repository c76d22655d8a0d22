#!/usr/bin/env python3
"""Compare the outline and pins (names, directions, uses, layers, shapes) of two LEF abstracts.

Exits 1 on any difference and 2 on a file that holds no macro or no pin."""
import sys


def read_macro(path):
    """The first macro of a LEF file: (size, {pin: (direction, use, sorted shapes)})."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if in_macro:
                    break
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [float(value) for value in words[-4:]]
                pin["shapes"].append((layer, *(round(value, 3) for value in values)))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                pin["shapes"].append((layer, words[0], *words[1:]))
    if size is None or not pins:
        print(f"compare_pins: no macro with pins in {path}")
        sys.exit(2)
    return size, {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in pins.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins.py REFERENCE.lef CANDIDATE.lef")
        sys.exit(2)
    reference_path, candidate_path = sys.argv[1:]
    reference_size, reference = read_macro(reference_path)
    candidate_size, candidate = read_macro(candidate_path)

    differences = []
    if reference_size != candidate_size:
        differences.append(f"outline {reference_size[0]} x {reference_size[1]} against {candidate_size[0]} x {candidate_size[1]}")
    for name in sorted(set(reference) - set(candidate)):
        differences.append(f"{name}: missing")
    for name in sorted(set(candidate) - set(reference)):
        differences.append(f"{name}: added")
    for name in sorted(set(reference) & set(candidate)):
        for field, old, new in zip(("direction", "use"), reference[name][:2], candidate[name][:2]):
            if old != new:
                differences.append(f"{name}: {field} {old} against {new}")
        old_shapes, new_shapes = reference[name][2], candidate[name][2]
        if old_shapes != new_shapes:
            gone = [shape for shape in old_shapes if shape not in new_shapes]
            new = [shape for shape in new_shapes if shape not in old_shapes]
            differences.append(f"{name}: shapes {gone} against {new}")

    for line in differences:
        print(line)
    print(f"compare_pins: {len(reference)} pins in {reference_path}, {len(candidate)} in {candidate_path}, "
          f"{len(differences)} differences")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
