#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def same_shapes(first, second):
    for layer in first.layout().layer_indexes():
        info = first.layout().get_info(layer)
        other = second.layout().find_layer(info)
        mine = db.Region(first.begin_shapes_rec(layer))
        theirs = db.Region(second.begin_shapes_rec(other)) if other is not None else db.Region()
        if not (mine ^ theirs).is_empty():
            return False
    return True


# a block's own layout replaces its abstract, and takes the kit's cells and the vias that the
# top already holds under the same names, so the block's tree keeps its names; a via of the
# same name but other shapes would then be wrong and stops the merge
def add_block(layout, path, faults):
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    for cell in block.each_cell():
        mine = layout.cell(cell.name)
        if cell.cell_index() == top.cell_index() or mine is None or mine.is_empty():
            continue
        if not cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) and not same_shapes(cell, mine):
            faults.append(f"{path}: {cell.name} differs from the top's cell of that name")
    abstract = layout.cell(top.name)
    if abstract is None:
        faults.append(f"{path}: the design holds no {top.name}")
        return
    layout.rename_cell(abstract.cell_index(), top.name + "__abstract")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    drawn = layout.cell(top.name)
    instances = []
    for index in abstract.each_parent_cell():
        instances += [inst for inst in layout.cell(index).each_inst() if inst.cell_index == abstract.cell_index()]
    for inst in instances:
        inst.cell_index = drawn.cell_index()
    if abstract.parent_cells():
        faults.append(f"{path}: {top.name} still has instances of its abstract")
        return
    layout.delete_cell(abstract.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the kit's cells and SRAMs")
    parser.add_argument("--block", action="append", default=[], help="layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may have no shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    # every LEF by its full path, so that nothing is looked up beside the DEF
    config.paths_relative_to_cwd = True
    config.map_file = str(Path(args.tech).resolve().parent / config.map_file)
    config.read_lef_with_def = False
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # the cells' LEF abstracts give way to their layouts; the router's vias stay
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.startswith(via_prefix):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    faults = []
    for path in args.block:
        add_block(layout, path, faults)

    # a cell that has no shapes, or a layer without a GDS number, stops the merge
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            faults.append(f"{cell.name} has no layout")
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer < 0:
            faults.append(f"layer {info.name} has no GDS number")
    if faults:
        for fault in faults:
            print(f"merge_gds: {fault}", file=sys.stderr)
        sys.exit(1)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()
