#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict

# METAL STACK
# mcon and everything from met1 up may change in a metal-only revision. Every
# other layer and datatype of the file is a base layer.
MCON = (67, 44)
METAL_STACK = range(68, 73)                    # met1 to met5, via to via4


def is_base_layer(layer):
    return layer != MCON and layer[0] not in METAL_STACK


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


# DEF COMPONENTS
def def_components(path):
    with open(path) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", content, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))

    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: unparsed component '{' '.join(words[:6])}'")
        name, master = words[1], words[2]
        place = "UNPLACED"
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise ValueError(f"{path}: unparsed placement of {name}")
                place = " ".join([status, words[at + 2], words[at + 3], words[at + 5]])
        components.append((name, master, place))

    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, the section declares {declared}")
    return components


def component_digests(path):
    components = sorted(def_components(path))
    by_master = defaultdict(list)
    for name, master, place in components:
        by_master[master].append(f"{name} {place}")
    masters = {master: (len(lines), digest(lines)) for master, lines in by_master.items()}
    total = (len(components), digest(" ".join(component) for component in components))
    return total, masters


# GDS LAYERS
# A cell's digest on a layer covers its own shapes on that layer and, for each
# child that holds the layer somewhere below, the child's digest with the
# placements of that child. Children of equal digest are pooled before their
# placements are sorted, so renamed or swapped cells of equal geometry hash the
# same.
def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text.string} {shape.text.trans}"
    return f"polygon {shape.polygon}"


def placement_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    if instance.is_regular_array():
        return f"{trans} array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return str(trans)


def read_layout(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    return layout


def layer_digests(path, keep=lambda layer: True):
    layout = read_layout(path)
    order = list(layout.each_cell_bottom_up())

    # placements of each child, read once for every layer
    placements = {}
    multiplicity = {}
    for parent in order:
        lists = defaultdict(list)
        counts = defaultdict(int)
        for instance in layout.cell(parent).each_inst():
            lists[instance.cell_index].append(placement_text(instance))
            counts[instance.cell_index] += instance.size()
        placements[parent] = {child: sorted(texts) for child, texts in lists.items()}
        multiplicity[parent] = counts

    results = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = (info.layer, info.datatype)
        if not keep(layer):
            continue
        digests = {}
        counts = {}
        for parent in order:
            cell = layout.cell(parent)
            own = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            pools = defaultdict(list)
            for child in placements[parent]:
                if child in digests:
                    pools[digests[child]].append(child)
            if not own and not pools:
                continue
            children = []
            for child_digest, members in pools.items():
                if len(members) == 1:
                    texts = placements[parent][members[0]]
                else:
                    texts = sorted(text for member in members for text in placements[parent][member])
                children.append(f"{child_digest} {digest(texts)}")
            digests[parent] = digest(own + ["children"] + sorted(children))
            counts[parent] = len(own) + sum(counts[child] * multiplicity[parent][child]
                                            for members in pools.values() for child in members)
        top = layout.top_cells()[0].cell_index()
        if top in digests:
            results[layer] = (counts[top], digests[top])
    return results


def layer_key(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


# RECORD
def write_record(path, commit, total, masters, layers):
    lines = ["# Written by scripts/base_layers.py record from the released base revision.",
             f"base_commit {commit}", f"components {total[0]} {total[1]}"]
    lines += [f"master {master} {count} {value}" for master, (count, value) in sorted(masters.items())]
    lines += [f"layer {number}/{datatype} {count} {value}" for (number, datatype), (count, value) in sorted(layers.items())]
    with open(path, "w") as record:
        record.write("\n".join(lines) + "\n")


def read_record(path):
    commit = None
    total = None
    masters = {}
    layers = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            try:
                if not words or words[0].startswith("#"):
                    continue
                elif words[0] == "base_commit" and len(words) == 2:
                    commit = words[1]
                elif words[0] == "components" and len(words) == 3:
                    total = (int(words[1]), words[2])
                elif words[0] == "master" and len(words) == 4:
                    masters[words[1]] = (int(words[2]), words[3])
                elif words[0] == "layer" and len(words) == 4:
                    layers[layer_key(words[1])] = (int(words[2]), words[3])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if commit is None or total is None or not masters or not layers:
        raise ValueError(f"{path}: needs a base_commit, a components line, master lines and layer lines")
    return commit, total, masters, layers


def compare(kind, recorded, rebuilt, label=str):
    differences = []
    for key in sorted(set(recorded) | set(rebuilt)):
        before = recorded.get(key)
        after = rebuilt.get(key)
        if before == after:
            continue
        if before is None:
            differences.append(f"{kind} {label(key)}: not in the record, {after[0]} now")
        elif after is None:
            differences.append(f"{kind} {label(key)}: {before[0]} recorded, none now")
        else:
            differences.append(f"{kind} {label(key)}: {before[0]} recorded, {after[0]} now, digest differs")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["record", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--commit", help="base commit, for record")
    arguments = parser.parse_args()

    if arguments.mode == "record" and not arguments.commit:
        parser.error("record needs --commit")

    try:
        if arguments.mode == "check":
            commit, recorded_total, recorded_masters, recorded_layers = read_record(arguments.record)
        total, masters = component_digests(arguments.def_file)
        layers = layer_digests(arguments.gds, is_base_layer)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not layers:
        print(f"FAIL  {arguments.gds}: no base layers")
        return 1

    if arguments.mode == "record":
        write_record(arguments.record, arguments.commit, total, masters, layers)
        print(f"wrote {arguments.record}: base {arguments.commit}, {total[0]} components"
              f" of {len(masters)} masters, {len(layers)} base layers")
        return 0

    label = lambda layer: f"{layer[0]}/{layer[1]}"
    differences = []
    if total != recorded_total:
        differences.append(f"components: {recorded_total[0]} recorded, {total[0]} now, digest differs")
    differences += compare("master", recorded_masters, masters)
    differences += compare("layer", recorded_layers, layers, label)
    for line in differences:
        print(f"FAIL  {line}")
    if differences:
        print(f"base layers check: {len(differences)} items differ from the base of {commit}")
        return 1
    print(f"PASS  {total[0]} components and {len(layers)} base layers as recorded for the base of {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
