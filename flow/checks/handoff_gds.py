import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

M7 = 70
ABSENT = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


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


def kit_layers(path):
    known = set()
    for source in tree.parse(path).getroot().iter("source"):
        match = re.match(r"(\d+)/(\d+)", source.text or "")
        if match:
            known.add((int(match.group(1)), int(match.group(2))))
    if not known:
        sys.exit(f"handoff gds: no layers in {path}")
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--band", nargs=2, type=float, required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds_top", tops == [arguments.top], f"top cells {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        for name in ("gds_layers", "gds_band", "gds_m7", "gds_srams"):
            verdict(name, False, f"not judged, the layout has no cell {arguments.top}")
        return

    # layers
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            used[(info.layer, info.datatype)] = count
    known = kit_layers(arguments.layer_properties)
    absent = sorted(key for key in used if key[0] in ABSENT)
    unknown = sorted(key for key in used if key not in known and key[0] not in ABSENT)
    names = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(used))
    detail = f"{len(used)} layers with shapes ({names})"
    if absent:
        detail += ", on layers the stack does not have: " + ", ".join(
            f"{ABSENT[layer]} {layer}/{datatype} ({used[(layer, datatype)]} shapes)" for layer, datatype in absent)
    if unknown:
        detail += ", not in the kit's layer table: " + ", ".join(
            f"{layer}/{datatype} ({used[(layer, datatype)]} shapes)" for layer, datatype in unknown)
    verdict("gds_layers", bool(used) and not absent and not unknown, detail)

    # reserved M7 band
    left, right = arguments.band
    band = db.Box(round(left / layout.dbu), top.bbox().bottom, round(right / layout.dbu), top.bbox().top)
    inside = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != M7:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, band)
        while not shapes.at_end():
            if not shapes.shape().is_text() and shapes.shape().bbox().transformed(shapes.trans()).overlaps(band):
                inside += 1
            shapes.next()
    verdict("gds_band", inside == 0, f"{inside} M7 shapes in the band {left:.3f} to {right:.3f} um")

    # Every M7 shape of the layout must lie under the abstract's M7
    # obstruction, so that the top sees all of the block's metal there.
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

    # The SRAMs may stand as empty cells, which integration fills from the
    # memory maker's layout, or with that layout merged. No other cell may be
    # empty.
    expected = {}
    for entry in arguments.macros:
        name, count = entry.split("=")
        expected[name] = int(count)
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in expected:
            placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
    others = [name for name in empty if name not in expected]
    states = ", ".join(
        f"{name} {placed.get(name, 0)} of {count} placed, {'empty' if name in empty else 'with layout'}"
        for name, count in sorted(expected.items()))
    verdict("gds_srams", placed == expected and not others,
            f"{states}{', other empty cells ' + ' '.join(others[:5]) if others else ''}")


main()
