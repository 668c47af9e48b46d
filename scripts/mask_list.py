#!/usr/bin/env python3
import argparse
import sys

from base_layers import is_base_layer, layer_digests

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


def layer_name(layer):
    if layer in NAMES:
        return NAMES[layer]
    number, datatype = layer
    if number in DRAWN and datatype in SUFFIXES:
        return DRAWN[number] + SUFFIXES[datatype]
    return ""


def rst_table(rows):
    header = ("Layer", "Name", "Base shapes", "Other shapes", "Kind", "Status")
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

    try:
        base = layer_digests(arguments.base_gds)
        other = layer_digests(arguments.other_gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not base or not other:
        print("FAIL  a file without layers")
        return 1

    # TABLE
    rows = []
    for layer in sorted(set(base) | set(other)):
        before = base.get(layer)
        after = other.get(layer)
        if before is None:
            status = "added"
        elif after is None:
            status = "removed"
        else:
            status = "unchanged" if before == after else "changed"
        rows.append((f"{layer[0]}/{layer[1]}", layer_name(layer),
                     before[0] if before else 0, after[0] if after else 0,
                     "base" if is_base_layer(layer) else "metal", status))

    print(f"{'layer':8} {'name':14} {'base shapes':>12} {'other shapes':>13}  kind   status")
    for row in rows:
        print(f"{row[0]:8} {row[1]:14} {row[2]:12} {row[3]:13}  {row[4]:6} {row[5]}")
    if arguments.rst:
        with open(arguments.rst, "w") as table:
            table.write(rst_table(rows))

    changed = [row for row in rows if row[5] != "unchanged"]
    base_changed = [row for row in changed if row[4] == "base"]
    masks = ", ".join(row[1] or row[0] for row in changed) or "none"
    print(f"changed layers: {masks}")
    if base_changed:
        print(f"FAIL  {len(base_changed)} layers below mcon differ: "
              + ", ".join(row[1] or row[0] for row in base_changed))
        return 1
    print(f"PASS  no layer below mcon differs, {len(changed)} metal and via layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
