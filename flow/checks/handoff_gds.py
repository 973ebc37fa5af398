import argparse
import re
import sys

import klayout.db as db

M7 = 70


def verdict(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def m7_obstructions(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if section is None:
        sys.exit(f"handoff gds: {path} has no obstructions")
    rects = []
    layer = None
    for line in section.group(1).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect and layer == "M7":
            rects.append([float(value) for value in rect.groups()])
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds_top", tops == [arguments.top], f"top cells {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    if arguments.top not in tops:
        return

    # Every M7 shape of the layout must lie under the abstract's M7
    # obstruction, so that the top sees all of the block's metal there.
    top = layout.cell(arguments.top)
    covers = db.Region()
    for x0, y0, x1, y1 in m7_obstructions(arguments.lef):
        covers.insert(db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu)))
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == M7:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    outside = metal - covers
    box = outside.bbox()
    verdict(
        "gds_m7",
        not metal.is_empty() and outside.is_empty(),
        f"{metal.count()} M7 shapes, {outside.count()} pieces outside the abstract's M7 obstruction"
        + ("" if outside.is_empty() else f", within {box.left * layout.dbu:.3f} to {box.right * layout.dbu:.3f} um in x"),
    )


main()
