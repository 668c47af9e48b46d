import re
import struct
import sys
import zlib

# SPARE CELL PICTURE
# The placed DEF is drawn as an indexed PNG: macros in grey outline, placed
# cells as dim points, spare gates green, spare flops red and the full groups
# blue.
def_path, lef_dir, png_path = sys.argv[1:4]
width = 1000

sizes = {}
for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"):
    with open(f"{lef_dir}/{name}.lef") as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not match:
        sys.exit(f"no SIZE in {name}.lef")
    sizes[name] = (float(match.group(1)), float(match.group(2)))

die = None
units = None
macros = []
cells = []
spares = []
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            macros.append((x, y, *sizes[master]))
        elif name.startswith("spare_"):
            kind = 3 if re.match(r"spare_(window|strip)_", name) else 2
            spares.append((x, y, 4 if name.endswith("_flop") else kind))
        elif "tapvpwrvgnd" not in master and "__fill" not in master and "decap" not in master:
            cells.append((x, y))
if die is None or units is None or not macros or not spares:
    sys.exit("the DEF has no die area, units, macros or spare cells")

die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
scale = (width - 20) / die_width
height = int(die_height * scale) + 20
pixels = bytearray(width * height)


def point(x, y, colour, size=0):
    column = int(10 + x * scale)
    row = int(height - 10 - y * scale)
    for dx in range(-size, size + 1):
        for dy in range(-size, size + 1):
            if 0 <= column + dx < width and 0 <= row + dy < height:
                pixels[(row + dy) * width + column + dx] = colour


for x, y in cells:
    point(x, y, 1)
for x, y, macro_width, macro_height in macros:
    steps = int(max(macro_width, macro_height) * scale) * 2
    for step in range(steps + 1):
        fraction = step / steps
        for px, py in ((x + fraction * macro_width, y), (x + fraction * macro_width, y + macro_height),
                       (x, y + fraction * macro_height), (x + macro_width, y + fraction * macro_height)):
            point(px, py, 5)
for x, y, colour in spares:
    point(x, y, colour, 2)
for step in range(width):
    point(step / scale, 0, 5)
    point(step / scale, die_height, 5)
for step in range(height):
    point(0, step / scale, 5)
    point(die_width, step / scale, 5)

palette = bytes([0, 0, 0, 70, 70, 70, 40, 200, 60, 60, 120, 255, 230, 40, 40, 200, 200, 200])
rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", palette))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {png_path}: {len(spares)} spare cells, {len(cells)} cells, {len(macros)} macros")
