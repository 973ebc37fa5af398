import argparse
import re
import sys

import klayout.db as db

REMOVED_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}
M7 = 70
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6"}

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not (units and die and tracks):
        sys.exit(f"gds check: {path} has no UNITS, DIEAREA or M7 tracks")
    bands = []
    if blockages:
        for match in re.finditer(r"- LAYER M7 (?:\+ \S+ )*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            bands.append([int(value) for value in match.groups()])
    return int(units.group(1)), [int(value) for value in die.groups()], [int(value) for value in tracks.groups()], bands


def shapes_on(layout, top, number, region=None, limit=None):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != number:
            continue
        if region is None:
            iterator = top.begin_shapes_rec(index)
        else:
            iterator = top.begin_shapes_rec_overlapping(index, region)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                box = shape.bbox().transformed(iterator.trans())
                if region is None or box.overlaps(region):
                    count += 1
                    if limit is not None and count >= limit:
                        return count
            iterator.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-boxes", nargs="+", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds check: {arguments.gds} holds no cell {arguments.top}")
    def_units, die, tracks, bands = read_def(arguments.def_file)
    scale = 1.0 / (def_units * layout.dbu)

    for number, name in sorted(REMOVED_LAYERS.items(), key=lambda item: item[1]):
        count = shapes_on(layout, top, number)
        verdict(f"layer_{name}", count == 0, f"{count} shapes on {name} ({number})")

    # The band is the obstruction that the floorplan wrote, which must cover
    # the middle third of the M7 tracks over the whole height of the die.
    origin, count, step = tracks
    first = round(count / 3.0)
    last = round(2.0 * count / 3.0) - 1
    expected = [origin + first * step - step // 2, origin + last * step + step // 2]
    if len(bands) != 1:
        verdict("m7_band", False, f"{len(bands)} M7 obstructions in the DEF, expected one")
    else:
        left, bottom, right, top_edge = bands[0]
        placed = [left, right] == expected and bottom <= die[1] and top_edge >= die[3]
        box = db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top_edge * scale))
        inside = shapes_on(layout, top, M7, box)
        verdict(
            "m7_band",
            placed and inside == 0,
            f"band {left / def_units:.3f} to {right / def_units:.3f} um over M7 tracks {first} to {last} of {count}"
            f"{'' if placed else ', not the middle third of the die'}, {inside} M7 shapes in it",
        )

    missing = [name for number, name in VIAS.items() if shapes_on(layout, top, number, limit=1) == 0]
    verdict("vias", not missing, f"cuts on {', '.join(name for name in VIAS.values() if name not in missing)}"
            f"{', none on ' + ', '.join(missing) if missing else ''}")

    # only the SRAMs, whose layout integration merges, may be empty
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
    verdict("cells", empty == sorted(arguments.black_boxes),
            f"{layout.cells()} cells, {len(empty)} without layout {' '.join(empty[:5])}, expected {' '.join(arguments.black_boxes)}")

    print(f"gds: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
