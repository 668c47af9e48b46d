import re
import struct
import sys
import zlib

# CLOCK TREE PICTURE
# The tree stage's DEF is drawn as an indexed PNG: macros in grey outline,
# each net of the tree as straight lines from its driver to its loads, the
# trunk (root, leads, spine, crest) red, feeds orange, sections blue and gate
# to leaf nets green. Leaves and registers are left out.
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
places = {}
nets = {}
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
section = None
net_name = None
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                x, y = float(x) / units, float(y) / units
                places[name] = (x, y)
                if master in sizes:
                    macros.append((x, y, *sizes[master]))
        elif section == "NETS":
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net_name = start.group(1)
                nets[net_name] = []
            if net_name is not None:
                nets[net_name] += re.findall(r"\( (\S+) (\S+) \)", line)
            if line.rstrip().endswith(";"):
                net_name = None
if die is None or units is None or not macros or "clock_spine" not in nets:
    sys.exit("the DEF has no die area, units, macros or clock spine")


def level(name):
    if name in ("clock_root", "clock_spine_lead", "clock_crest_lead", "clock_spine", "clock_spine_south", "clock_crest"):
        return 4
    if name.startswith("clock_feed_"):
        return 3
    if re.match(r"^clock_(strip|band)_\d+_\d+$", name):
        return 2
    if "_gclk_" in name:
        return 6
    return None


die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units
scale = (width - 20) / die_width
height = int(die_height * scale) + 20
pixels = bytearray(width * height)


def point(x, y, colour):
    column = int(10 + x * scale)
    row = int(height - 10 - y * scale)
    if 0 <= column < width and 0 <= row < height:
        pixels[row * width + column] = colour


def line(start, end, colour):
    steps = max(1, int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale))
    for step in range(steps + 1):
        fraction = step / steps
        point(start[0] + fraction * (end[0] - start[0]), start[1] + fraction * (end[1] - start[1]), colour)


for x, y, macro_width, macro_height in macros:
    line((x, y), (x + macro_width, y), 1)
    line((x, y + macro_height), (x + macro_width, y + macro_height), 1)
    line((x, y), (x, y + macro_height), 1)
    line((x + macro_width, y), (x + macro_width, y + macro_height), 1)

drawn = {}
for colour in (6, 2, 3, 4):
    for name, pins in nets.items():
        if level(name) != colour:
            continue
        ends = [places[instance] for instance, pin in pins if instance in places]
        if len(ends) < 2:
            continue
        driver = places.get(pins[0][0]) if pins[0][1] in ("X", "GCLK") else None
        for instance, pin in pins:
            if pin in ("X", "GCLK") and instance in places:
                driver = places[instance]
        if driver is None:
            continue
        for end in ends:
            line(driver, end, colour)
        drawn[colour] = drawn.get(colour, 0) + 1
if not drawn.get(4) or not drawn.get(3) or not drawn.get(2):
    sys.exit(f"tree nets missing from the DEF: {drawn}")

palette = bytes([0, 0, 0, 150, 150, 150, 60, 120, 255, 255, 150, 30, 230, 40, 40, 200, 200, 200, 40, 160, 60])
rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", palette))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
print(f"wrote {png_path}: trunk {drawn.get(4, 0)}, feeds {drawn.get(3, 0)}, sections {drawn.get(2, 0)}, "
      f"gate nets {drawn.get(6, 0)}")
