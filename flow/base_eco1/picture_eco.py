#!/usr/bin/env python3
"""Picture of an ECO's region from its DEF: new cells in red and the nets routed again in cyan, over
the other cells in grey and the macros in dark grey.

usage: picture_eco.py DEF OBJECTS PNG X0 Y0 X1 Y1 WIDTH [LEF ...]

OBJECTS holds 'cell NAME' and 'net NAME' lines (eco_objects.py); the area is in um.
"""
import re
import struct
import sys
import zlib

def_path, objects_path, png_path = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
width = int(sys.argv[8])
lefs = sys.argv[9:]

sizes = {}
for lef in lefs:
    for name, w, h in re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', open(lef).read(), re.S | re.M):
        sizes[name] = (float(w), float(h))

cells = set()
nets = set()
for line in open(objects_path):
    kind, _, name = line.strip().partition(' ')
    (cells if kind == 'cell' else nets).add(name.replace('\\', ''))

text = open(def_path).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
height = int(width * (y1 - y0) / (x1 - x0))
scale = width / (x1 - x0)
pixels = bytearray(b'\x10\x10\x18' * width * height)


def box(ax, ay, bx, by, colour, outline=False):
    left = max(0, int((ax - x0) * scale))
    right = min(width - 1, int((bx - x0) * scale))
    top = max(0, int((y1 - by) * scale))
    bottom = min(height - 1, int((y1 - ay) * scale))
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            if not outline or row in (top, bottom) or column in (left, right):
                pixels[3 * (row * width + column):3 * (row * width + column) + 3] = colour


components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
placed = re.findall(r'^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)', components, re.M)
new = []
for name, master, x, y, orient in placed:
    if master.startswith('sg13g2_fill') or master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    ax, ay = int(x) / units, int(y) / units
    if ax > x1 or ay > y1 or ax + w < x0 or ay + h < y0:
        continue
    if name.replace('\\', '') in cells:
        new.append((ax, ay, ax + w, ay + h))
    elif master.startswith('RM_'):
        box(ax, ay, ax + w, ay + h, b'\x40\x40\x48')
    else:
        box(ax, ay, ax + w, ay + h, b'\x58\x58\x60', outline=True)

routed = text[text.index('\nNETS'):text.index('END NETS')]
for block in re.split(r'\n\s*- ', routed)[1:]:
    name = block.split()[0].replace('\\', '')
    if name not in nets:
        continue
    for path in re.split(r'\bNEW\b|\+ ROUTED', block):
        last = None
        for x, y in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', path):
            point = (last[0] if x == '*' else float(x) / units, last[1] if y == '*' else float(y) / units)
            if last:
                box(min(last[0], point[0]), min(last[1], point[1]), max(last[0], point[0]), max(last[1], point[1]), b'\x30\xd0\xe0')
            last = point

for cell in new:
    box(*cell, b'\xe8\x30\x30')

rows = b''.join(b'\x00' + bytes(pixels[3 * row * width:3 * (row + 1) * width]) for row in range(height))


def chunk(kind, data):
    return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)


with open(png_path, 'wb') as out:
    out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
              + chunk(b'IDAT', zlib.compress(rows, 6)) + chunk(b'IEND', b''))
print(f'{len(new)} new cells and {len(nets)} nets drawn in {png_path}')
