import argparse
import glob
import os
import re
import sys

import klayout.db as db

# PIN AND VIA LAYERS
PIN_LAYERS = [67, 68, 69, 70, 71, 72]          # li1, met1 to met5
PIN_DATATYPE = 16
LABELLED_PIN_DATATYPE = 20
VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}


def parse_arguments():
    build = os.environ.get("BUILD_DIR", "build/cfeb")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="cfeb")
    parser.add_argument("--tech", default=os.path.join(platform, "sky130hd.lyt"))
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        *sorted(glob.glob(os.path.join(build, "views", "*.lef")))])
    parser.add_argument("--gds", nargs="+", default=[
        os.path.join(kit, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
        *sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "gds", "sky130_sram_*_1rw1r_32x*_8.gds")))])
    return parser.parse_args()


def via_names(def_file, lef_files):
    defined = set()
    for path in lef_files:
        with open(path) as lef:
            defined.update(match.group(1) for match in re.finditer(r"^\s*VIA\s+(\S+)", lef.read(), re.M))
    used = set()
    section = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                defined.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                for match in re.finditer(r"\)\s+([A-Za-z_][^\s()]*)", line):
                    if match.group(1) not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                        used.add(match.group(1))
    return used - defined


def main():
    arguments = parse_arguments()

    # READ THE DEF
    # The technology file names its LEFs relative to the DEF's folder, and a
    # missing LEF only warns, leaving every via of the DEF out. The LEFs are
    # therefore given here with absolute paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    for path in options.lefdef_config.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"missing LEF {path}")

    undefined = via_names(arguments.def_file, options.lefdef_config.lef_files)
    if undefined:
        sys.exit(f"vias of the DEF that no LEF defines: {' '.join(sorted(undefined))}")

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # CELL AND MACRO LAYOUTS
    for path in arguments.gds:
        layout.read(path)

    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"cells without layout: {' '.join(sorted(empty)[:20])}")

    # PIN SHAPES
    # Pins come from the DEF on datatype 16 only. A copy on datatype 20 lets
    # the chip's wires and the rule decks see them as metal.
    for layer_number in PIN_LAYERS:
        source = layout.find_layer(layer_number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer_number, LABELLED_PIN_DATATYPE)
        top.shapes(target).insert(top.shapes(source))

    # VIA CHECK
    # The router's vias stand in the top cell or in via cells of the DEF's own,
    # never in the kit's cells or the macros.
    counts = {}
    for name, (layer_number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(layer_number, datatype)
        counts[name] = 0
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("sky130_*")
        while not shapes.at_end():
            counts[name] += 1
            shapes.next()
    print("signal vias in the routing: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if counts["via"] == 0 or counts["via2"] == 0:
        sys.exit("the routing has no via or via2 shapes, so the DEF's vias were lost")

    # WRITE
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(arguments.top)
    output_top.copy_tree(top)
    output.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}, {len(list(output.each_cell()))} cells")


if __name__ == "__main__":
    main()
