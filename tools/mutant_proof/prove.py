import json
import os
import re

from pyosys import libyosys as ys

ID = ys.IdString
TOP = os.environ["TOP"]
WORK = os.environ["WORK"]
RESET_STEPS = int(os.environ.get("RESET_STEPS", "16"))
STEP_BITS = 6

serial = [0]


def fresh():
    serial[0] += 1
    return ID(f"$mutant_proof${os.environ['STAGE']}${serial[0]}")


def run(design, command):
    ys.run_pass(command, design)


def sig(module, name):
    wire = module.wire(ID("\\" + name))
    if wire is None:
        raise SystemExit(f"no wire {name} in {module.name.str()}")
    return ys.SigSpec(wire)


def const(value, width=1):
    return ys.SigSpec(ys.Const(value, width))


def add_port(module, name, width=1, output=False):
    wire = module.addWire(ID("\\" + name), width)
    if output:
        wire.port_output = True
    else:
        wire.port_input = True
    return ys.SigSpec(wire)


def drop_port(module, name):
    wire = module.wire(ID("\\" + name))
    wire.port_input = False
    wire.port_output = False


def ports(module):
    inputs, outputs = {}, {}
    for port in module.ports:
        wire = module.wire(port)
        (inputs if wire.port_input else outputs)[port.str()[1:]] = wire.width
    return inputs, outputs


def label(signal):
    parts = []
    for bit in signal.bits():
        name = bit.wire.name.str()[1:] if bit.wire else "const"
        if parts and parts[-1][0] == name and parts[-1][2] == bit.offset - 1:
            parts[-1][2] = bit.offset
        else:
            parts.append([name, bit.offset, bit.offset])
    return ",".join(f"{name}[{high}:{low}]" for name, low, high in parts)


# BIT ALIASES
# Flattening leaves plain connections between nets, so clock nets are compared
# through a union of the bits that each connection joins.
class Aliases:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(self.key(a), self.key(b))

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def root(self, signal):
        return self.find(self.key(signal.bits()[0]))


# LEMMAS
# A monitor register is added before the clock conversion, so it is converted with the rest.
class StallPushLemma:
    """No beat reaches O2 while the stall flop is set."""

    conditional = None

    def monitor(self, module):
        pass

    def hold(self, module):
        beat = sig(module, "u_core.u_pred_out.o2_beat")
        stall = sig(module, "u_core.u_pred_out.stall_q")
        return module.Not(fresh(), module.And(fresh(), beat, stall))


class LaneLoadLemma:
    """Every edge of the lane clock that loads the H2 registers of lane 2 comes right
    after an edge that loaded its H1 registers."""

    lane = "u_core.g_stream.g_hlane[2].u_hfilter.u_lane."
    flag = "lemma.h1_loaded"
    conditional = (r"^u_core\.g_stream\.g_hlane\[2\]\.u_hfilter\.u_lane\.g_tap\[\d\]\.", flag)

    def monitor(self, module):
        flag = add_port(module, self.flag, output=True)
        module.addDff(fresh(), sig(module, "u_core.hlane_clk"), sig(module, self.lane + "h1_valid"), flag)

    def hold(self, module):
        edge = module.And(fresh(), sig(module, "tick_clk"), sig(module, "u_core.hlane_clk"))
        load = module.And(fresh(), edge, sig(module, self.lane + "h2_valid"))
        return module.Or(fresh(), module.Not(fresh(), load), sig(module, self.flag))


LEMMAS = {"stall_push": StallPushLemma, "lane_load": LaneLoadLemma}


def lemma():
    name = os.environ.get("LEMMA", "")
    return LEMMAS[name]() if name else None


# ELABORATION
# Clock gates become enables, and every flip-flop moves to one step clock, loading in a
# step where its own clock ticks. SRAM read data becomes an input that both sides share.
def elaborate(folder, rule, output):
    with open(os.path.join(folder, os.environ["DESIGN_JSON"])) as handle:
        files = json.load(handle)["files"]
    design = ys.Design()
    run(design, "read_liberty -lib " + os.environ["CELL_LIBRARY"])
    run(design, "read_verilog -lib " + os.environ["MACRO_FILES"])
    sources = " ".join(os.path.join(folder, name) for name in files)
    run(design, f"read_slang --top {TOP} --ignore-assertions --ignore-timing {sources}")
    run(design, f"hierarchy -top {TOP}")
    run(design, "proc")
    run(design, "flatten")
    run(design, "memory")
    run(design, "opt_clean")
    run(design, "dffunmap")
    run(design, "setundef -zero -undriven")
    run(design, "opt_clean")
    module = design.top_module()
    if rule:
        rule.monitor(module)

    aliases = Aliases(module)
    clk = aliases.root(sig(module, "clk"))
    hclk = aliases.root(sig(module, "hclk"))
    tick = {clk: add_port(module, "tick_clk"), hclk: add_port(module, "tick_hclk")}
    powerup = add_port(module, "powerup")
    step_clock = add_port(module, "step_clock")

    gates = {}
    for cell in list(module.cells_.values()):
        if not cell.type.str().startswith("\\ICG"):
            continue
        root = aliases.root(cell.getPort(ID("\\CLK")))
        if root not in tick:
            raise SystemExit(f"{cell.name.str()}: clock gate on an unknown clock")
        enable = module.Or(fresh(), cell.getPort(ID("\\ENA")), cell.getPort(ID("\\SE")))
        gated = cell.getPort(ID("\\GCLK"))
        gates[aliases.root(gated)] = (root, enable)
        module.remove(cell)
        module.connect(gated, enable)

    counts = {"gated": 0, "clk": 0, "hclk": 0, "bits": 0}
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$dff":
            continue
        if cell.getParam(ID("\\CLK_POLARITY")).as_int() != 1:
            raise SystemExit(f"{cell.name.str()}: falling-edge flip-flop")
        root = aliases.root(cell.getPort(ID("\\CLK")))
        if root in gates:
            root, enable = gates[root]
            update = module.And(fresh(), tick[root], enable)
            counts["gated"] += 1
        elif root in tick:
            update = tick[root]
            counts["clk" if root == clk else "hclk"] += 1
        else:
            raise SystemExit(f"{cell.name.str()}: clock is neither clk, hclk nor a gate")
        state = cell.getPort(ID("\\Q"))
        counts["bits"] += state.size()
        held = module.Mux(fresh(), state, cell.getPort(ID("\\D")), update)
        start = add_port(module, "pu." + label(state), state.size())
        cell.setPort(ID("\\D"), module.Mux(fresh(), held, start, powerup))
        cell.setPort(ID("\\CLK"), step_clock)

    macros = 0
    for cell in list(module.cells_.values()):
        kind = design.module(cell.type)
        if kind is None or not kind.get_blackbox_attribute():
            continue
        for port, signal in cell.connections().items():
            name = cell.name.str()[1:] + "." + port.str()[1:]
            if kind.wire(port).port_output:
                module.connect(signal, add_port(module, name, signal.size()))
            else:
                module.connect(add_port(module, name, signal.size(), output=True), signal)
        module.remove(cell)
        macros += 1

    if rule:
        module.connect(add_port(module, "lemma_hold", output=True), rule.hold(module))
    module.fixup_ports()
    print(f"{folder}: flip-flops {counts}, macros {macros}, clock gates {len(gates)}")
    run(design, "opt_clean")
    run(design, f"select {TOP}")
    run(design, f"write_rtlil -selected {output}")


def load(*sides):
    design = ys.Design()
    for side in sides:
        run(design, f"read_rtlil {WORK}/{side}.il")
        run(design, f"rename {TOP} {side}")
    return design


def write_aiger(design, name):
    path = os.path.join(WORK, name)
    run(design, "flatten")
    run(design, "opt_clean")
    run(design, "techmap")
    run(design, "opt -fast -nodffe -nosdff")
    run(design, "dffunmap")
    run(design, "setundef -init -zero")
    run(design, "aigmap")
    run(design, "opt_clean")
    run(design, "stat")
    run(design, f"write_aiger -map {path}.aim {path}.aig")


# RESET SEQUENCE
# Step 0 loads the power-up values, and steps 1 to RESET_STEPS hold both resets low with
# both clocks ticking. Every later input is free.
def reset_sequence(module, target, follow=None):
    step_clock = sig(module, "step_clock")
    last = RESET_STEPS + 1
    step = ys.SigSpec(module.addWire(ID("\\proof_step"), STEP_BITS))
    increment = module.Add(fresh(), step, const(1, STEP_BITS))
    at_last = module.Eq(fresh(), step, const(last, STEP_BITS))
    module.addDff(fresh(), step_clock, module.Mux(fresh(), increment, step, at_last), step)
    for name in ("powerup", "scan_en", "scan_mode"):
        drop_port(module, name)
    module.connect(sig(module, "powerup"), module.Eq(fresh(), step, const(0, STEP_BITS)))
    module.connect(sig(module, "scan_en"), const(0))
    module.connect(sig(module, "scan_mode"), const(0))
    if follow is not None:
        module.connect(follow, module.Not(fresh(), at_last))

    in_reset = module.And(fresh(), module.Ne(fresh(), step, const(0, STEP_BITS)),
                          module.Le(fresh(), step, const(RESET_STEPS, STEP_BITS)))
    resets_low = module.And(fresh(), module.Not(fresh(), sig(module, "rst_n")), module.Not(fresh(), sig(module, "hresetn")))
    ticking = module.And(fresh(), sig(module, "tick_clk"), sig(module, "tick_hclk"))
    kept = module.Or(fresh(), module.Not(fresh(), in_reset), module.And(fresh(), resets_low, ticking))
    broken = ys.SigSpec(module.addWire(ID("\\proof_reset_broken"), 1))
    module.addDff(fresh(), step_clock, module.Or(fresh(), broken, module.Not(fresh(), kept)), broken)

    _, outputs = ports(module)
    for name in outputs:
        drop_port(module, name)
    bad = add_port(module, "bad", output=True)
    valid = module.And(fresh(), module.Not(fresh(), broken), kept)
    module.connect(bad, module.And(fresh(), valid, module.And(fresh(), at_last, target)))
    module.fixup_ports()


def lemma_stage():
    design = load("gold")
    module = design.module(ID("\\gold"))
    reset_sequence(module, module.Not(fresh(), sig(module, "lemma_hold")))
    write_aiger(design, "lemma")


# COVER
# Terms are joined by &, with ! for a 0 and edge for an edge of the lane clock.
def cover_stage():
    design = load("gold")
    module = design.module(ID("\\gold"))
    value = const(1)
    for term in os.environ["COVER"].split("&"):
        term = term.strip()
        if term == "edge":
            signal = module.And(fresh(), sig(module, "tick_clk"), sig(module, "u_core.hlane_clk"))
        elif term.startswith("!"):
            signal = module.Not(fresh(), sig(module, term[1:]))
        else:
            signal = sig(module, term)
        value = module.And(fresh(), value, signal)
    reset_sequence(module, value)
    write_aiger(design, "cover")


# PRODUCT OF THE TWO DESIGNS
def product(design, top, own_inputs=()):
    gold = design.module(ID("\\gold"))
    gate = design.module(ID("\\gate"))
    gold_in, gold_out = ports(gold)
    gate_in, gate_out = ports(gate)
    gold_cell = top.addCell(ID("\\u_gold"), ID("\\gold"))
    gate_cell = top.addCell(ID("\\u_gate"), ID("\\gate"))
    shared = {}
    for name, width in sorted(set(gold_in.items()) | set(gate_in.items())):
        shared[name] = add_port(top, name, width)
    for name in gold_in:
        gold_cell.setPort(ID("\\" + name), shared[name])
    own = {}
    for name, width in gate_in.items():
        if name in own_inputs:
            own[name] = add_port(top, "gate." + name, width)
            gate_cell.setPort(ID("\\" + name), own[name])
        else:
            gate_cell.setPort(ID("\\" + name), shared[name])
    values = {}
    for side, cell, outputs in (("gold", gold_cell, gold_out), ("gate", gate_cell, gate_out)):
        for name, width in outputs.items():
            values[side, name] = ys.SigSpec(top.addWire(fresh(), width))
            cell.setPort(ID("\\" + name), values[side, name])
    lemma_outputs = {name for name in gold_out if name == "lemma_hold" or name.startswith(("lemma.", "next.lemma."))}
    only_gold = sorted(set(gold_out) - set(gate_out) - lemma_outputs)
    only_gate = sorted(set(gate_out) - set(gold_out))
    if only_gold or only_gate:
        print(f"outputs of one side only: {only_gold[:8]} {only_gate[:8]}")
    compared = sorted((set(gold_out) & set(gate_out)) - lemma_outputs)
    print(f"inputs {len(shared)}, own inputs of the mutated side {len(own)}, compared outputs {len(compared)}")
    return shared, own, values, compared


# STEP PROOF
# The conditional registers of the mutated side have present-state inputs of their own,
# equal to the unmodified side's while the monitor bit is set.
def evert(module):
    for cell in list(module.cells_.values()):
        if cell.type.str() != "$dff":
            continue
        state = cell.getPort(ID("\\Q"))
        name = label(state)
        module.connect(state, add_port(module, "state." + name, state.size()))
        module.connect(add_port(module, "next." + name, state.size(), output=True), cell.getPort(ID("\\D")))
        module.remove(cell)
    for name in ("powerup", "scan_en", "scan_mode"):
        drop_port(module, name)
        module.connect(sig(module, name), const(0))
    module.fixup_ports()


def step_stage():
    rule = lemma()
    design = load("gold", "gate")
    for side in ("gold", "gate"):
        evert(design.module(ID("\\" + side)))
    run(design, "opt_clean")
    pattern, flag = (re.compile(rule.conditional[0]), rule.conditional[1]) if rule and rule.conditional else (None, None)
    gate_in, _ = ports(design.module(ID("\\gate")))
    conditional = {name for name in gate_in if pattern and name.startswith("state.") and pattern.search(name[6:])}

    top = design.addModule(ID("\\step"))
    shared, own, values, compared = product(design, top, conditional)
    agreed = const(1)
    if pattern:
        flag_now = [name for name in shared if name.startswith("state." + flag)]
        flag_next = [name for (side, name) in values if side == "gold" and name.startswith("next." + flag)]
        if len(flag_now) != 1 or len(flag_next) != 1:
            raise SystemExit(f"monitor {flag} not found once")
        flag_now = shared[flag_now[0]]
        flag_next = values["gold", flag_next[0]]
        for name, value in own.items():
            same = top.Eq(fresh(), value, shared[name])
            agreed = top.And(fresh(), agreed, top.Or(fresh(), top.Not(fresh(), flag_now), same))
    print(f"conditional registers: {len(conditional)}")

    differ = const(0)
    for name in compared:
        unequal = top.Ne(fresh(), values["gold", name], values["gate", name])
        if pattern and name.startswith("next.") and pattern.search(name[5:]):
            unequal = top.And(fresh(), unequal, flag_next)
        differ = top.Or(fresh(), differ, unequal)
    hold = values["gold", "lemma_hold"] if rule else const(1)
    bad = add_port(top, "bad", output=True)
    top.connect(bad, top.And(fresh(), top.And(fresh(), hold, agreed), differ))
    top.fixup_ports()
    run(design, "hierarchy -top step")
    write_aiger(design, "step")


# SEARCH FOR A DIFFERENCE
# The mutated side copies the unmodified side's next state until the reset ends, so both
# leave the reset in one state.
def search_stage():
    design = load("gold", "gate")
    top = design.addModule(ID("\\search"))
    shared, _, values, compared = product(design, top)
    differ = const(0)
    for name in compared:
        differ = top.Or(fresh(), differ, top.Ne(fresh(), values["gold", name], values["gate", name]))
    follow = ys.SigSpec(top.addWire(ID("\\proof_follow"), 1))
    run(design, "hierarchy -top search")
    run(design, "flatten")
    flops = {}
    for cell in top.cells_.values():
        if cell.type.str() == "$dff":
            side, name = label(cell.getPort(ID("\\Q"))).split(".", 1)
            flops[side, re.sub(r"(^|,)u_(gold|gate)\.", r"\1", name)] = cell
    followed = 0
    for (side, name), cell in flops.items():
        if side == "u_gate" and ("u_gold", name) in flops:
            leader = flops["u_gold", name].getPort(ID("\\D"))
            cell.setPort(ID("\\D"), top.Mux(fresh(), cell.getPort(ID("\\D")), leader, follow))
            followed += 1
    print(f"flip-flops that follow during the reset: {followed} of {sum(1 for s, _ in flops if s == 'u_gate')}")
    reset_sequence(top, differ, follow)
    write_aiger(design, "search")


def main():
    stage = os.environ["STAGE"]
    if stage == "elaborate":
        elaborate(os.environ["GOLD"], lemma(), f"{WORK}/gold.il")
        if os.environ.get("GATE"):
            elaborate(os.environ["GATE"], None, f"{WORK}/gate.il")
    elif stage == "lemma":
        lemma_stage()
    elif stage == "cover":
        cover_stage()
    elif stage == "step":
        step_stage()
    elif stage == "search":
        search_stage()
    else:
        raise SystemExit(f"unknown stage {stage}")


main()
