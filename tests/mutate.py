#!/usr/bin/env python3
"""Write a copy of the RTL with one line changed, as listed in tests/mutants.txt.

usage: mutate.py LIST NAME FOLDER

FOLDER receives rtl/, files.f, and the unit of the proof: top.txt, the
module; params.txt, its parameters, one NAME=VALUE a line; cut.txt, the
blocks left out of it, one a line; changed.txt, the registers that the
change may leave different, one a line. The line must read exactly as the
list gives it, so that a change of the RTL stops the copy instead of moving
the mutant.
"""
import pathlib
import shutil
import sys


def read_list(path):
    changes = {}
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if len(fields) != 8:
            sys.exit(f"{path}:{number}: expected 8 fields split by tabs, found {len(fields)}")
        name, place, old, new, top, params, cut, changed = fields
        file, _, line = place.rpartition(":")
        if name in changes or not file or not line.isdigit():
            sys.exit(f"{path}:{number}: repeated name or place not FILE:LINE")
        unit = tuple([] if field.strip() == "-" else field.split() for field in (params, cut, changed))
        unit = (top.strip(),) + unit
        changes[name] = (file, int(line), old.strip(), new.strip(), unit)
    return changes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    changes = read_list(sys.argv[1])
    name, folder = sys.argv[2], pathlib.Path(sys.argv[3])
    if name not in changes:
        sys.exit(f"no mutant named {name} in {sys.argv[1]}; known: {', '.join(changes)}")
    file, line, old, new, (top, params, cut, changed) = changes[name]

    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree("rtl", rtl)
    target = folder / file
    lines = target.read_text().splitlines(keepends=True)
    if line > len(lines) or lines[line - 1].strip() != old:
        found = lines[line - 1].strip() if line <= len(lines) else "past the end"
        sys.exit(f"{file}:{line} reads '{found}', the list expects '{old}'")
    indent = lines[line - 1][: len(lines[line - 1]) - len(lines[line - 1].lstrip())]
    lines[line - 1] = indent + new + "\n"
    target.write_text("".join(lines))

    sources = [str(folder / entry) for entry in pathlib.Path("rtl/files.f").read_text().split()]
    (folder / "files.f").write_text("\n".join(sources) + "\n")
    (folder / "top.txt").write_text(top + "\n")
    (folder / "params.txt").write_text("".join(p + "\n" for p in params))
    (folder / "cut.txt").write_text("".join(c + "\n" for c in cut))
    (folder / "changed.txt").write_text("".join(c + "\n" for c in changed))
    print(f"{name}: {file}:{line}: '{old}' -> '{new}'")


if __name__ == "__main__":
    main()
