"""Models of the RTL reference against a mutant, for a sequential proof.

Run by yosys -y, with TOP, GOLD_REF, MUTANT_REF, CELL_LIBS (the libraries that
hold the clock gate and the SRAMs), CHANGED (the registers that the change
may make differ, one a line), DEPTH and PROOF_DIR in the environment.

Each step of a model is one edge of clk. A clock gate becomes the enable of
the registers behind it, and a register of ring_clk takes its edge only in
steps where the new input ring_tick is high, which covers every order of the
edges of the slower ring clock. Both designs start with every register at
zero and take the same inputs. The blocks that the references leave as
boxes, the SRAMs among them, are cut out: their outputs are shared inputs
and their inputs are ports.

The registers and ports of the two designs are paired by name, the changed
registers aside. Pairs that follow from the pairs of the DEPTH cycles before
are proved here by induction, and they are merged. Writes PROOF_DIR/rest.aig,
whose output rises when a pair left over differs, for an unbounded check on
the merged model, and PROOF_DIR/base.aig, whose output rises when any pair
differs, for the first DEPTH cycles.
"""
import os

from pyosys import libyosys as ys

CLOCK_GATE = "\\ICGx1_ASAP7_75t_L"
FLOPS = ("$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce")


def run(design, command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name)


NAMES = iter(range(1 << 30))


def fresh():
    return ys.IdString(f"$proof${next(NAMES)}")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def aliases(module):
    """Canonical name of each bit, through the connections of the module."""
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    for left, right in module.connections():
        for a, b in zip(left.bits(), right.bits()):
            ka, kb = find(bit_key(a)), find(bit_key(b))
            if ka != kb:
                parent[ka] = kb
    return lambda sig: find(bit_key(sig.bits()[0]))


def enable_flops(module):
    """Move every register onto clk, with the clock gate or ring_tick as its enable."""
    canon = aliases(module)
    clk = canon(ys.SigSpec(module.wire(ident("\\clk"))))
    ring_wire = module.wire(ident("\\ring_clk"))
    ring_clk = canon(ys.SigSpec(ring_wire)) if ring_wire is not None else None
    tick = module.addWire(ident("\\ring_tick"))
    tick.port_input = True
    module.fixup_ports()

    # each gated clock: the clock it comes from and the enable sampled at that clock's edge
    gated = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() != CLOCK_GATE:
            continue
        base = canon(cell.getPort(ident("\\CLK")))
        enable = module.Or(fresh(), cell.getPort(ident("\\ENA")), cell.getPort(ident("\\SE")))
        if ring_clk is not None and base == ring_clk:
            enable = module.And(fresh(), enable, ys.SigSpec(tick))
        elif base != clk:
            raise SystemExit(f"clock gate {cell.name.str()} is not fed by clk or ring_clk")
        gated[canon(cell.getPort(ident("\\GCLK")))] = enable
        module.remove(cell)

    moved = 0
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if not kind.startswith("$") or not cell.hasPort(ident("\\CLK")):
            continue
        if kind not in FLOPS:
            raise SystemExit(f"register {cell.name.str()} of type {kind} is not handled")
        if not cell.getParam(ident("\\CLK_POLARITY")).as_bool():
            raise SystemExit(f"register {cell.name.str()} takes a falling edge")
        clock = canon(cell.getPort(ident("\\CLK")))
        if clock == clk:
            continue
        if ring_clk is not None and clock == ring_clk:
            enable = ys.SigSpec(tick)
        elif clock in gated:
            enable = gated[clock]
        else:
            raise SystemExit(f"register {cell.name.str()} has a clock that is not known")
        data = cell.getPort(ident("\\D"))
        held = cell.getPort(ident("\\Q"))
        cell.setPort(ident("\\D"), module.Mux(fresh(), held, data, enable))
        cell.setPort(ident("\\CLK"), ys.SigSpec(module.wire(ident("\\clk"))))
        moved += 1
    print(f"mutant models: {len(gated)} clock gates, {moved} registers moved onto clk")


def keep_register_names(module):
    """Hide every name but those of ports and registers, so that registers alone are paired."""
    outputs = set()
    for cell in module.cells_.values():
        if cell.type.str() in FLOPS:
            for bit in cell.getPort(ident("\\Q")).bits():
                outputs.add(bit_key(bit))
    for wire in list(module.wires_.values()):
        name = wire.name.str()
        if not name.startswith("\\") or wire.port_input or wire.port_output:
            continue
        if all(bit_key(bit) in outputs for bit in ys.SigSpec(wire).bits()):
            continue
        module.rename(wire, fresh())


def load(design, path, name):
    boxes = path + ".boxes"
    if os.path.getsize(boxes) > 0:
        run(design, f"read_verilog {boxes}")
    run(design, f"read_verilog -icells {path}")
    run(design, f"hierarchy -top {os.environ['TOP']}")
    run(design, "proc")
    run(design, "flatten")
    cut = ["t:fakeram_*"]
    for line in open(boxes):
        words = line.split()
        if words[:1] == ["module"]:
            cut.append("t:" + words[1].split("(")[0])
    run(design, "expose -evert " + " ".join(cut))
    # numbered names differ between the two references, so they are not paired
    run(design, "rename -hide w:_*_ c:_*_")
    module = design.module(ident("\\" + os.environ["TOP"]))
    enable_flops(module)
    keep_register_names(module)
    run(design, f"rename {os.environ['TOP']} {name}")
    run(design, f"design -stash {name}")


def compare(design, name, merge):
    """Turn the pairs left in the points module into one output, and write it as AIGER."""
    run(design, "design -load points")
    if merge:
        run(design, f"equiv_simple -seq {os.environ['DEPTH']}")
        run(design, f"equiv_induct -seq {os.environ['DEPTH']}")
        run(design, "equiv_remove")
        run(design, f"tee -q -o {os.environ['PROOF_DIR']}/induction.txt equiv_status")
    module = design.module(ident("\\points"))
    differ = []
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$equiv":
            continue
        gold, mutant = cell.getPort(ident("\\A")), cell.getPort(ident("\\B"))
        differ.append(module.Xor(fresh(), gold, mutant))
        module.connect(cell.getPort(ident("\\Y")), gold)
        module.remove(cell)
    for wire in list(module.wires_.values()):
        wire.port_output = False
    trigger = module.addWire(ident("\\trigger"))
    trigger.port_output = True
    module.fixup_ports()
    if differ:
        any_pair = differ[0]
        for more in differ[1:]:
            any_pair = module.Or(fresh(), any_pair, more)
        module.connect(ys.SigSpec(trigger), module.ReduceOr(fresh(), any_pair))
    else:
        module.connect(ys.SigSpec(trigger), ys.SigSpec(0, 1))
    print(f"mutant models: {name}, {len(differ)} pairs")
    run(design, "opt_clean")
    run(design, "techmap")
    run(design, "setundef -zero")
    run(design, "opt -fast")
    run(design, "aigmap")
    run(design, f"write_aiger -zinit {os.environ['PROOF_DIR']}/{name}.aig")


design = ys.Design()
for name, path in (("gold", os.environ["GOLD_REF"]), ("mutant", os.environ["MUTANT_REF"])):
    for lib in os.environ["CELL_LIBS"].split():
        run(design, f"read_liberty -lib {lib}")
    load(design, path, name)
run(design, "design -copy-from gold -as gold gold")
run(design, "design -copy-from mutant -as mutant mutant")
run(design, f"equiv_make -blacklist {os.environ['CHANGED']} gold mutant points")
run(design, "hierarchy -top points")
run(design, "setundef -undriven -zero")
run(design, "setundef -zero")
run(design, "formalff -clk2ff")
run(design, "setundef -zero -init")
run(design, "design -save points")
compare(design, "base", merge=False)
compare(design, "rest", merge=True)
