#!/usr/bin/env python3
# =============================================================================
# stream_gds.py  GDS of a routed level from its DEF
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def same_shapes(layout, first, second):
    for layer in layout.layer_indexes():
        difference = db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))
        if not difference.is_empty():
            return False
    return True


def merge_copies(layout):
    """Points every instance of a renamed copy (NAME$1) at the cell it copies."""
    originals = {}
    for copy in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", copy.name)
        original = layout.cell(match.group(1)) if match else None
        if original is not None and same_shapes(layout, original, copy):
            originals[copy.cell_index()] = original.cell_index()

    # New instances go in first, so that no instance is changed in place.
    # Deleting a copy then deletes its old instances with it.
    parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
    for parent_index in parents:
        parent = layout.cell(parent_index)
        moved = []
        for instance in parent.each_inst():
            if instance.cell_index in originals:
                array = instance.cell_inst.dup()
                array.cell_index = originals[instance.cell_index]
                moved.append((array, instance.prop_id))
        for array, properties in moved:
            parent.insert(array, properties)
    for index in originals:
        layout.delete_cell(index)
    return len(originals)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files that hold the cell layouts")
    args = parser.parse_args()

    # Layer map from the kit
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # The technology's own LEF paths count from the DEF's folder, so every
    # LEF is named here with a full path and nothing else is read beside the DEF.
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A block's own GDS brings second copies of the kit's cells and vias,
    # which the reader renames. Each copy that matches its original shape
    # for shape is replaced by it.
    merged = merge_copies(layout)

    # Cells without a layout
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
    if empty:
        print("cells without a layout: " + " ".join(empty), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds {args.out}: top cell {top.name}, {len(list(top.each_inst()))} instances, "
          f"{top.child_cells()} cell masters, {merged} copies merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
