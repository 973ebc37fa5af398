import argparse
import os
import sys

import klayout.db as db


def reader_options(technology, lefs, macro_geometry):
    kit = db.Technology()
    kit.load(technology)
    load = kit.load_layout_options
    config = load.lefdef_config
    # LEF paths count from the DEF's folder, and a LEF that is not found costs
    # every via with only a warning, so the LEFs are given as absolute paths
    # and nothing beside the DEF is read.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1 if macro_geometry else 0
    # lefdef_config hands back a copy, which takes effect only once assigned
    load.lefdef_config = config
    return load


def macro_views(technology, tech_lef, macro_lefs, path):
    layout = db.Layout()
    options = reader_options(technology, [tech_lef], True)
    for lef in macro_lefs:
        layout.read(lef, options)

    # pins as drawn metal beside their pin shapes
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if not info.name.endswith(".PIN"):
            continue
        drawn = layout.layer(info.layer, 0, info.name[: -len(".PIN")])
        for cell in layout.each_cell():
            cell.shapes(drawn).insert(cell.shapes(index))
    layout.write(path)
    return [cell.name for cell in layout.each_cell()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--macro-gds", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = macro_views(arguments.technology, arguments.tech_lef, arguments.macro_lefs, arguments.macro_gds)
    print(f"gds: macro views {', '.join(macros)} written to {arguments.macro_gds}")

    layout = db.Layout()
    lefs = [arguments.tech_lef] + arguments.cell_lefs + arguments.macro_lefs
    layout.read(arguments.def_file, reader_options(arguments.technology, lefs, False))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.def_file} holds no cell {arguments.top}")

    # cells from their own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in arguments.cell_gds + [arguments.macro_gds]:
        layout.read(stream)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, among them {', '.join(empty[:5])}")
    merged.write(arguments.out)
    print(f"gds: {arguments.out} written, {merged.cells()} cells")


main()
