#!/usr/bin/env python3
"""Plan the metal-only ECO of release 2.2: find the released net that the patch replaces,
map the patch's cells onto named spare cells, and check the spliced netlist against the
new synthesis by simulation before any wire is touched."""

import argparse
import csv
import gzip
import hashlib
import math
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK"}


class PlanError(Exception):
    pass


# Netlists

def read_netlist(path):
    """Return {instance: (cell, {pin: net})} and the port directions of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read the netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
        for word in body.replace(",", " ").split():
            if not word.startswith("["):
                ports[word] = direction
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise PlanError(f"{path} holds no cell")
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    if len(aliases) != len(re.findall(r"^\s*assign\s", text, re.M)):
        raise PlanError(f"{path} has an assign statement that the plan cannot read")
    return instances, ports, aliases


def read_functions(paths):
    """Return {(cell, output pin): compiled expression} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            raise PlanError(f"cannot read the Liberty file {path}: {error.strerror}")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            for found in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = found.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                functions[(cell, found.group(1))] = compile(expression, cell, "eval")
    if not functions:
        raise PlanError("the Liberty files give no cell function")
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.instances, self.ports, self.aliases = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
            return "register"
        if cell.startswith(("fake", "ICG")):
            return "source"
        if cell.startswith("TIELO"):
            return "low"
        if cell.startswith("TIEHI"):
            return "high"
        return "gate"

    def clock_gates(self, net):
        """Clock gates between a clock pin and its root, through buffers and inverters."""
        gates = []
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("ICG"):
                gates.append(name)
                net = pins["CLK"]
            elif cell.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins["A"]
            else:
                raise PlanError(f"{self.path}: clock net {net} is driven by {cell} ({name})")
        return gates

    def registers(self):
        return sorted(name for name in self.instances if self.kind(name) == "register")


# Registers whose values run through every combination, one bit a register, so that the
# patch's whole input space is simulated and not left to chance
FORCED = {}


def force(registers):
    if 2 ** len(registers) > PATTERNS:
        raise PlanError(f"{len(registers)} registers have more combinations than the {PATTERNS} patterns")
    FORCED.clear()
    for bit, register in enumerate(sorted(registers)):
        FORCED["register " + register] = sum(((p >> bit) & 1) << p for p in range(PATTERNS))


def pattern(name):
    """The same random value for a register, port or macro pin in every netlist."""
    if name in FORCED:
        return FORCED[name]
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Values of every net, bit-parallel over PATTERNS random states of the registers,
    inputs and macro outputs. override maps a net to a function of the simulation."""

    def __init__(self, netlist, override=None):
        self.netlist = netlist
        self.values = {}
        self.override = override or {}

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.override:
                pending = [n for n in self.override[top][0] if n not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                self.values[top] = self.override[top][1](self) & MASK
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
                stack.pop()
                continue
            if top in ("1'b1", "1'h1"):
                self.values[top] = MASK
                stack.pop()
                continue
            if top in self.netlist.aliases:
                source = self.netlist.aliases[top]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[top] = self.values[source]
                stack.pop()
                continue
            macro_pins = [(n, p) for n, p in self.netlist.loads.get(top, []) if self.netlist.kind(n) == "source"]
            if top not in self.netlist.driver and macro_pins:
                self.values[top] = pattern("source {}/{}".format(*min(macro_pins)))
                stack.pop()
                continue
            if top not in self.netlist.driver:
                if self.netlist.ports.get(top) == "input" or top.split("[")[0] in self.netlist.ports:
                    self.values[top] = pattern("port " + top)
                    stack.pop()
                    continue
                raise PlanError(f"{self.netlist.path}: net {top} has no driver")
            name, pin = self.netlist.driver[top]
            kind = self.netlist.kind(name)
            if kind == "register":
                state = pattern("register " + name)
                self.values[top] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            if kind == "source":
                self.values[top] = pattern(f"source {name}/{pin}")
                stack.pop()
                continue
            if kind in ("low", "high"):
                self.values[top] = 0 if kind == "low" else MASK
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            if (cell, pin) not in self.netlist.functions:
                raise PlanError(f"no Liberty function for {cell}/{pin} ({name})")
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            v = {p: self.values[n] for p, n in inputs.items()}
            self.values[top] = eval(self.netlist.functions[(cell, pin)]) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        """D where the register's clock gates are open, its own state elsewhere."""
        pins = self.netlist.instances[register][1]
        if "D" not in pins or "CLK" not in pins:
            raise PlanError(f"register {register} has no D or CLK pin")
        enable = MASK
        for gate in self.netlist.clock_gates(pins["CLK"]):
            enable &= self.net(self.netlist.instances[gate][1]["ENA"])
        state = pattern("register " + register)
        return (self.net(pins["D"]) & enable) | (state & ~enable & MASK)


def support(netlist, net, limit=64):
    """Registers, ports and macro pins that a net depends on, or None beyond limit."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        top = stack.pop()
        if top in seen:
            continue
        seen.add(top)
        if top not in netlist.driver:
            found.add("port " + top)
        else:
            name, pin = netlist.driver[top]
            if netlist.kind(name) == "gate":
                stack.extend(n for p, n in netlist.instances[name][1].items() if p not in OUTPUT_PINS)
            else:
                found.add(name)
        if len(found) > limit or len(seen) > 20 * limit:
            return None
    return found


def fan_in_nets(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        top = stack.pop()
        if top in seen or top not in netlist.driver:
            continue
        seen.add(top)
        name, _ = netlist.driver[top]
        if netlist.kind(name) == "gate":
            stack.extend(n for p, n in netlist.instances[name][1].items() if p not in OUTPUT_PINS)
    return seen


# Patch

def read_ports(path):
    binding = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"cannot read the port list {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2:
            raise PlanError(f"{path}: cannot read the line '{line}'")
        binding[words[0]] = words[1]
    return binding


def patch_function(patch, binding, output, released):
    """The patch's output as an override: its inputs come from the base netlist."""
    inner = Simulation(patch)
    base_inputs = {}
    for port, target in binding.items():
        if patch.ports.get(port) != "input":
            continue
        base_inputs[port] = released if target == "released" else target

    def evaluate(simulation):
        values = {}
        for port, target in base_inputs.items():
            if "/" in target:
                instance, pin = target.rsplit("/", 1)
                net = simulation.netlist.instances[instance][1][pin]
            else:
                net = target
            values[port] = simulation.values[net]
        inner.values = dict(values)
        return inner.net(output)

    needed = []
    for port, target in base_inputs.items():
        needed.append(target)
    return needed, evaluate


def base_net(netlist, target):
    if "/" in target:
        instance, pin = target.rsplit("/", 1)
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            raise PlanError(f"the base netlist has no pin {target}")
        return netlist.instances[instance][1][pin]
    return target


# Spares

def read_spares(path):
    """Return {instance: (cell, x, y)} of the spare cells placed in the base DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise PlanError(f"{path} gives no units")
    scale = float(units.group(1))
    spares = {}
    for name, cell, x, y in re.findall(r"^\s*- (spare_\S+) (\S+)\s.*?\( (-?\d+) (-?\d+) \)", text, re.M):
        spares[name] = (cell, int(x) / scale, int(y) / scale)
    if not spares:
        raise PlanError(f"{path} places no spare cell")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--base-synth", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patch", required=True, help="the patch, mapped onto the spare cells' masters")
    parser.add_argument("--ports", required=True, help="the patch's ports and the base pins they take")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--use", default="", help="what the used spares do, for the spare list")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--uses", required=True, help="CSV of the used spares")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(args.base, functions)
    old = Netlist(args.base_synth, functions)
    new = Netlist(args.new_synth, functions)
    patch = Netlist(args.patch, functions)
    binding = read_ports(args.ports)
    outputs = [port for port, direction in patch.ports.items() if direction == "output"]
    if len(outputs) != 1 or binding.get(outputs[0]) != "released-loads":
        raise PlanError("the patch must have one output, bound to released-loads")
    output = outputs[0]
    if list(binding.values()).count("released") != 1:
        raise PlanError("one input of the patch must be bound to the released net")
    for port, direction in patch.ports.items():
        if port not in binding:
            raise PlanError(f"patch port {port} has no binding")

    # The patch's input registers run through all their combinations in every simulation.
    patch_inputs = {base_net(base, t) for t in binding.values() if t not in ("released", "released-loads")}
    input_registers = {base.driver[n][0] for n in patch_inputs if n in base.driver}
    if len(input_registers) != len(patch_inputs):
        raise PlanError("every input of the patch must be a register output of the base")
    force(input_registers)

    # Changed cones: registers whose next state differs between the two syntheses
    registers = old.registers()
    if registers != new.registers():
        only = sorted(set(registers) ^ set(new.registers()))
        raise PlanError(f"the syntheses differ in their registers: {only[:5]}")
    old_sim = Simulation(old)
    new_sim = Simulation(new)
    changed = [r for r in registers if old_sim.next_state(r) != new_sim.next_state(r)]
    if not changed:
        raise PlanError("no register changes its next state between the two syntheses")
    print(f"plan: {len(changed)} of {len(registers)} registers change their next state: "
          + ", ".join(sorted({re.sub(r"\[\d+\].*", "[*]", r) for r in changed})))

    # Released net: the one net in the changed cones that, replaced by the patch, makes
    # every changed register of the base layout take the new synthesis's next state
    targets = {r: new_sim.next_state(r) for r in changed}
    cone = fan_in_nets(base, [base.instances[r][1]["D"] for r in changed])
    candidates = []
    for net in sorted(cone):
        if base.kind(base.driver[net][0]) != "gate":
            continue
        found = support(base, net, limit=len(input_registers) + 1)
        if found and found <= input_registers:
            candidates.append(net)
    matches = []
    for net in candidates:
        if trial_splice(base, patch, binding, output, net, changed, targets):
            matches.append(net)
    # Where several nets serve, as the inputs of the last gate of the select may, the
    # patch takes the one that the others feed.
    last = [net for net in matches if not any(net in fan_in_nets(base, [other]) - {other} for other in matches)]
    if len(last) != 1:
        raise PlanError(f"{len(matches)} nets of the base layout take the patch, with no single last one: {matches[:5]}")
    released = last[0]
    driver = base.driver[released]
    print(f"plan: the patch replaces net {released}, driven by {driver[0]}/{driver[1]} "
          f"({base.instances[driver[0]][0]}), with {len(base.loads.get(released, []))} loads")

    # Whole design: the spliced base layout against the new synthesis, register by register
    spliced = splice(base, patch, binding, output, released)
    # The patch's output depends on its input registers alone, which the patterns run
    # through completely, so its value is its whole function. The new synthesis must have
    # that function, or its complement, on a net of the changed cones.
    patched = spliced.net(released)
    new_cone = fan_in_nets(new, [new.instances[r][1]["D"] for r in changed])
    equal = []
    for net in sorted(new_cone):
        if new.kind(new.driver[net][0]) != "gate":
            continue
        found = support(new, net, limit=len(input_registers) + 1)
        if found and found <= input_registers and new_sim.net(net) in (patched, ~patched & MASK):
            equal.append(net)
    if not equal:
        raise PlanError("no net of the new synthesis has the patch's function over all its inputs")
    print(f"plan: the patch's output equals net {equal[0]} of the new synthesis in all "
          f"{2 ** len(input_registers)} combinations of its inputs")
    base_registers = base.registers()
    missing = sorted(set(registers) - set(base_registers))
    if missing:
        raise PlanError(f"the base layout lacks registers of the synthesis: {missing[:5]}")
    differ = [r for r in registers if spliced.next_state(r) != new_sim.next_state(r)]
    if differ:
        raise PlanError(f"{len(differ)} registers of the spliced layout differ from the new synthesis: {differ[:5]}")
    print(f"plan: all {len(registers)} registers of the spliced layout take the new synthesis's next state "
          f"over {PATTERNS} states, every combination of the patch's {len(input_registers)} input registers among them")

    # Spares: each patch cell takes the nearest free spare of its master to the patch's
    # fixed pins (its inputs' drivers, the released driver and the loads)
    # A spare is free while every input sits on its group's tie net, so that a later ECO on
    # this layout cannot take a spare that an earlier one used.
    spares = read_spares(args.base_def)
    for name in list(spares):
        if name not in base.instances:
            raise PlanError(f"the base netlist has no spare {name}")
        cell, pins = base.instances[name]
        inputs = [pins.get("D")] if cell.startswith("SDF") else [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        if not all(net and re.fullmatch(r"spare_\d+_\d+_tie", net) for net in inputs):
            del spares[name]
    def_text = open(args.base_def).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    positions = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+\s.*?\( (-?\d+) (-?\d+) \)", def_text, re.M):
        positions[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    anchors = [base.driver[n][0] for n in patch_inputs if n in base.driver] + [driver[0]]
    anchors += [name for name, _ in base.loads.get(released, [])]
    points = [positions[a] for a in anchors if a in positions]
    if len(points) != len(anchors):
        raise PlanError("the base DEF does not place every pin of the patch")
    target_x = sum(p[0] for p in points) / len(points)
    target_y = sum(p[1] for p in points) / len(points)
    # Cells are taken from the output back, each at the nearest free spare of its
    # master to the pins it meets that already have a place.
    port_points = {}
    for port, target in binding.items():
        if target == "released":
            port_points[port] = [positions[driver[0]]]
        elif target == "released-loads":
            port_points[port] = [positions[name] for name, _ in base.loads.get(released, [])]
        else:
            port_points[port] = [positions[base.driver[base_net(base, target)][0]]]
    order = []
    queue = [name for name, (cell, pins) in patch.instances.items() if output in pins.values()]
    while queue:
        name = queue.pop(0)
        if name in order:
            continue
        order.append(name)
        for pin, net in sorted(patch.instances[name][1].items()):
            if pin not in OUTPUT_PINS and net in patch.driver:
                queue.append(patch.driver[net][0])
    if sorted(order) != sorted(patch.instances):
        raise PlanError("the patch has cells that do not reach its output")
    assignment = {}
    for name in order:
        cell, pins = patch.instances[name]
        points = []
        for pin, net in pins.items():
            points += port_points.get(net, [])
            for other, _ in patch.loads.get(net, []) + ([patch.driver[net]] if net in patch.driver else []):
                if other in assignment:
                    points.append(spares[assignment[other]][1:])
        x = sum(p[0] for p in points) / len(points) if points else target_x
        y = sum(p[1] for p in points) / len(points) if points else target_y
        taken = set(assignment.values())
        choices = sorted((abs(spares[s][1] - x) + abs(spares[s][2] - y), s) for s in spares
                         if spares[s][0] == cell and s not in taken)
        if not choices:
            raise PlanError(f"no free spare {cell} for patch cell {name}")
        assignment[name] = choices[0][1]
    groups = sorted({re.match(r"spare_(\d+_\d+)_", s).group(1) for s in assignment.values()})
    far = max(abs(spares[s][1] - target_x) + abs(spares[s][2] - target_y) for s in assignment.values())
    print(f"plan: {len(assignment)} spares of groups {', '.join(groups)} around ({target_x:.1f}, {target_y:.1f}) um, "
          f"the farthest {far:.1f} um away")

    # Plan for the ECO stage: nets to make, then each pin's new net
    net_names = {}
    for port, target in binding.items():
        if target == "released":
            net_names[port] = "eco_released_" + re.sub(r"\W", "_", released).strip("_")
        elif target == "released-loads":
            net_names[port] = released
        else:
            net_names[port] = base_net(base, target)
    for name, (cell, pins) in sorted(patch.instances.items()):
        for pin, net in pins.items():
            if net not in net_names:
                net_names[net] = "eco_coefficient_" + re.sub(r"\W", "", net)
    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/eco2_plan.py from the base layout, the two syntheses and the patch. Do not edit.\n")
        plan.write(f"set eco_released_net {{{odb_name(released)}}}\n")
        new_nets = sorted({n for n in net_names.values() if n.startswith("eco_")})
        plan.write("set eco_new_nets {\n" + "".join(f"    {{{n}}}\n" for n in new_nets) + "}\n")
        plan.write("set eco_connections {\n")
        released_input = [p for p, t in binding.items() if t == "released"][0]
        plan.write(f"    {{{{{odb_name(driver[0])}}} {driver[1]} {{{net_names[released_input]}}}}}\n")
        for name, (cell, pins) in sorted(patch.instances.items()):
            for pin, net in sorted(pins.items()):
                plan.write(f"    {{{assignment[name]} {pin} {{{odb_name(net_names[net])}}}}}\n")
        plan.write("}\n")
    with open(args.uses, "w", newline="") as uses:
        writer = csv.writer(uses, lineterminator="\n")
        writer.writerow(["instance", "use"])
        for spare in sorted(assignment.values()):
            writer.writerow([spare, args.use])
    return 0


def splice(base, patch, binding, output, released):
    """A simulation of the base layout with the patch in place of the released net."""
    needed, evaluate = patch_function(patch, binding, output, released)
    original = Simulation(base)
    original.net(released)
    value = original.values[released]
    dependencies = [base_net(base, n) for n in needed if n != released]
    override = {released: (dependencies, lambda simulation: _with(simulation, released, value, evaluate))}
    return Simulation(base, override)


def trial_splice(base, patch, binding, output, net, changed, targets):
    trial = splice(base, patch, binding, output, net)
    return all(trial.next_state(r) == targets[r] for r in changed)


def odb_name(name):
    """Names as the database keeps them: brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def _with(simulation, net, released_value, evaluate):
    """Evaluate the patch with the released net's own value as its released input."""
    saved = simulation.values.get(net)
    simulation.values[net] = released_value
    try:
        return evaluate(simulation)
    finally:
        if saved is None:
            simulation.values.pop(net, None)
        else:
            simulation.values[net] = saved


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"eco plan: {error}", file=sys.stderr)
        sys.exit(2)
