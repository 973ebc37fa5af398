import argparse
import re
import sys


def text_of(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def once(pattern, replacement, text, what, flags=0):
    damaged, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"handoff fault: {what} not found")
    return damaged


def block_of(text, start, what):
    opening = text.find("{", start)
    if opening < 0:
        sys.exit(f"handoff fault: {what} has no group")
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return opening, position
    sys.exit(f"handoff fault: {what} is not closed")


def timing_groups(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff fault: no pin {pin}")
    opening, closing = block_of(text, start, pin)
    groups = []
    position = opening
    while True:
        position = text.find("timing()", position, closing)
        if position < 0:
            return groups
        group_open, group_close = block_of(text, position, f"a timing group of {pin}")
        groups.append((position, group_close + 1))
        position = group_close


def rename_pin(arguments, text):
    name = re.escape(arguments.values[0])
    text = once(rf"^(\s*)PIN {name}$", rf"\1PIN {arguments.values[0]}_renamed", text, f"PIN {arguments.values[0]}", re.M)
    return once(rf"^(\s*)END {name}$", rf"\1END {arguments.values[0]}_renamed", text, f"END {arguments.values[0]}", re.M)


def close_band(arguments, text):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    layer = re.search(r"^(\s*)LAYER M7 ;\n((?:\s*RECT [^\n]*\n)+)(?=\s*(?:LAYER|END))", text[text.find("OBS"):], re.M)
    if size is None or layer is None:
        sys.exit("handoff fault: no size or M7 obstruction in the abstract")
    start = text.find("OBS") + layer.start(2)
    end = text.find("OBS") + layer.end(2)
    return text[:start] + f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n" + text[end:]


def change_arc(pin, change, text, edges=("rise", "fall")):
    for start, end in timing_groups(text, pin):
        group = text[start:end]
        late = "timing_type : rising_edge" in group and "sdf_cond" not in group
        if late or "timing_type : setup_rising" in group:
            kinds = "|".join(f"cell_{edge}" if late else f"{edge}_constraint" for edge in edges)

            def changed_values(match):
                numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{change(float(value.group(0))):.2f}", match.group(2))
                return match.group(1) + numbers

            changed = re.sub(rf"((?:{kinds})\([^)]*\)\s*\{{\s*values)(\([^)]*\))", changed_values, group)
            return text[:start] + changed + text[end:]
    sys.exit(f"handoff fault: {pin} has no clock-to-output or setup arc")


def scale_arc(arguments, text):
    factor = float(arguments.values[1])
    return change_arc(arguments.values[0], lambda value: value * factor, text)


# a fixed step, because a scaled setup near zero moves by less than the tolerance
def shift_arc(arguments, text):
    step = float(arguments.values[1])
    return change_arc(arguments.values[0], lambda value: value + step, text)


def shift_edge(arguments, text):
    pin, edge, step = arguments.values[0], arguments.values[1], float(arguments.values[2])
    if edge not in ("rise", "fall"):
        sys.exit(f"handoff fault: no edge {edge}")
    return change_arc(pin, lambda value: value + step, text, (edge,))


def drop_arc(arguments, text):
    pin, kind = arguments.values
    for start, end in timing_groups(text, pin):
        if f"timing_type : {kind};" in text[start:end]:
            return text[:start] + text[end:]
    sys.exit(f"handoff fault: {pin} has no {kind} arc")


def swap_rows(arguments, text):
    rows = text.rstrip("\n").split("\n")
    first, second = (int(value) for value in arguments.values)
    if max(first, second) >= len(rows) - 1:
        sys.exit("handoff fault: too few rows")
    head = [row.split(",", 2) for row in (rows[first + 1], rows[second + 1])]
    rows[first + 1] = ",".join([head[0][0], head[1][1], head[0][2]])
    rows[second + 1] = ",".join([head[1][0], head[0][1], head[1][2]])
    return "\n".join(rows) + "\n"


def rename_port(arguments, text):
    name = re.escape(arguments.values[0])
    header = text.find(";")
    damaged = re.sub(rf"\b{name}\b", f"{arguments.values[0]}_renamed", text[:header], count=1)
    declared = re.sub(rf"^(\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?){name};", rf"\1{arguments.values[0]}_renamed;",
                      text[header:], count=1, flags=re.M)
    if damaged == text[:header] or declared == text[header:]:
        sys.exit(f"handoff fault: port {arguments.values[0]} not found")
    return damaged + declared


def add_line(arguments, text):
    return text + " ".join(arguments.values) + "\n"


def scale_net(arguments, text):
    port, factor = arguments.values[0], float(arguments.values[1])
    index = re.search(rf"^(\*\d+) {re.escape(port)}$", text, re.M)
    net = index.group(1) if index else port
    start = text.find(f"*D_NET {net} ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit(f"handoff fault: no parasitics of {port}")
    section = text[start:end]
    caps = section.find("*CAP")
    resistances = section.find("*RES")
    if caps < 0:
        sys.exit(f"handoff fault: {port} has no capacitances")

    def scaled(match):
        return f"{match.group(1)}{float(match.group(2)) * factor:g}"

    first_line = section.split("\n", 1)
    total = re.sub(r"^(\*D_NET \S+ )(\S+)", scaled, first_line[0])
    body = first_line[1]
    caps -= len(first_line[0]) + 1
    resistances = len(body) if resistances < 0 else resistances - len(first_line[0]) - 1
    body = body[:caps] + re.sub(r"^(\d+ \S+(?: \S+)? )(\S+)$", scaled, body[caps:resistances], flags=re.M) + body[resistances:]
    return text[:start] + total + "\n" + body + text[end:]


def gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.view)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("handoff fault: the layout has no single top cell")
    top = tops[0]
    if arguments.damage == "add-shape":
        layer, datatype = int(arguments.values[0]), int(arguments.values[1])
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in arguments.values[2:6])
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(x0, y0, x1, y1))
    else:
        top.name = arguments.values[0]
    layout.write(arguments.out)


DAMAGES = {
    "rename-pin": rename_pin,
    "close-band": close_band,
    "scale-arc": scale_arc,
    "shift-arc": shift_arc,
    "shift-edge": shift_edge,
    "drop-arc": drop_arc,
    "swap-rows": swap_rows,
    "rename-port": rename_port,
    "add-line": add_line,
    "scale-net": scale_net,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=sorted(DAMAGES) + ["add-shape", "rename-top"])
    parser.add_argument("values", nargs="*")
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.damage in ("add-shape", "rename-top"):
        gds(arguments)
        return
    text = text_of(arguments.view)
    damaged = DAMAGES[arguments.damage](arguments, text)
    if damaged == text:
        sys.exit(f"handoff fault: {arguments.damage} left {arguments.view} as it was")
    write(arguments.out, damaged)
    print(f"handoff fault: {arguments.damage} {' '.join(arguments.values)} in {arguments.out}")


main()
