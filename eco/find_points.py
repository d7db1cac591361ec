#!/usr/bin/env python3
# Netlist patch of the rate-set ECO

import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 4096
MASK = (1 << VECTORS) - 1
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT")
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB")
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl|sdl|s?dfb|dlclkp|sdlclkp|conb)")
COPY_CELLS = re.compile(r"__(clk)?(buf|inv)_\d+$")
SINK_PINS = ("D", "DE", "GATE")

CHOKE_POINTS = 14
INDEX_BITS = 4
POSITION_BITS = 8
RATE_BITS = 16
BUCKET_BITS = 28
LIBRARY = "sky130_fd_sc_hd__"

# Gate of the update's set bit for one point, by keep polarity and set polarity:
# the set bit is cleared when the set is in place (keep) and its rate is above 0.
GATES = {
    (1, 1): ("a21boi_1", {"A1": "keep", "A2": "rate", "B1_N": "set"}, "Y"),
    (0, 1): ("o21a_1", {"A1": "keep", "A2": "stop", "B1": "set"}, "X"),
    (1, 0): ("a21o_1", {"A1": "keep", "A2": "rate", "B1": "set"}, "X"),
    (0, 0): ("o21bai_1", {"A1": "keep", "A2": "stop", "B1_N": "set"}, "Y"),
}


def log(text):
    print(f"find-points: {text}", flush=True)


def fail(text):
    sys.exit(f"find-points: {text}")


# Read the output functions of the cell library
def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    parts = re.split(r'\n\s*cell \("?(\w+)"?\)\s*\{', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        outputs = {}
        for pin, pin_body in re.findall(r'pin \("?(\w+)"?\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if pin in OUTPUT_PINS and function:
                outputs[pin] = compile(function.group(1).replace("!", "~"), name, "eval")
        functions[name] = outputs
    return functions


# Read the cells of a flat netlist
def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"\n\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    for master, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                elif pin not in SUPPLY_PINS:
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS + SUPPLY_PINS]

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS]

    def sequential(self, name):
        return bool(SEQUENTIAL.search(self.cells[name][0]))

    def is_leaf(self, net):
        return net not in self.driver or self.sequential(self.driver[net])

    # List the logic behind the nets in evaluation order
    def cone(self, nets):
        order = []
        done = set()
        leaves = set()
        for root in nets:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.is_leaf(net):
                    leaves.add(net)
                    done.add(net)
                    continue
                cell = self.driver[net]
                if expanded:
                    done.add(net)
                    if cell not in done:
                        done.add(cell)
                        order.append(cell)
                    continue
                stack.append((net, True))
                stack.extend((source, False) for source in self.inputs(cell) if source not in done)
        return order, leaves

    # Evaluate the logic on bit-parallel vectors
    def evaluate(self, order, values):
        values = dict(values)
        for cell in order:
            master, pins = self.cells[cell]
            inputs = {pin: values[net] for pin, net in pins.items() if pin not in OUTPUT_PINS + SUPPLY_PINS}
            for pin, function in self.functions[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(function, {}, inputs) & MASK
        return values


def bus(prefix, width):
    return [f"{prefix}[{bit}]" for bit in range(width)]


def matches(values, reference):
    found = []
    for net, value in values.items():
        if value == reference:
            found.append((net, 1))
        elif value == reference ^ MASK:
            found.append((net, 0))
    return found


def bucket_registers(netlist, prefix, point):
    registers = [name for name in netlist.cells
                 if name.startswith(f"{prefix}g_point[{point}].stored_bucket[") and netlist.sequential(name)]
    registers.sort(key=lambda name: int(re.search(r"stored_bucket\[(\d+)\]", name).group(1)))
    if len(registers) != BUCKET_BITS:
        fail(f"{prefix[1:-1]} point {point} has {len(registers)} bucket registers, {BUCKET_BITS} expected")
    return registers


# Nets that carry the set bit through buffers and inverters, with their polarity
def set_copies(netlist, update_set):
    copies = {update_set: 1}
    tree = set()
    pending = [update_set]
    while pending:
        net = pending.pop()
        for cell, _ in netlist.loads[net]:
            if COPY_CELLS.search(netlist.cells[cell][0]):
                output = netlist.outputs(cell)[0]
                copies[output] = copies[net] ^ ("inv" in netlist.cells[cell][0])
                tree.add(cell)
                pending.append(output)
    return copies, tree


# Plan the rewiring of one point's bucket logic to a gated set bit
def plan_point(netlist, prefix, point, copies, tree):
    registers = bucket_registers(netlist, prefix, point)
    data = [netlist.cells[name][1]["D"] for name in registers]
    order, _ = netlist.cone(data)
    inside = set(order)

    # Cells of the bucket logic that the set bit reaches
    reached = set()
    for cell in order:
        if cell not in tree and any(net in copies or netlist.driver.get(net) in reached for net in netlist.inputs(cell)):
            reached.add(cell)

    # A reached cell is private when only this bucket logic reads it
    private = set()
    for cell in reversed(order):
        if cell not in reached:
            continue
        readers = [reader for net in netlist.outputs(cell) for reader, _ in netlist.loads[net]]
        if all(reader in private or reader in registers for reader in readers):
            private.add(cell)

    # Shared cells that feed private ones are cloned, with their own shared inputs
    cloned = set()
    pending = [netlist.driver[net] for cell in private for net in netlist.inputs(cell)
               if netlist.driver.get(net) in reached and netlist.driver[net] not in private]
    pending += [netlist.driver[net] for net in data if netlist.driver.get(net) in reached - private]
    while pending:
        cell = pending.pop()
        if cell in cloned:
            continue
        cloned.add(cell)
        pending += [netlist.driver[net] for net in netlist.inputs(cell)
                    if netlist.driver.get(net) in reached and netlist.driver[net] not in private]
    return registers, data, inside, private, cloned


# Apply a plan to a copy of the cells
def apply_plan(cells, prefix, plan, keep_net, keep_polarity, copies, names):
    registers, data, inside, private, cloned = plan
    cells = dict(cells)
    clone_of = {cell: f"{names}_clone_{number}" for number, cell in enumerate(sorted(cloned))}
    net_of = {}
    for cell, clone in clone_of.items():
        for pin, net in cells[cell][1].items():
            if pin in OUTPUT_PINS:
                net_of[net] = f"{clone}_{pin}"
    gated = {1: f"{names}_set", 0: f"{names}_set_n"}
    used = set()

    def rewired(pins):
        result = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in SUPPLY_PINS:
                result[pin] = net
            elif net in copies:
                used.add(copies[net])
                result[pin] = gated[copies[net]]
            else:
                result[pin] = net_of.get(net, net)
        return result

    for cell in private:
        master, pins = cells[cell]
        cells[cell] = (master, rewired(pins))
    for cell, clone in clone_of.items():
        master, pins = cells[cell]
        new_pins = rewired(pins)
        for pin in pins:
            if pin in OUTPUT_PINS:
                new_pins[pin] = net_of[pins[pin]]
        cells[clone] = (master, new_pins)
    for register, net in zip(registers, data):
        if net in net_of:
            master, pins = cells[register]
            cells[register] = (master, dict(pins, D=net_of[net]))

    # Gates of the set bit
    meter = prefix[1:-1]
    gates = []
    for polarity in sorted(used):
        master, wiring, output = GATES[(keep_polarity, polarity)]
        sources = {"keep": keep_net, "rate": f"{meter}_eco_rate", "stop": f"{meter}_eco_stop",
                   "set": f"{prefix}update_set" if polarity else f"{meter}_eco_set_n"}
        pins = {pin: sources[role] for pin, role in wiring.items()}
        pins[output] = gated[polarity]
        name = f"{names}_gate_{polarity}"
        cells[name] = (LIBRARY + master, pins)
        gates.append(name)
    return cells, clone_of, gates


# Vectors and reference functions of one point
def draw_vectors(netlist, prefix, point, generator, sinks):
    index = bus(f"{prefix}update_index", INDEX_BITS)
    position = bus(f"{prefix}update_position", POSITION_BITS)
    stored = bus(f"{prefix}g_point[{point}].stored_position", POSITION_BITS)
    rate = bus(f"{prefix}update_rate", RATE_BITS)
    valid = f"{prefix}valid[{point}]"
    update_valid = f"{prefix}update_valid"
    update_set = f"{prefix}update_set"
    meter = prefix[1:-1]

    order, leaves = netlist.cone(sinks)
    values = {net: generator.getrandbits(VECTORS) for net in set(leaves) | set(rate)}
    for net in index + position + stored + [valid, update_valid, update_set]:
        if net not in values:
            fail(f"{net} is not a leaf of the meter's logic")

    # Draw vectors in which the update often hits this point at its own position
    hit = generator.getrandbits(VECTORS)
    same = generator.getrandbits(VECTORS)
    idle = generator.getrandbits(VECTORS) & generator.getrandbits(VECTORS)
    for bit, net in enumerate(index):
        forced = MASK if (point >> bit) & 1 else 0
        values[net] = (values[net] & ~hit | forced & hit) & MASK
    for source, net in zip(stored, position):
        values[net] = (values[net] & ~same | values[source] & same) & MASK
    for net in rate:
        values[net] &= ~idle & MASK

    selected = MASK
    for bit, net in enumerate(index):
        selected &= ~(values[net] ^ (MASK if (point >> bit) & 1 else 0)) & MASK
    load = values[update_valid] & values[update_set] & selected
    keep = values[valid]
    for source, net in zip(stored, position):
        keep &= ~(values[source] ^ values[net]) & MASK
    stop = MASK
    for net in rate:
        stop &= ~values[net] & MASK
    values[f"{meter}_eco_rate"] = ~stop & MASK
    values[f"{meter}_eco_stop"] = stop
    values[f"{meter}_eco_set_n"] = ~values[update_set] & MASK
    return order, values, load, keep, stop


# Build the keep term from the position compares that the order register uses
KEEP_CELLS = {
    (1, 1): ("and3b_1", {"A_N": "below", "B": "not_above", "C": "valid"}, "X"),
    (0, 1): ("and3_1", {"A": "below", "B": "not_above", "C": "valid"}, "X"),
    (1, 0): ("nor3b_1", {"A": "below", "B": "not_above", "C_N": "valid"}, "Y"),
    (0, 0): ("and3b_1", {"A_N": "not_above", "B": "below", "C": "valid"}, "X"),
}


def build_keep(netlist, evaluated, values, prefix, point):
    position = bus(f"{prefix}update_position", POSITION_BITS)
    stored = bus(f"{prefix}g_point[{point}].stored_position", POSITION_BITS)
    below = 0
    not_above = 0
    for vector in range(VECTORS):
        mine = sum(((values[net] >> vector) & 1) << bit for bit, net in enumerate(stored))
        theirs = sum(((values[net] >> vector) & 1) << bit for bit, net in enumerate(position))
        below |= int(mine < theirs) << vector
        not_above |= int(mine <= theirs) << vector
    belows = matches(evaluated, below)
    not_aboves = matches(evaluated, not_above)
    name = f"{prefix[1:-1]}_eco_point{point}_keep"
    if not belows or not not_aboves:
        return compare_keep(prefix, point, name)
    below_net, below_polarity = min(belows, key=lambda match: len(netlist.loads[match[0]]))
    not_above_net, not_above_polarity = min(not_aboves, key=lambda match: len(netlist.loads[match[0]]))
    master, wiring, output = KEEP_CELLS[(below_polarity, not_above_polarity)]
    sources = {"below": below_net, "not_above": not_above_net, "valid": f"{prefix}valid[{point}]"}
    pins = {pin: sources[role] for pin, role in wiring.items()}
    pins[output] = f"{name}_{output}"
    return f"{name}_{output}", 1, [(name, LIBRARY + master, pins)]


# Build the keep term from an equality compare of the positions
def compare_keep(prefix, point, name):
    position = bus(f"{prefix}update_position", POSITION_BITS)
    stored = bus(f"{prefix}g_point[{point}].stored_position", POSITION_BITS)
    cells = []
    for bit in range(POSITION_BITS):
        cells.append((f"{name}_bit{bit}", LIBRARY + "xnor2_1",
                      {"A": stored[bit], "B": position[bit], "Y": f"{name}_bit{bit}_Y"}))
    for half in range(2):
        pins = {pin: f"{name}_bit{4 * half + number}_Y" for number, pin in enumerate("ABCD")}
        pins["Y"] = f"{name}_half{half}_Y"
        cells.append((f"{name}_half{half}", LIBRARY + "nand4_1", pins))
    cells.append((name, LIBRARY + "nor3b_1",
                  {"A": f"{name}_half0_Y", "B": f"{name}_half1_Y", "C_N": f"{prefix}valid[{point}]", "Y": f"{name}_Y"}))
    return f"{name}_Y", 1, cells


def tcl_name(net):
    return net[1:] if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()

    log(f"reading {arguments.netlist}")
    functions = read_functions(arguments.liberty)
    cells = read_netlist(arguments.netlist)
    netlist = Netlist(cells, functions)
    generator = random.Random(1)
    new_cells = {}
    rewires = []
    rename = {}
    for meter in ("u_meter0", "u_meter1"):
        prefix = f"\\{meter}."
        copies, tree = set_copies(netlist, f"{prefix}update_set")
        sinks = [pins[pin] for name, (master, pins) in cells.items()
                 if name.startswith(prefix) and netlist.sequential(name) for pin in SINK_PINS if pin in pins]
        for point in range(CHOKE_POINTS):
            plan = plan_point(netlist, prefix, point, copies, tree)
            registers, data = plan[0], plan[1]

            # Find the keep term of this point among the meter's nets
            order, values, load, keep, stop = draw_vectors(netlist, prefix, point, generator, sinks)
            evaluated = netlist.evaluate(order, values)
            keeps = matches(evaluated, keep)
            keep_cells = []
            if keeps:
                keeps.sort(key=lambda match: len(netlist.loads[match[0]]))
                keep_net, keep_polarity = keeps[0]
            else:
                keep_net, keep_polarity, keep_cells = build_keep(netlist, evaluated, values, prefix, point)

            # Apply the plan and compare every register input of the meter
            names = f"{meter}_eco_point{point}"
            patched_cells, clone_of, gates = apply_plan(cells, prefix, plan, keep_net, keep_polarity,
                                                        copies, names)
            for name, master, pins in keep_cells:
                patched_cells[name] = (master, pins)
            gates = [name for name, _, _ in keep_cells] + gates
            patched = Netlist(patched_cells, functions)
            patched_order, _ = patched.cone(sinks + [patched_cells[name][1]["D"] for name in registers])
            after = patched.evaluate(patched_order, values)
            quiet = dict(values)
            quiet[f"{prefix}update_set"] = 0
            quiet[f"{meter}_eco_set_n"] = MASK
            run = netlist.evaluate(order, quiet)
            sign = run[data[-1]]
            taken = load & keep & (sign | ~stop & MASK)
            for register, net in zip(registers, data):
                expected = run[net] & (taken | ~load & MASK)
                if after[patched_cells[register][1]["D"]] != expected:
                    fail(f"{meter} point {point}: {register} does not follow the new rule after the patch")
            bucket_inputs = set(data)
            for net in sinks:
                if net not in bucket_inputs and after[net] != evaluated[net]:
                    fail(f"{meter} point {point}: the patch changes {net}")

            # Note the new cells and the rewired pins
            for name in sorted(set(patched_cells) - set(cells)):
                new_cells[name] = patched_cells[name]
            for cell in sorted(plan[3]) + registers:
                for pin, net in patched_cells[cell][1].items():
                    if net != cells[cell][1][pin]:
                        rewires.append((cell, pin, net))
            added = len(gates) + len(clone_of)
            log(f"{meter} point {point}: keep {keep_net} ({'true' if keep_polarity else 'inverted'}), "
                f"{added} cells, {len(clone_of)} of them clones, {len(patched_order)} cells checked")

        # Rate above 0 and rate 0 from the update's rate bits
        used = {net for _, pins in new_cells.values() for net in pins.values()}
        groups = []
        for group in range(4):
            name = f"{meter}_eco_rate_group{group}"
            pins = {pin: f"{prefix}update_rate[{4 * group + number}]" for number, pin in enumerate("ABCD")}
            pins["X"] = f"{name}_X"
            groups.append((name, pins))
        if f"{meter}_eco_rate" in used or f"{meter}_eco_stop" in used:
            for name, pins in groups:
                new_cells[name] = (LIBRARY + "or4_1", pins)
        tree_inputs = {pin: f"{name}_X" for (name, _), pin in zip(groups, "ABCD")}
        if f"{meter}_eco_rate" in used:
            new_cells[f"{meter}_eco_rate_any"] = (LIBRARY + "or4_1", dict(tree_inputs, X=f"{meter}_eco_rate"))
        if f"{meter}_eco_stop" in used:
            new_cells[f"{meter}_eco_rate_none"] = (LIBRARY + "nor4_1", dict(tree_inputs, Y=f"{meter}_eco_stop"))
        inverted = sorted((net for net, polarity in copies.items() if not polarity), key=lambda net: len(netlist.loads[net]))
        rename[f"{meter}_eco_set_n"] = inverted[0]

    # Write the cells and pins for the layout script
    def renamed(net):
        net = rename.get(net, net)
        if "_eco_" in net:
            net = "rate_eco_" + net.replace("_eco_", "_")
        return tcl_name(net)

    lines = ["# Written by eco/find_points.py from the release 1.0 netlist", "", "# name master {pin net ...}",
             "set eco_cells {"]
    for name, (master, pins) in new_cells.items():
        pin_list = " ".join(f"{pin} {{{renamed(net)}}}" for pin, net in pins.items())
        lines.append(f"  {{{renamed(name)} {master} {{{pin_list}}}}}")
    lines += ["}", "", "# instance pin net", "set eco_rewires {"]
    for cell, pin, net in rewires:
        lines.append(f"  {{{{{tcl_name(cell)}}} {pin} {{{renamed(net)}}}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    log(f"{len(new_cells)} cells and {len(rewires)} rewired pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
