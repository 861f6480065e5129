#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict


class Undecided(Exception):
    pass


# TERNARY LOGIC
# None is an unknown value.
def t_not(a):
    return None if a is None else 1 - a


def t_and(*values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else None


def t_or(*values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else None


def t_xor(a, b):
    return None if a is None or b is None else a ^ b


def t_mux(a, b, select):
    if select == 0:
        return a
    if select == 1:
        return b
    return a if a == b else None


def active(value, level):
    return None if value is None else int(value == level)


GATES = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: t_not(p["A"]),
    "$_AND_": lambda p: t_and(p["A"], p["B"]),
    "$_NAND_": lambda p: t_not(t_and(p["A"], p["B"])),
    "$_OR_": lambda p: t_or(p["A"], p["B"]),
    "$_NOR_": lambda p: t_not(t_or(p["A"], p["B"])),
    "$_XOR_": lambda p: t_xor(p["A"], p["B"]),
    "$_XNOR_": lambda p: t_not(t_xor(p["A"], p["B"])),
    "$_ANDNOT_": lambda p: t_and(p["A"], t_not(p["B"])),
    "$_ORNOT_": lambda p: t_or(p["A"], t_not(p["B"])),
    "$_MUX_": lambda p: t_mux(p["A"], p["B"], p["S"]),
    "$_NMUX_": lambda p: t_not(t_mux(p["A"], p["B"], p["S"])),
    "$_AOI3_": lambda p: t_not(t_or(t_and(p["A"], p["B"]), p["C"])),
    "$_OAI3_": lambda p: t_not(t_and(t_or(p["A"], p["B"]), p["C"])),
    "$_AOI4_": lambda p: t_not(t_or(t_and(p["A"], p["B"]), t_and(p["C"], p["D"]))),
    "$_OAI4_": lambda p: t_not(t_and(t_or(p["A"], p["B"]), t_or(p["C"], p["D"]))),
}

CONSTANTS = {"0": 0, "1": 1, "x": None, "z": None}

# Flop types after techmap, with the meaning of their polarity letters after the clock's.
FLOP_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$")
FLOP_LETTERS = {
    ("DFF", 1): "", ("DFF", 3): "RV", ("DFFE", 2): "E", ("DFFE", 4): "RVE",
    ("SDFF", 3): "rV", ("SDFFE", 4): "rVE", ("SDFFCE", 4): "rVE",
    ("DFFSR", 3): "SR", ("DFFSRE", 4): "SRE",
}


class Flop:
    def __init__(self, cell, kind, letters, connections):
        self.cell = cell
        self.clock = connections["C"][0]
        self.d = connections["D"][0]
        self.q = connections["Q"][0]
        self.enable = None
        self.sync_reset = None
        self.sync_reset_needs_enable = kind == "SDFFCE"
        self.async_controls = []
        meaning = FLOP_LETTERS.get((kind, len(letters)))
        if meaning is None:
            raise Undecided(f"flop type {kind}_{letters} of {cell} is not supported")
        levels = dict(zip(meaning, letters[1:]))
        value = int(levels.get("V", "0"))
        if "E" in levels:
            self.enable = (connections["E"][0], int(levels["E"] == "P"))
        if "r" in levels:
            self.sync_reset = (connections["R"][0], int(levels["r"] == "P"), value)
        if "R" in levels:
            self.async_controls.append((connections["R"][0], int(levels["R"] == "P"), value))
        if "S" in levels:
            self.async_controls.append((connections["S"][0], int(levels["S"] == "P"), 1))


class Netlist:
    def __init__(self, module, boxes, copies):
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.flops = {}
        self.clock_gates = {}
        self.boxes = {}
        self.output_bits = set()
        self.port_bits = {}

        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, str):
                    continue
                if port["direction"] == "input":
                    self.set_driver(bit, ("port", name))
                    self.port_bits.setdefault(name, []).append(bit)
                elif port["direction"] == "output":
                    self.output_bits.add(bit)
                else:
                    raise Undecided(f"port {name} is {port['direction']}")

        for cell, content in module["cells"].items():
            kind = content["type"]
            connections = content["connections"]
            directions = content.get("port_directions", {})
            if kind == "$scopeinfo":
                continue
            flop = FLOP_TYPE.match(kind)
            if kind in GATES:
                self.gates[cell] = (kind, {port: bits[0] for port, bits in connections.items()})
            elif flop:
                self.flops[cell] = Flop(cell, flop.group(1), flop.group(2), connections)
            elif kind.startswith("$"):
                raise Undecided(f"cell {cell} of type {kind} is not supported")
            elif "CLK" in connections and "GCLK" in connections:
                # An ASAP7 clock gate passes its clock while any enable input (ENA, SE) is high
                self.clock_gates[cell] = {
                    "clock": connections["CLK"][0],
                    "enables": [connections[port][0] for port, direction in directions.items()
                                if direction == "input" and port != "CLK"],
                }
            elif kind in boxes:
                self.boxes[cell] = kind
            else:
                raise Undecided(f"instance {cell} of {kind} is neither a clock gate nor a named black box")
            for port, bits in connections.items():
                direction = directions.get(port)
                if direction is None:
                    raise Undecided(f"port {port} of {cell} ({kind}) has no direction")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.set_driver(bit, ("cell", cell, port))
                    else:
                        self.loads[bit].append((cell, port, index))

        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name") or "$" in name:
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names[bit].append((name not in copies, label.count("."), -len(label), label))

    def set_driver(self, bit, driver):
        if bit in self.driver:
            raise Undecided(f"net bit {bit} has two drivers")
        self.driver[bit] = driver

    # A net is named after its own declaration rather than a port that copies it, else its most local name
    def name(self, bit):
        labels = self.names.get(bit)
        return max(labels)[3] if labels else f"net bit {bit}"

    def gate_of(self, bit):
        driver = self.driver.get(bit)
        if driver and driver[0] == "cell" and driver[1] in self.gates:
            return self.gates[driver[1]]
        return None

    # The clock root port and the clock gates between it and the flop
    def clock_path(self, flop):
        bit = flop.clock
        gates = []
        for _ in range(64):
            driver = self.driver.get(bit)
            if driver is None:
                break
            if driver[0] == "port":
                return driver[1], gates
            gate = self.gate_of(bit)
            if gate and gate[0] in ("$_BUF_", "$_NOT_"):
                bit = gate[1]["A"]
            elif driver[1] in self.clock_gates:
                gates.append(driver[1])
                bit = self.clock_gates[driver[1]]["clock"]
            else:
                break
        raise Undecided(f"the clock of {self.name(flop.q)} does not trace to a port")

    # Input ports that reach BITS through gates
    def origins(self, bits):
        ports = set()
        seen = set()
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                ports.add(driver[1])
            elif driver[1] in self.gates:
                stack.extend(value for port, value in self.gates[driver[1]][1].items()
                             if port != "Y" and not isinstance(value, str))
        return ports

    # Net bits that SOURCE reaches through gates alone
    def reach(self, source):
        reached = {source}
        stack = [source]
        while stack:
            bit = stack.pop()
            for cell, port, _ in self.loads.get(bit, ()):
                if cell in self.gates:
                    output = self.gates[cell][1]["Y"]
                    if output not in reached:
                        reached.add(output)
                        stack.append(output)
        return reached


class Evaluator:
    def __init__(self, netlist, known):
        self.netlist = netlist
        self.memo = dict(known)

    def value(self, bit):
        if isinstance(bit, str):
            return CONSTANTS[bit]
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            gate = self.netlist.gate_of(current)
            if gate is None:
                self.memo[current] = None
                continue
            kind, pins = gate
            inputs = {port: value for port, value in pins.items() if port != "Y"}
            if expanded:
                values = {port: CONSTANTS[value] if isinstance(value, str) else self.memo[value]
                          for port, value in inputs.items()}
                self.memo[current] = GATES[kind](values)
                open_bits.discard(current)
                continue
            open_bits.add(current)
            stack.append((current, True))
            for value in inputs.values():
                if not isinstance(value, str) and value not in self.memo:
                    if value in open_bits:
                        raise Undecided(f"combinational loop through {self.netlist.name(value)}")
                    stack.append((value, False))
        return self.memo[bit]

    # The flop's value after its next clock edge, with the flop's present value in the memo
    def next_state(self, flop, clock_gates):
        held = self.value(flop.q)
        opened = t_and(1, *[t_or(*[self.value(bit) for bit in self.netlist.clock_gates[gate]["enables"]])
                            for gate in clock_gates])
        enabled = active(self.value(flop.enable[0]), flop.enable[1]) if flop.enable else 1
        loaded = t_mux(held, self.value(flop.d), enabled)
        if flop.sync_reset:
            reset = active(self.value(flop.sync_reset[0]), flop.sync_reset[1])
            if flop.sync_reset_needs_enable:
                reset = t_and(reset, enabled)
            loaded = t_mux(loaded, flop.sync_reset[2], reset)
        state = t_mux(held, loaded, opened)
        for bit, level, value in flop.async_controls:
            state = t_mux(state, value, active(self.value(bit), level))
        return state


# Every flop's value while the reset pins are held at LEVELS, from an unknown start. The values
# only ever become more defined, so the loop ends once a step changes nothing.
def settle(netlist, clock_gates, levels):
    state = {}
    edges = {}
    for edge in range(1, len(netlist.flops) + 2):
        evaluator = Evaluator(netlist, {**levels, **state})
        following = {}
        for cell, flop in netlist.flops.items():
            value = evaluator.next_state(flop, clock_gates[cell])
            if value is not None:
                following[flop.q] = value
        if following == state:
            return state, edges, evaluator
        for bit in following:
            edges.setdefault(bit, edge)
        state = following
    raise Undecided("the reset simulation did not settle")


def run_yosys(arguments, work):
    if arguments.design:
        with open(arguments.design) as handle:
            design = json.load(handle)
        top = design["top"]
        files = design["files"]
        includes = design.get("inc") or []
        defines = design.get("defines") or []
        if design.get("language") not in (None, "systemverilog", "verilog"):
            raise Undecided(f"{arguments.design} names language {design['language']}")
    else:
        top = arguments.top
        files = arguments.files
        includes = []
        defines = []
    if not top or not files:
        raise Undecided("no top or no files given")
    for path in files + arguments.liberty:
        if not os.path.isfile(path):
            raise Undecided(f"{path} does not exist")

    slang = ["read_slang", "--ignore-assertions", "--top", top]
    slang += [f"-I{path}" for path in includes]
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    slang += [f"-D{entry}" for entry in defines]
    for box in arguments.blackbox:
        slang += ["--blackboxed-module", box.split(":")[0]]
    slang += files

    hierarchy = os.path.join(work, "hierarchy.json")
    netlist = os.path.join(work, "netlist.json")
    script = [f"read_liberty -lib {path}" for path in arguments.liberty]
    # Flops are kept apart, since two equal flops can still decide apart
    flops = " ".join(f"t:${kind}" for kind in ("dff", "dffe", "adff", "adffe", "sdff", "sdffe", "sdffce",
                                                 "dffsr", "dffsre", "aldff", "aldffe"))
    script += [" ".join(slang), f"hierarchy -top {top}", f"write_json {hierarchy}", "proc",
               f"setattr -set keep 1 {flops}", "flatten", "opt_clean", "memory", "opt", "techmap", "opt -fast",
               f"write_json {netlist}"]
    with open(os.path.join(work, "yosys.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, "yosys.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        errors = [line for line in open(log) if "error" in line.lower()][:10]
        raise Undecided(f"Yosys stopped ({log}): " + " ".join(line.strip() for line in errors))
    with open(hierarchy) as handle:
        modules = json.load(handle)["modules"]
    with open(netlist) as handle:
        return top, json.load(handle), copied_names(modules[top])


# Names that the elaborated design gives to a copy of another net, such as a port of an instance
def copied_names(module):
    copies = set()
    for content in module["cells"].values():
        if content["type"] == "$buf":
            copies.update(bit for bit in content["connections"]["Y"] if not isinstance(bit, str))
    return {name for name, net in module["netnames"].items()
            if net["bits"] and all(bit in copies for bit in net["bits"])}


def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    top, data, copies = run_yosys(arguments, arguments.work)
    boxes = {}
    for entry in arguments.blackbox:
        module, _, reset = entry.partition(":")
        definition = data["modules"].get(module)
        if definition is None or not definition.get("attributes", {}).get("blackbox"):
            raise Undecided(f"{module} is not a black box in the netlist")
        if reset not in definition["ports"] or definition["ports"][reset]["direction"] != "input":
            raise Undecided(f"{module} has no reset input {reset}")
        boxes[module] = reset
    netlist = Netlist(data["modules"][top], boxes, copies)
    print(f"design {top}: {len(netlist.flops)} flops, {len(netlist.clock_gates)} clock gates and "
          f"{len(netlist.gates)} gates after Yosys techmap")
    for module, reset in boxes.items():
        count = sum(1 for kind in netlist.boxes.values() if kind == module)
        print(f"black box {module} ({count} instances): it has one clock and one synchronous reset ({reset}, "
              f"active high), so each of its inputs counts as a flop that settles when {reset} settles high")

    # RESET PINS
    # A reset pin drives an asynchronous set or reset through gates. It is asserted at the level that
    # asserts every flop it reaches that way.
    async_flops = defaultdict(list)
    for flop in netlist.flops.values():
        if flop.async_controls:
            for port in netlist.origins([control[0] for control in flop.async_controls]):
                async_flops[port].append(flop)
    pins = {}
    for pin, flops in sorted(async_flops.items()):
        bits = netlist.port_bits[pin]
        if len(bits) != 1:
            raise Undecided(f"reset pin {pin} has {len(bits)} bits")
        levels = []
        for level in (0, 1):
            evaluator = Evaluator(netlist, {bits[0]: level})
            if all(any(active(evaluator.value(bit), polarity) == 1 for bit, polarity, _ in flop.async_controls)
                   for flop in flops):
                levels.append(level)
        if len(levels) != 1:
            raise Undecided(f"no single level of {pin} asserts all {len(flops)} flops that it resets")
        pins[pin] = (bits[0], levels[0], flops)
        print(f"reset pin {pin}: asserted {'low' if levels[0] == 0 else 'high'}, sets "
              + ", ".join(sorted(netlist.name(flop.q) for flop in flops)) + " asynchronously")
    if not pins:
        print("no flop has an asynchronous set or reset")

    # CAPTURE POINTS
    # A flop captures through every input that decides its next value, and through the enables of
    # the clock gates on its clock. Yosys takes a mux to a constant for a synchronous reset, so
    # that input can carry a data qualifier too.
    domains = defaultdict(int)
    clock_gates = {}
    points = []
    for cell, flop in netlist.flops.items():
        domain, gates = netlist.clock_path(flop)
        domains[domain] += 1
        clock_gates[cell] = gates
        roots = [("D", flop.d)]
        if flop.enable:
            roots.append(("enable", flop.enable[0]))
        if flop.sync_reset:
            roots.append(("reset input as Yosys infers it", flop.sync_reset[0]))
        roots += [("asynchronous set or reset", control[0]) for control in flop.async_controls]
        roots += [(f"enable of clock gate {gate}", bit) for gate in gates
                  for bit in netlist.clock_gates[gate]["enables"]]
        points.append((netlist.name(flop.q), domain, flop.q, roots, None))
    for cell, module in sorted(netlist.boxes.items()):
        connections = data["modules"][top]["cells"][cell]["connections"]
        directions = data["modules"][top]["cells"][cell]["port_directions"]
        roots = [(f"input {port}", bit) for port, bits in connections.items() if directions[port] == "input"
                 for bit in bits if not isinstance(bit, str)]
        reset = connections[boxes[module]]
        if len(reset) != 1:
            raise Undecided(f"reset input {boxes[module]} of {cell} has {len(reset)} bits")
        points.append((cell, module, None, roots, reset[0]))
    print("flops by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items())))
    print("each reset pin is held asserted with the other reset pins deasserted, every other input and "
          "every black-box output unknown, and every flop unknown at the start")

    # FINDINGS
    # A flop that takes a signal set asynchronously by a reset pin must settle while that pin is held
    # asserted and the other reset pins are not, or a decision taken apart at the assertion stays.
    findings = []
    settled_lines = []
    for pin, (pin_bit, level, flops) in pins.items():
        sources = [pin_bit] + [flop.q for flop in flops]
        reach = {source: netlist.reach(source) for source in sources}
        levels = {bit: level if other == pin else 1 - level for other, (bit, level, _) in pins.items()}
        state, edges, evaluator = settle(netlist, clock_gates, levels)
        taking = 0
        failing = 0
        latest = 0
        for name, domain, q, roots, reset in points:
            hits = defaultdict(set)
            for label, bit in roots:
                for source, reached in reach.items():
                    if bit in reached:
                        hits[source].add(label)
            if not hits:
                continue
            taking += 1
            if q is not None and q in state:
                latest = max(latest, edges[q])
                plural = "s" if edges[q] != 1 else ""
                settled_lines.append(f"{pin}: {name} ({domain}) settles at {state[q]} after {edges[q]} edge{plural}")
                continue
            if q is None and evaluator.value(reset) == 1:
                settled_lines.append(f"{pin}: {name} ({domain}) is held in reset")
                continue
            failing += 1
            taken = sorted(f"{pin} itself" if source == pin_bit else netlist.name(source) for source in hits)
            labels = sorted(set().union(*hits.values()))
            findings.append(f"FINDING: {name} ({domain}) takes {' and '.join(taken)} at {' and '.join(labels)}, "
                            f"and does not settle while {pin} is held asserted")
        print(f"reset pin {pin}: {taking} capture points take it or a flop that it sets asynchronously, "
              f"{taking - failing} of them settle while it is held (within {latest} edge{'s' if latest != 1 else ''})")

    settled = os.path.join(arguments.work, "settled.txt")
    with open(settled, "w") as handle:
        handle.write("".join(line + "\n" for line in settled_lines))
    print(f"capture points that settle are listed in {settled}")
    for line in findings:
        print(line)
    named = len({line.split(" ")[1] for line in findings})
    summary = (f"{len(netlist.flops)} flops on {', '.join(sorted(domains))} and {len(netlist.boxes)} black-box "
               f"instances read, {len(pins)} reset pins")
    if findings:
        print(f"RESET-QUALIFIERS FAIL: {named} capture points take a signal that a reset pin sets asynchronously "
              f"and do not settle while it is held ({summary})")
        return 1
    print(f"RESET-QUALIFIERS PASS: every capture point that takes a signal that a reset pin sets asynchronously "
          f"settles while it is held ({summary})")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Find flops that take a signal set asynchronously by a reset pin that does not reset them.")
    parser.add_argument("--design", help="design JSON with top, files and inc")
    parser.add_argument("--top")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty of cells and macros, read as black boxes")
    parser.add_argument("--blackbox", action="append", default=[], help="MODULE:RESET_INPUT")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except Exception as error:
        print(f"RESET-QUALIFIERS FAIL: undecided, {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
