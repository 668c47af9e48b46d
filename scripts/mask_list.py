#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter

import klayout.db as db

from base_layers import is_base_layer, layer_digests, read_layout

# SKY130 LAYER NAMES
DRAWN = {
    61: "nsm", 64: "nwell", 65: "diff", 66: "poly", 67: "li1", 68: "met1", 69: "met2",
    70: "met3", 71: "met4", 72: "met5", 75: "hvi", 76: "pad", 78: "hvtp", 86: "rpm",
    93: "nsdm", 94: "psdm", 95: "npc", 125: "lvtn",
}
NAMES = {
    (18, 20): "hvtr", (64, 18): "dnwell", (64, 44): "pwell", (64, 59): "pwell.label",
    (122, 16): "pwell.pin", (65, 6): "diff.label", (65, 44): "tap", (65, 48): "tap.pin",
    (65, 5): "tap.label", (66, 44): "licon1", (67, 44): "mcon", (68, 44): "via",
    (69, 44): "via2", (70, 44): "via3", (71, 44): "via4", (78, 44): "hvtp", (93, 44): "nsdm",
    (125, 44): "lvtn", (89, 44): "capm", (97, 44): "cap2m", (81, 1): "areaid.seal",
    (81, 2): "areaid.ce", (81, 4): "areaid.sc", (81, 14): "areaid.lowtapdensity",
    (81, 23): "areaid.diode", (235, 4): "prBoundary",
}
SUFFIXES = {20: "", 16: ".pin", 5: ".label"}

# GEOMETRY COMPARE
THREADS = 4
TILE = 200.0                                   # um


def layer_name(layer):
    if layer in NAMES:
        return NAMES[layer]
    number, datatype = layer
    if number in DRAWN and datatype in SUFFIXES:
        return DRAWN[number] + SUFFIXES[datatype]
    return ""


def layer_shapes(layout, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return layout.begin_shapes(layout.top_cell(), index)


def flat_texts(layout, layer):
    texts = Counter()
    index = layout.find_layer(*layer)
    if index is None:
        return texts
    iterator = layout.begin_shapes(layout.top_cell(), index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# The two layers are flattened under the top cell tile by tile and XORed with
# merged semantics, so pieces that only repartition the same area (a via's li1
# pad inside a pin) cancel. A difference that crosses a tile edge comes back in
# pieces, so the result is merged again before it is counted. Texts carry no area and are
# compared by string and place instead.
def geometry_difference(base, other, layer):
    processor = db.TilingProcessor()
    processor.input("base", layer_shapes(base, layer))
    processor.input("other", layer_shapes(other, layer))
    processor.dbu = base.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ other)")
    processor.execute(f"XOR {layer[0]}/{layer[1]}")
    difference.merge()

    base_texts = flat_texts(base, layer)
    other_texts = flat_texts(other, layer)
    text_changes = (base_texts - other_texts) + (other_texts - base_texts)

    box = difference.bbox()
    for _, x, y in text_changes:
        box += db.Point(x, y)
    shapes = difference.count() + sum(text_changes.values())
    area = difference.area() * base.dbu * base.dbu
    return shapes, area, box.to_dtype(base.dbu)


def box_text(box):
    if box.empty():
        return ""
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def rst_table(rows):
    header = ("Layer", "Name", "Base shapes", "Other shapes", "Kind", "Method",
              "XOR shapes", "XOR area (um2)", "XOR box (um)", "Status")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("other_gds")
    parser.add_argument("--rst", help="also write the table as RST to this file")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        base_digests = layer_digests(arguments.base_gds)
        other_digests = layer_digests(arguments.other_gds)
        digest_seconds = time.monotonic() - start
        base = read_layout(arguments.base_gds)
        other = read_layout(arguments.other_gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not base_digests or not other_digests:
        print("FAIL  a file without layers")
        return 1
    if base.dbu != other.dbu:
        print(f"FAIL  database units differ: {base.dbu} and {other.dbu}")
        return 1

    # DIGEST, THEN GEOMETRY
    rows = []
    geometry_seconds = 0.0
    for layer in sorted(set(base_digests) | set(other_digests)):
        before = base_digests.get(layer)
        after = other_digests.get(layer)
        if before == after:
            method, shapes, area, box, status = "digest", "", "", "", "unchanged"
        else:
            begin = time.monotonic()
            try:
                shapes, area, box = geometry_difference(base, other, layer)
            except RuntimeError as error:
                print(f"FAIL  layer {layer[0]}/{layer[1]}: {error}")
                return 1
            geometry_seconds += time.monotonic() - begin
            method = "geometry"
            if shapes == 0:
                status = "unchanged"
            elif before is None:
                status = "added"
            elif after is None:
                status = "removed"
            else:
                status = "changed"
            area = f"{area:.3f}"
            box = box_text(box)
        rows.append((f"{layer[0]}/{layer[1]}", layer_name(layer),
                     before[0] if before else 0, after[0] if after else 0,
                     "base" if is_base_layer(layer) else "metal", method, shapes, area, box, status))

    # TABLE
    print(f"{'layer':8} {'name':14} {'base shapes':>12} {'other shapes':>13}  kind   method    "
          f"{'xor shapes':>10} {'xor area um2':>14}  status     xor box um")
    for row in rows:
        print(f"{row[0]:8} {row[1]:14} {row[2]:12} {row[3]:13}  {row[4]:6} {row[5]:9} "
              f"{row[6]:>10} {row[7]:>14}  {row[9]:10} {row[8]}".rstrip())
    if arguments.rst:
        with open(arguments.rst, "w") as table:
            table.write(rst_table(rows))

    # VERDICT
    changed = [row for row in rows if row[9] != "unchanged"]
    base_changed = [row for row in changed if row[4] == "base"]
    rescued = [row for row in rows if row[5] == "geometry" and row[9] == "unchanged"]
    masks = ", ".join(row[1] or row[0] for row in changed) or "none"
    print(f"changed masks: {masks}")
    print(f"digest differs, geometry equal: {', '.join(row[1] or row[0] for row in rescued) or 'none'}")
    print(f"time: digests {digest_seconds:.0f} s, geometry {geometry_seconds:.0f} s,"
          f" total {time.monotonic() - start:.0f} s")
    if base_changed:
        print(f"FAIL  layers below mcon differ by geometry: "
              + ", ".join(row[1] or row[0] for row in base_changed))
        return 1
    print(f"PASS  no layer below mcon differs by geometry, {len(changed)} metal and via layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
