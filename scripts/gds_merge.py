#!/usr/bin/env python3
# ==========================================================================
# gds_merge.py -- stream a routed DEF with its cell layouts
# ==========================================================================
"""Stream a DEF to GDS and put in the layouts of its cells and blocks."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt):
    tree = ElementTree.parse(lyt)
    node = tree.find("reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise ValueError(f"{lyt} has no LEF/DEF layer map")
    text = node.text.strip()
    if text.startswith("layer_map(") and text.endswith(")"):
        text = text[len("layer_map("):-1]
    entries = [entry.strip().strip("'") for entry in text.split(";")]
    return "\n".join(entry for entry in entries if entry)


def in_name_order(layout):
    """Copy a layout with its cells made in name order and its layers in number order."""
    # The writer puts cells out in an order taken from the order they were
    # made in, which follows the reading history. A copy made by name keeps
    # the stream the same for the same geometry.
    ordered = db.Layout()
    ordered.dbu = layout.dbu
    layers = db.LayerMapping()
    infos = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype,
                                                               layout.get_info(index).name))
    for index in infos:
        layers.map(index, ordered.insert_layer(layout.get_info(index)))

    cells = {}
    for name in sorted(cell.name for cell in layout.each_cell()):
        cells[name] = ordered.create_cell(name)
    for cell in layout.each_cell():
        target = cells[cell.name]
        target.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[layout.cell(array.cell_index).name].cell_index()
            if instance.prop_id:
                target.insert(array, ordered.properties_id(layout.properties_array(instance.prop_id)))
            else:
                target.insert(array)
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of cells and blocks")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that may have no layout")
    parser.add_argument("--timestamps", action="store_true", help="write the time into the GDS header")
    args = parser.parse_args()

    # DEF with the kit's layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths count from the DEF's folder unless they are absolute.
    # Masters without a layout stay empty, because the SRAMs' LEF pins sit
    # closer to their supply pins than the deck allows between M4 ends.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_pins = True
    config.layer_map = db.LayerMap.from_string(lefdef_layer_map(args.lyt))
    config.create_other_layers = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the abstracts drawn from LEF. A block's GDS
    # also holds the cells it uses, which are the kit's own, so reading
    # it over them changes nothing.
    masters = {layout.cell(index).name for index in top.called_cells()}
    sources = {}
    for path in args.cells:
        source = db.Layout()
        source.read(path)
        for cell in source.each_cell():
            sources.setdefault(cell.name, (source, cell))

    missing = []
    for name in sorted(masters):
        if name not in sources:
            if name not in args.empty and not name.startswith("VIA") and "_VIA" not in name and "via" not in name.lower():
                missing.append(name)
            continue
        source, source_cell = sources[name]
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source_cell)

    # copy_tree brings the block's cells in as copies, so equal cells are
    # joined again under one name.
    names = {}
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        base = cell.name.split("$")[0]
        if base != cell.name and layout.has_cell(base):
            names[cell.cell_index()] = layout.cell(base).cell_index()
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell_index in names:
                instance.cell_index = names[instance.cell_index]
    for index in names:
        layout.delete_cell(index)

    if missing:
        print("gds_merge: no layout for " + ", ".join(missing), file=sys.stderr)
        return 1

    # Without the time in its header, one DEF gives the same bytes each run
    name = top.name
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = args.timestamps
    options.gds2_libname = name
    in_name_order(layout).write(args.gds_file, options)
    print(f"gds_merge: {args.gds_file} with {len(masters)} masters under {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
