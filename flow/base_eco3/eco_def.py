"""DEF and SPEF text steps of the metal-only ECO.

  patches START_DEF OUT          router patches (RECT) of every routed net, one per line
  splice START_DEF ROUTED_DEF NETS OUT
                                 START_DEF with the nets listed in NETS taken from ROUTED_DEF
  spef SPEF NETS OUT             SPEF without the nets listed in NETS
"""
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        if lines[i].startswith("    - "):
            current = lines[i].split()[1]
            entries[current] = [i, i]
            order.append(current)
        elif current is not None:
            entries[current][1] = i
    return entries, order


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"eco_def: no net names in {path}")
    return names


def patches(start_def, out):
    lines = open(start_def).read().split("\n")
    start, end = sections(lines, "NETS")
    point = re.compile(r"(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    count = 0
    with open(out, "w") as stream:
        net = None
        for i in range(start + 1, end):
            line = lines[i]
            if line.startswith("    - "):
                net = line.split()[1]
                continue
            if "RECT" not in line:
                continue
            match = point.search(line)
            if not match or net is None:
                sys.exit(f"eco_def: unread patch in line {i + 1} of {start_def}: {line.strip()}")
            layer = match.group(1)
            x, y, x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
            stream.write(f"{net}\t{layer}\t{x + x1}\t{y + y1}\t{x + x2}\t{y + y2}\n")
            count += 1
    print(f"{count} patches")


def splice(start_def, routed_def, names_file, out):
    names = read_names(names_file)
    start_lines = open(start_def).read().split("\n")
    routed_lines = open(routed_def).read().split("\n")
    start, end = sections(start_lines, "NETS")
    routed_start, routed_end = sections(routed_lines, "NETS")
    start_entries, start_order = net_entries(start_lines, start, end)
    routed_entries, _ = net_entries(routed_lines, routed_start, routed_end)

    replaced = {}
    for name in names:
        if name not in routed_entries:
            sys.exit(f"eco_def: {name} is not a routed net of {routed_def}")
        first, last = routed_entries[name]
        text = routed_lines[first:last + 1]
        if "ROUTED" not in "\n".join(text):
            sys.exit(f"eco_def: {name} has no wires in {routed_def}")
        replaced[name] = text

    body = []
    for name in start_order:
        first, last = start_entries[name]
        body.extend(replaced.pop(name) if name in replaced else start_lines[first:last + 1])
    added = sorted(replaced)
    for name in added:
        body.extend(replaced[name])
    count = len(start_order) + len(added)
    header = re.sub(r"\d+", str(count), start_lines[start], count=1)
    result = start_lines[:start] + [header] + body + start_lines[end:]
    open(out, "w").write("\n".join(result))
    print(f"{len(names)} nets taken from {routed_def}, {len(added)} of them new; {count} nets")


def spef(source, names_file, out):
    names = set(read_names(names_file))
    text = open(source).read()
    head, separator, rest = text.partition("*D_NET ")
    name_map = {}
    for line in head.split("\n"):
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            name_map[match.group(1)] = match.group(2)
    blocks = rest.split("\n*D_NET ")
    kept = []
    dropped = 0
    for block in blocks:
        key = block.split(" ", 1)[0]
        if name_map.get(key, key) in names:
            dropped += 1
            continue
        kept.append(block)
    if dropped != len(names & set(name_map.values())):
        sys.exit(f"eco_def: dropped {dropped} nets of {len(names)} from {source}")
    open(out, "w").write(head + separator + "\n*D_NET ".join(kept))
    print(f"{dropped} nets left out of {source}")


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "patches" and len(sys.argv) == 4:
        patches(*sys.argv[2:])
    elif command == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif command == "spef" and len(sys.argv) == 5:
        spef(*sys.argv[2:])
    else:
        sys.exit(__doc__)
