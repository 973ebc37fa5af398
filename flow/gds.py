import argparse
import os
import sys

import klayout.db as db


def reader_options(technology, lefs):
    kit = db.Technology()
    kit.load(technology)
    load = kit.load_layout_options
    config = load.lefdef_config
    # LEF paths count from the DEF's folder, and a LEF that is not found costs
    # every via with only a warning, so the LEFs are given as absolute paths
    # and nothing beside the DEF is read.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # placement blockages are a placer's keep-outs, with no layer in the kit
    config.produce_placement_blockages = False
    # lefdef_config hands back a copy, which takes effect only once assigned
    load.lefdef_config = config
    return load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--black-boxes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    lefs = [arguments.tech_lef] + arguments.cell_lefs + arguments.macro_lefs
    layout.read(arguments.def_file, reader_options(arguments.technology, lefs))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: {arguments.def_file} holds no cell {arguments.top}")

    # cells from their own layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for stream in arguments.cell_gds:
        layout.read(stream)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    # The kit ships no layout for its SRAMs, only abstracts. They stay empty
    # cells under their own names, which integration fills from the memory
    # maker's layout, so their pins and supply stripes are never drawn here.
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty != sorted(arguments.black_boxes):
        sys.exit(f"gds: cells without layout are {' '.join(empty[:5]) or 'none'}, expected {' '.join(arguments.black_boxes)}")
    print(f"gds: {' '.join(empty)} left as empty cells")
    # The stream carries no write time, so that the same layout always gives
    # the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(arguments.out, options)
    print(f"gds: {arguments.out} written, {merged.cells()} cells")


main()
