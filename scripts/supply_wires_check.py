#!/usr/bin/env python3
import re
import sys
from collections import Counter

SUPPLY_NETS = ("VDD", "VSS")
ROUTING = ("ROUTED", "FIXED", "COVER", "SHIELD")
SEGMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")


def net_statements(path):
    with open(path) as text:
        content = text.read()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", content, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no SPECIALNETS section")
    statements = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unparsed special net '{' '.join(words[:6])}'")
        statements[words[1]] = words
    return statements


# SEGMENTS
# Each ROUTED or NEW part becomes one key: layer, width, options and its points
# with every '*' replaced by the coordinate it repeats, then the via if any.
def segments(words, net, path):
    keys = []
    position = 0
    while position < len(words):
        if words[position] == "+" and position + 1 < len(words) and words[position + 1] in ROUTING:
            position += 2
            current = []
            while position < len(words):
                word = words[position]
                if word == "+" and (position + 1 == len(words) or words[position + 1] not in SEGMENT_OPTIONS):
                    break
                if word == "NEW":
                    keys.append(segment_key(current, net, path))
                    current = []
                else:
                    current.append(word)
                position += 1
            keys.append(segment_key(current, net, path))
        else:
            position += 1
    return keys


def segment_key(words, net, path):
    if len(words) < 2:
        raise ValueError(f"{path}: {net}: unparsed wire '{' '.join(words)}'")
    layer = words[0]
    tokens = [words[1]]
    via = None
    previous = None
    position = 2
    while position < len(words):
        word = words[position]
        if word == "+":
            if position + 2 >= len(words) or words[position + 1] not in SEGMENT_OPTIONS:
                raise ValueError(f"{path}: {net}: unparsed option in '{' '.join(words)}'")
            tokens += words[position + 1:position + 3]
            position += 3
        elif word == "(":
            end = words.index(")", position)
            coordinates = words[position + 1:end]
            if len(coordinates) not in (2, 3):
                raise ValueError(f"{path}: {net}: unparsed point {' '.join(coordinates)}")
            point = []
            for axis, value in enumerate(coordinates[:2]):
                if value == "*":
                    if previous is None:
                        raise ValueError(f"{path}: {net}: '*' in the first point of a wire")
                    value = previous[axis]
                point.append(int(value))
            previous = point
            tokens.append("(" + " ".join([str(value) for value in point] + coordinates[2:]) + ")")
            position = end + 1
        else:
            if word not in ("RECT", "VIRTUAL", "MASK"):
                via = word
            tokens.append(word)
            position += 1
    return (layer, " ".join(tokens), via)


def supply_wires(path):
    statements = net_statements(path)
    wires = {}
    for net in SUPPLY_NETS:
        if net not in statements:
            raise ValueError(f"{path}: no special net {net}")
        keys = segments(statements[net], net, path)
        if not keys:
            raise ValueError(f"{path}: {net} has no routed special wires")
        wires[net] = Counter(keys)
    return wires


def main():
    if len(sys.argv) != 3:
        print("usage: supply_wires_check.py START.def FINAL.def")
        return 1
    start_path, final_path = sys.argv[1:]
    try:
        start = supply_wires(start_path)
        final = supply_wires(final_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = 0
    for net in SUPPLY_NETS:
        removed = start[net] - final[net]
        added = final[net] - start[net]
        items = {via or layer for (layer, _, via) in start[net] + final[net]}
        for item in sorted(items):
            counts = [sum(count for (layer, _, via), count in wires.items() if (via or layer) == item)
                      for wires in (start[net], final[net], removed, added)]
            print(f"{net}  {item:32} {counts[0]:7} start {counts[1]:7} final {counts[2]:5} removed {counts[3]:5} added")
        for (layer, text, _), count in sorted(removed.items())[:5]:
            print(f"FAIL  {net} removed: {layer} {text}" + (f" (x{count})" if count > 1 else ""))
        for (layer, text, _), count in sorted(added.items())[:5]:
            print(f"FAIL  {net} added: {layer} {text}" + (f" (x{count})" if count > 1 else ""))
        if removed or added:
            failures += 1

    if failures:
        print(f"supply wires check: {failures} of {len(SUPPLY_NETS)} nets differ")
        return 1
    print(f"supply wires check: {' and '.join(SUPPLY_NETS)} special wires and vias as in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
