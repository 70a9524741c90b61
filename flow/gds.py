"""Stream a routed DEF to GDS with the platform's layer map, and merge the layouts of its cells."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
PIN_DATATYPE, LABEL_DATATYPE = 251, 2


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="library GDS of standard cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of masters without layout")
    parser.add_argument("--lyt-lefs", action="store_true", help="take the LEF paths of the .lyt instead")
    return parser.parse_args()


def lef_names(paths, keyword):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(match.group(1) for match in re.finditer(rf"^\s*{keyword}\s+(\S+)", lef.read(), re.M))
    return names


def def_contents(path, via_names):
    """Via placements of the regular and special nets, and the pins, as the DEF gives them."""
    vias = collections.Counter()
    pins, section, routed = [], None, False
    via_names = set(via_names)
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS" and words[0] == "-":
                via_names.add(words[1])
            elif section == "PINS" and words[0] == "-":
                net = words[words.index("NET") + 1] if "NET" in words else words[1]
                pins.append((words[1].replace("\\", ""), net.replace("\\", "")))
            elif section in ("NETS", "SPECIALNETS"):
                if section == "NETS" and "ROUTED" in words:
                    routed = True
                for at in range(2 if words[0] == "-" else 1, len(words)):
                    if words[at] in via_names and words[at - 1] == ")":
                        count = 1
                        if at + 4 < len(words) and words[at + 1] == "DO" and words[at + 3] == "BY":
                            count = int(words[at + 2]) * int(words[at + 4])
                        vias[section] += count
    return vias, pins, routed


def read_def(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, and leaves out a file that it does not find
    # with only a warning.
    lefs = [os.path.abspath(path) for path in args.lef]
    if not args.lyt_lefs:
        config.lef_files = lefs
        config.read_lef_with_def = False
    else:
        config.lef_files = list(config.lef_files) + lefs[1:]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def copy_block(layout, target, path, library_cells):
    """Copy a block's own GDS into its cleared cell. Its library cells map onto the top's by name, to be filled
    from the library files, and its other cells are renamed, so that none of them merges into the top's."""
    block = db.Layout()
    block.read(path)
    if not block.has_cell(target.name):
        raise SystemExit(f"error: {path} has no cell {target.name}")
    source = block.cell(target.name)
    mapping, own = {source.cell_index(): target.cell_index()}, [source.cell_index()]
    for index in source.called_cells():
        name = block.cell(index).name
        if name in library_cells:
            mapping[index] = (layout.cell(name) if layout.has_cell(name) else layout.create_cell(name)).cell_index()
        else:
            mapping[index] = layout.create_cell(f"{target.name}_{name}").cell_index()
            own.append(index)
    layers = {}
    for index in block.layer_indexes():
        info = block.get_info(index)
        found = layout.find_layer(info.layer, info.datatype)
        layers[index] = layout.layer(info) if found is None else found
    for index in own:
        cell, into = block.cell(index), layout.cell(mapping[index])
        for layer, to in layers.items():
            into.shapes(to).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            into.insert(array)
    return len(own) - 1


def main():
    args = arguments()
    masters = lef_names(args.lef[1:], "MACRO")
    via_names = lef_names(args.lef[:1], "VIA")
    errors = []

    # design and technology
    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"error: {args.def_file} has no design {args.top}")
    placed = collections.Counter(instance.cell.name for instance in top.each_inst() if instance.cell.name in masters)
    print(f"read {args.def_file}: {sum(placed.values())} instances of {len(placed)} masters")

    # The DEF reader draws the masters from their LEF: clear them, so that only the GDS fills them.
    for name in placed:
        layout.cell(name).clear()

    # hardened blocks
    blocks = dict(entry.split("=", 1) for entry in args.block)
    library_cells = masters - set(blocks)
    for name, path in blocks.items():
        if name not in placed:
            errors.append(f"block {name} is not placed in the DEF")
            continue
        created = copy_block(layout, layout.cell(name), path, library_cells)
        print(f"merged {path} as {name} ({created} cells below it)")

    # standard cells
    filled = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        if twice := sorted(names & set(filled)):
            errors.append(f"{path} holds cells that {filled[twice[0]]} gave already: {', '.join(twice[:5])}")
        layout.read(path)
        used = sorted(name for name in names if layout.has_cell(name) and layout.cell(name).parent_cells())
        filled.update((name, path) for name in names)
        print(f"merged {path}: {len(used)} cells in use")

    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # masters without a layout
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    empty = sorted(index for index in top.called_cells() if layout.cell(index).bbox().empty())
    for name in sorted(layout.cell(index).name for index in empty):
        if any(pattern.fullmatch(name) for pattern in allowed):
            print(f"no layout for {name} ({placed[name]} instances): allowed, a black box")
        else:
            errors.append(f"no layout for {name} ({placed.get(name, 0)} instances)")

    # vias of the DEF against those in the GDS
    expected, pins, routed = def_contents(args.def_file, via_names)
    streamed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name not in masters)
    print(f"vias: {expected['NETS']} on signal nets and {expected['SPECIALNETS']} on supply nets in the DEF, "
          f"{streamed} placed in the GDS")
    if streamed != expected["NETS"] + expected["SPECIALNETS"]:
        errors.append(f"the GDS places {streamed} vias where the DEF has {sum(expected.values())}")
    if routed and not expected["NETS"]:
        errors.append("the DEF has routed nets but no signal via")
    cuts = {}
    for number, name in VIA_LAYERS.items():
        if (index := layout.find_layer(number, 0)) is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells([layout.cell(name).cell_index() for name in placed])
            cuts[name] = sum(1 for _ in shapes.each())
    print("via cuts outside the cells: " + ", ".join(f"{name} {count}" for name, count in cuts.items() if count))
    thin = sum(1 for index in layout.layer_indexes() for shape in top.shapes(index).each(db.Shapes.SPaths)
               if shape.path_width == 0)
    if thin:
        errors.append(f"{thin} wires have no width (the technology LEF was not read)")

    # pins and their labels
    labels = collections.defaultdict(list)
    shapes_of = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[shape.text_string.replace("\\", "")].append((info.layer, db.Point(shape.text.x, shape.text.y)))
        elif info.datatype == PIN_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
                shapes_of[shape.property(1)].append((info.layer, shape.polygon))
    unlabelled = [pin for pin, net in pins
                  if not any(layer == pin_layer and polygon.inside(point) for layer, point in labels.get(pin, [])
                             for pin_layer, polygon in shapes_of.get(pin, []) + shapes_of.get(net, []))]
    print(f"pins: {len(pins)} in the DEF, {len(pins) - len(unlabelled)} with a label on a pin shape "
          f"(datatypes {PIN_DATATYPE} and {LABEL_DATATYPE})")
    if unlabelled:
        errors.append(f"{len(unlabelled)} pins lack a label on their pin shape: {', '.join(unlabelled[:5])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    # A failed merge is kept for inspection under another name, so that no later step takes it as the layout.
    out = args.out + ".failed" if errors else args.out
    top.write(out, options)
    print(f"wrote {out}")
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
