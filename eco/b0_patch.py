#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
FLOP_CELL = re.compile(r"^(DFFHQN|SDFH)x\d+_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^BUFx\d+f?_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")


# NETLIST READER
# Yosys writes one module, one instance a statement, escaped names and concatenations on bus pins.
def split_bits(text, widths):
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", text[1:-1]):
            bits += split_bits(part, widths)
        return bits
    constant = re.match(r"^(\d+)'([hbd])([0-9a-fA-FxXzZ]+)$", text)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, {"h": 16, "b": 2, "d": 10}[base])
        return [f"const:{(value >> bit) & 1}" for bit in reversed(range(size))]
    if text.startswith("\\"):
        return [text[1:]]
    if text in widths and widths[text] > 1:
        return [f"{text}[{bit}]" for bit in reversed(range(widths[text]))]
    return [text]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        self.inputs, self.outputs, widths = set(), set(), {}
        for kind, size, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            width = 1
            if size:
                high, low = map(int, size[1:-1].split(":"))
                width = abs(high - low) + 1
            for name in names.split(","):
                name = name.strip()
                widths[name.lstrip("\\")] = width
                if kind in ("input", "output"):
                    bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"b0 patch: {path} has assign statements, which the reader does not take")

        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|\s*$)", body.strip(), re.S):
                pins[pin] = split_bits(value, widths)
            self.cells[name.lstrip("\\")] = (master, pins)

        # DRIVERS AND LOADS
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    terminal = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            sys.exit(f"b0 patch: {net} has two drivers")
                        self.driver[net] = (name, terminal)
                    else:
                        self.loads[net].append((name, terminal))
        self.flops = {name for name, (master, _) in self.cells.items() if FLOP_CELL.match(master)}

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, terminal):
        master, pins = self.cells[name]
        match = re.match(r"^(\w+)\[(\d+)\]$", terminal)
        if match:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        return pins[terminal][0]

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return sorted(pin for pin in pins if pin not in OUTPUT_PINS)

    # A net seen through the synthesis buffers that drive it.
    def root(self, net):
        while net in self.driver:
            name, _ = self.driver[net]
            if not BUFFER_CELL.match(self.master(name)):
                break
            net = self.pin_net(name, "A")
        return net




def register_name(cell):
    return REGISTER_SUFFIX.sub("", cell)


# CELL FUNCTIONS
# Liberty gives each output as a sum of products over the input pins, which maps onto Python integers used as
# bit vectors.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell, body in re.findall(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin, pin_body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                if not re.search(r"direction\s*:\s*\"?output", pin_body):
                    continue
                match = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if match:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Evaluator:
    def __init__(self, functions, width):
        self.functions = functions
        self.mask = (1 << width) - 1
        self.compiled = {}

    def __call__(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                sys.exit(f"b0 patch: Liberty has no function for {master}/{pin}")
            text = self.functions[master][pin]
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            self.compiled[key] = (names, eval(f"lambda MASK, {', '.join(names)}: ({expression}) & MASK" if names
                                              else f"lambda MASK: ({expression}) & MASK"))
        names, function = self.compiled[key]
        return function(self.mask, *(values[name] for name in names))


# SIMULATION
# Registers, ports and macro outputs are the free inputs, with one random vector for each name that both
# netlists share. Each net gets the vector of its value over all patterns.
class Simulation:
    def __init__(self, netlist, evaluator, seed):
        self.netlist = netlist
        self.evaluator = evaluator
        self.seed = seed
        self.values = {}

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.evaluator.mask.bit_length())

    def value(self, net, override=None, values=None):
        values = self.values if values is None else values
        netlist = self.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if override is not None and current in override:
                values[current] = override[current]
                stack.pop()
                continue
            result, pending = self.compute(current, values)
            if pending:
                stack.extend(pending)
                continue
            values[current] = result
            stack.pop()
        return values[net]

    def compute(self, net, values):
        netlist = self.netlist
        mask = self.evaluator.mask
        if net.startswith("const:"):
            return (mask if net.endswith("1") else 0), []
        if net in netlist.inputs:
            return self.source(("port", net)), []
        if net not in netlist.driver:
            return 0, []
        cell, terminal = netlist.driver[net]
        master = netlist.master(cell)
        if cell in netlist.flops:
            return self.source(("register", register_name(cell))), []
        if master.startswith(("fakeram", "ICG")):
            return self.source(("source", cell, terminal)), []
        pins = netlist.inputs_of(cell)
        inputs = {pin: netlist.pin_net(cell, pin) for pin in pins}
        pending = [source for source in inputs.values() if source not in values]
        if pending:
            return None, pending
        return self.evaluator(master, terminal, {pin: values[source] for pin, source in inputs.items()}), []


# ENDPOINTS
# Register data pins, clock-gate and macro inputs and output ports, keyed by name.
def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if name in netlist.flops:
            points[("register", register_name(name))] = netlist.pin_net(name, "D")
        elif master.startswith("ICG") or master.startswith("fakeram"):
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                    continue
                for position, net in enumerate(bits):
                    terminal = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    points[("pin", name, terminal)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


class _Overlay(dict):
    def __init__(self, base, top):
        super().__init__()
        self.base, self.top = base, top

    def __contains__(self, key):
        return key in self.top or key in self.base

    def __getitem__(self, key):
        return self.top[key] if key in self.top else self.base[key]


def topological_nets(netlist):
    order, done = [], set()
    for start in sorted(netlist.driver):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if expanded:
                done.add(net)
                order.append(net)
                continue
            stack.append((net, True))
            cell, terminal = netlist.driver[net]
            if cell in netlist.flops or netlist.master(cell).startswith(("fakeram", "ICG")):
                continue
            for pin in netlist.inputs_of(cell):
                source = netlist.pin_net(cell, pin)
                if source in netlist.driver and source not in done:
                    stack.append((source, False))
    return order


# PATCHED NETLIST
# The A0 netlist with the patch applied, for the check: cut nets get their new driver and the A0 driver a net
# of its own, rewired pins their new source, and new cells and registers their connections.
def apply_patch(old, new, flops, cells, substitutions, rewires):
    import copy
    patched = copy.copy(old)
    patched.cells = {name: (master, {pin: list(bits) for pin, bits in pins.items()}) for name, (master, pins) in old.cells.items()}
    patched.flops = set(old.flops)

    def reference(source):
        kind = source[0]
        if kind == "new":
            return f"new:{source[1]}"
        if kind == "port":
            return source[1]
        if kind == "const":
            return f"const:{source[1]}"
        if kind == "pin":
            return patched.pin_net(source[1], source[2])
        return patched.pin_net(source[1], source[2])

    def connect(cell, terminal, net):
        master, pins = patched.cells[cell]
        match = re.match(r"^(\w+)\[(\d+)\]$", terminal)
        if match:
            bits = pins[match.group(1)]
            bits[len(bits) - 1 - int(match.group(2))] = net
        else:
            pins[terminal] = [net]

    renames = {}
    for cell, terminal, source in substitutions:
        net = patched.pin_net(cell, terminal)
        connect(cell, terminal, f"was:{cell}")
        renames[net] = source
    for name, master, output, net, data, same_clock in [(item[0], item[1], "QN", item[2], item[3], item[4]) for item in flops]:
        patched.cells[name] = (master, {"CLK": ["clock"], "D": [reference(data)], "QN": [f"new:{net}"]})
        patched.flops.add(name)
    for name, master, terminal, net, connections in cells:
        pins = {terminal: [f"new:{net}"]}
        for connection in connections:
            pins[connection[0]] = [reference(connection[1:])]
        patched.cells[f"b0:{name}"] = (master, pins)
    for target in rewires:
        if target[0] == "port":
            sys.exit("b0 patch: the check does not model a rewired output port")
        connect(target[1], target[2], reference(target[3]))
    # A cut net takes its source's value: every load of the A0 net reads the source instead.
    sources = {net: reference(source) for net, source in renames.items()}
    for name, (master, pins) in patched.cells.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                continue
            pins[pin] = [sources.get(bit, bit) for bit in bits]

    patched.driver, patched.loads = {}, defaultdict(list)
    for name, (master, pins) in patched.cells.items():
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                terminal = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if pin in OUTPUT_PINS:
                    patched.driver[net] = (name, terminal)
                else:
                    patched.loads[net].append((name, terminal))
    return patched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="A0 synthesized netlist")
    parser.add_argument("--b0", required=True, help="B0 synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cell functions")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl patch for b0_eco.tcl")
    arguments = parser.parse_args()

    old = Netlist(arguments.a0)
    new = Netlist(arguments.b0)
    evaluator = Evaluator(read_functions(arguments.liberty), arguments.patterns)
    mask = evaluator.mask
    old_simulation = Simulation(old, evaluator, arguments.seed)
    new_simulation = Simulation(new, evaluator, arguments.seed)
    old_points, new_points = endpoints(old), endpoints(new)

    # REGISTERS
    old_registers = {register_name(cell): cell for cell in old.flops}
    new_registers = {register_name(cell): cell for cell in new.flops}
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f"b0 patch: B0 drops registers {removed[:5]}, which the script does not remove")
    added = sorted(set(new_registers) - set(old_registers))
    missing = sorted(str(point) for point in old_points if point not in new_points and point[0] != "register")
    if missing:
        sys.exit(f"b0 patch: endpoints of A0 missing in B0: {missing[:5]}")

    # B0 FUNCTIONS
    new_order = topological_nets(new)
    new_vectors = {}
    for net in new_order + sorted(new.inputs):
        new_vectors.setdefault(new_simulation.value(net), net)
    old_order = topological_nets(old)
    old_vectors = {}
    for net in old_order + sorted(old.inputs):
        old_vectors.setdefault(old_simulation.value(net), net)

    changed = sorted((point for point, net in new_points.items() if point in old_points
                      and old_simulation.value(old_points[point]) != new_simulation.value(net)), key=str)

    def fan_in(netlist, nets):
        found, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in found or net not in netlist.driver:
                continue
            found.add(net)
            cell, terminal = netlist.driver[net]
            if cell in netlist.flops or netlist.master(cell).startswith(("fakeram", "ICG")):
                continue
            stack.extend(netlist.pin_net(cell, pin) for pin in netlist.inputs_of(cell))
        return found

    old_cone = fan_in(old, [old_points[point] for point in changed])
    new_cone = fan_in(new, [new_points[point] for point in changed]
                      + [new.pin_net(new_registers[name], "D") for name in added])
    # Every B0 function that A0 lacks follows from the new registers, so only nets after them can be partners.
    after_new = set()
    stack = [new.pin_net(new_registers[name], "QN") for name in added]
    while stack:
        net = stack.pop()
        if net in after_new:
            continue
        after_new.add(net)
        for cell, pin in new.loads.get(net, []):
            if cell in new.flops or new.master(cell).startswith(("fakeram", "ICG")):
                continue
            for output, bits in new.cells[cell][1].items():
                if output in OUTPUT_PINS:
                    stack.extend(bits)
    fresh = sorted((new_simulation.value(net), net) for net in new_cone & after_new
                   if new_simulation.value(net) not in old_vectors and new.root(net) == net)
    print(f"B0 patch: {len(added)} new registers, {len(changed)} endpoints with a new function, "
          f"{len(old_cone)} A0 nets and {len(new_cone)} B0 nets in their cones, {len(fresh)} B0 functions there that A0 lacks")

    # PARTNERS
    # An A0 net in the changed cones whose function lies near one that only B0 has (it differs on under a
    # quarter as many patterns as the net is rare) may take that function, its partner. A cut net keeps its
    # loads and gets a new driver, so the A0 gates after it stay as they are.
    def plain_gate(netlist, net):
        driver = netlist.driver.get(net)
        return (driver is not None and driver[0] not in netlist.flops
                and not netlist.master(driver[0]).startswith(("fakeram", "ICG"))
                and not TIE_CELL.match(netlist.master(driver[0]))
                and not BUFFER_CELL.match(netlist.master(driver[0])))

    partners = {}
    for net in old_order:
        if net not in old_cone or not plain_gate(old, net):
            continue
        vector = old_simulation.value(net)
        rarity = min(vector.bit_count(), (mask ^ vector).bit_count())
        best = None
        for candidate, name in fresh:
            for inverted, value in ((False, candidate), (True, mask ^ candidate)):
                distance = (value ^ vector).bit_count()
                if best is None or distance < best[0]:
                    best = (distance, name, inverted, value)
        if best is not None and 0 < best[0] and best[0] * 4 < rarity:
            partners[net] = best[1:]

    def fan_in_of(net):
        cell, terminal = old.driver[net]
        return [old.root(old.pin_net(cell, pin)) for pin in old.inputs_of(cell)]

    def fan_out(net):
        found, stack = set(), [net]
        while stack:
            current = stack.pop()
            for cell, pin in old.loads.get(current, []):
                if cell in old.flops or old.master(cell).startswith(("fakeram", "ICG")):
                    continue
                for output, bits in old.cells[cell][1].items():
                    if output in OUTPUT_PINS:
                        for bit in bits:
                            if bit not in found:
                                found.add(bit)
                                stack.append(bit)
        return found

    # Cost of a partner: the B0 gates of its cone whose function A0 lacks.
    def partner_cost(new_net):
        stack, seen, count = [new.root(new_net)], set(), 0
        while stack:
            net = stack.pop()
            if net in seen or new_simulation.value(net) in old_vectors or (mask ^ new_simulation.value(net)) in old_vectors:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] in new.flops or new.master(driver[0]).startswith(("fakeram", "ICG")):
                continue
            count += 1
            stack.extend(new.root(new.pin_net(driver[0], pin)) for pin in new.inputs_of(driver[0]))
        return count

    # GREEDY CUTS
    # The cut that removes the most wrong endpoint bits for its cost, and changes no endpoint that B0 keeps,
    # is taken first, and so on until no cut helps.
    position = {net: index for index, net in enumerate(old_order)}
    endpoint_nets = defaultdict(list)
    for point in new_points:
        if point in old_points:
            endpoint_nets[old.root(old_points[point])].append(point)
    target = {point: new_simulation.value(new_points[point]) for point in new_points if point in old_points}
    patched = dict(old_simulation.values)
    for net in old_order:
        patched[net] = old_simulation.value(net)
    cones = {net: sorted(fan_out(net), key=lambda name: position.get(name, -1)) for net in partners}
    costs = {net: 1 + partner_cost(partners[net][0]) for net in partners}

    def trial(net, vector):
        local = {net: vector}
        view = _Overlay(patched, local)
        for other in cones[net]:
            if other in position:
                local[other] = old_simulation.compute(other, view)[0]
        gain = 0
        for changed_net, value in local.items():
            for point in endpoint_nets.get(changed_net, []):
                before = (patched[changed_net] ^ target[point]).bit_count()
                after = (value ^ target[point]).bit_count()
                if point not in changed and after:
                    return None, local
                gain += before - after
        return gain, local

    cuts, cut_vectors = {}, {}
    remaining = set(partners)
    while remaining:
        best = None
        for net in sorted(remaining):
            if patched[net] == partners[net][2]:
                continue
            gain, local = trial(net, partners[net][2])
            if gain is None or gain <= 0:
                continue
            score = gain / costs[net]
            if best is None or score > best[0]:
                best = (score, net, local)
        if best is None:
            break
        score, net, local = best
        cuts[net] = partners[net][:2]
        cut_vectors[net] = partners[net][2]
        patched.update(local)
        remaining.discard(net)
    downstream = set(net for net in old_order if patched[net] != old_simulation.value(net))
    print(f"B0 patch: {len(partners)} A0 nets with a B0 partner, {len(cuts)} cut")

    # CHECK
    # The A0 netlist with its cuts must give every endpoint the B0 function. An endpoint that still differs is
    # driven from copied B0 logic instead.
    rewires = {}
    for point, new_net in new_points.items():
        if point not in old_points:
            continue
        if old_simulation.value(old_points[point], override=cut_vectors, values=patched) != new_simulation.value(new_net):
            rewires[point] = new_net
    print(f"B0 patch: {len(cuts)} A0 nets cut, {len(downstream)} A0 nets change function, "
          f"{len(rewires)} endpoints driven directly")

    # NEW CELLS
    # B0 logic is copied for each cut, each rewired endpoint and each new register, down to A0 nets that keep
    # their function and already carry what B0 needs.
    buffered = defaultdict(list)
    for net in sorted(old.driver):
        root = old.root(net)
        if root != net:
            buffered[root].append(net)
    reusable = {}
    for net in old_order + sorted(old.inputs):
        root = old.root(net)
        if root in downstream or root in cuts:
            continue
        reusable.setdefault(old_simulation.value(root), root)
    # A cut net's A0 driver moves to a net of its own, and still gives the old function where its inputs kept theirs.
    kept_drivers = {}
    for net in sorted(cuts):
        if not any(source in downstream for source in fan_in_of(net)):
            kept_drivers.setdefault(old_simulation.value(net), net)

    def old_reference(old_net):
        # The A0 driver, then the buffers that it feeds, since the database may have dropped some of them.
        if old_net in old.inputs:
            return ("port", old_net)
        cell, terminal = old.driver[old_net]
        if cell in old.flops:
            return ("pin", cell, "QN")
        chain = [(cell, terminal)] + [old.driver[net] for net in buffered[old_net]]
        return ("pins",) + tuple(item for pair in chain for item in pair)

    sources, cells = {}, []

    def source_of(new_net):
        new_net = new.root(new_net)
        if new_net in sources:
            return sources[new_net]
        driver = new.driver.get(new_net)
        vector = new_simulation.value(new_net)
        if new_net.startswith("const:") or vector in (0, mask) and driver and TIE_CELL.match(new.master(driver[0])):
            sources[new_net] = ("const", "1" if vector == mask else "0")
        elif new_net in new.inputs:
            sources[new_net] = ("port", new_net)
        elif driver and driver[0] in new.flops:
            register = register_name(driver[0])
            if register in old_registers:
                sources[new_net] = ("pin", old_registers[register], "QN")
            else:
                sources[new_net] = ("new", new_net)
        elif driver and new.master(driver[0]).startswith(("fakeram", "ICG")):
            sources[new_net] = ("pin", driver[0], driver[1])
        elif vector in reusable:
            sources[new_net] = old_reference(reusable[vector])
        elif vector in kept_drivers:
            sources[new_net] = ("pin",) + old.driver[kept_drivers[vector]]
        elif driver is None:
            sys.exit(f"b0 patch: B0 net {new_net} has no driver")
        else:
            sources[new_net] = ("new", new_net)
            cell, terminal = driver
            connections = tuple((pin,) + source_of(new.pin_net(cell, pin)) for pin in new.inputs_of(cell))
            cells.append((cell, new.master(cell), terminal, new_net, connections))
        return sources[new_net]

    def inverted_source(new_net):
        new_net = new.root(new_net)
        name = f"not_{new_net}"
        if name not in sources:
            sources[name] = ("new", name)
            cells.append((f"inverter_{new_net}", "INVx1_ASAP7_75t_L", "Y", name, (("A",) + source_of(new_net),)))
        return sources[name]

    substitutions = []
    for old_net, (new_net, inverted) in sorted(cuts.items()):
        cell, terminal = old.driver[old_net]
        substitutions.append((cell, terminal, inverted_source(new_net) if inverted else source_of(new_net)))

    rewire_list = []
    for point, new_net in sorted(rewires.items(), key=str):
        if point[0] == "register":
            target = ("pin", old_registers[point[1]], "D")
        elif point[0] == "port":
            target = ("port", point[1])
        else:
            target = ("pin", point[1], point[2])
        rewire_list.append(target + (source_of(new_net),))

    flops = []
    for name in added:
        cell = new_registers[name]
        data = source_of(new.pin_net(cell, "D"))
        clock = new.pin_net(cell, "CLK")
        same_clock = sorted(other for other in old.flops if old.pin_net(other, "CLK") == clock)
        if not same_clock:
            sys.exit(f"b0 patch: no A0 register shares the clock net of {cell}")
        flops.append((cell, new.master(cell), new.pin_net(cell, "QN"), data, tuple(same_clock)))

    print(f"B0 patch: {len(substitutions)} nets take a new driver, {len(rewire_list)} pins rewired, "
          f"{len(cells)} new gates, {len(flops)} new registers")

    # CHECK OF THE PATCH AS WRITTEN
    # The patch is applied to a copy of the A0 netlist in the way b0_eco.tcl applies it to the database, and
    # the result is simulated with fresh patterns against B0 at every endpoint and new register.
    patched_netlist = apply_patch(old, new, flops, cells, substitutions, rewire_list)
    seed = arguments.seed + 1
    check_old = Simulation(patched_netlist, evaluator, seed)
    check_new = Simulation(new, evaluator, seed)
    patched_points = endpoints(patched_netlist)
    differ = sorted(str(point) for point, net in new_points.items()
                    if point not in patched_points or check_old.value(patched_points[point]) != check_new.value(net))
    if differ:
        sys.exit(f"b0 patch: the patched A0 netlist differs from B0 at {len(differ)} endpoints, first {differ[:3]}")
    print(f"B0 patch: the patched A0 netlist equals B0 at all {len(new_points)} endpoints over {arguments.patterns} fresh patterns")

    # TCL
    def tcl(item):
        return "{" + " ".join(tcl(part) if isinstance(part, tuple) else "{" + str(part) + "}" for part in item) + "}"

    with open(arguments.out, "w") as stream:
        stream.write("# Generated by eco/b0_patch.py from the A0 and B0 synthesized netlists.\n")
        stream.write("set patch_flops {\n" + "".join(f"  {tcl(item)}\n" for item in flops) + "}\n")
        stream.write("set patch_cells {\n")
        for cell, master, terminal, net, connections in cells:
            stream.write(f"  {tcl((cell, master, terminal, net, connections))}\n")
        stream.write("}\n")
        stream.write("set patch_substitutions {\n" + "".join(f"  {tcl(item)}\n" for item in substitutions) + "}\n")
        stream.write("set patch_rewires {\n" + "".join(f"  {tcl(item)}\n" for item in rewire_list) + "}\n")


if __name__ == "__main__":
    main()
