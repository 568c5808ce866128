#!/usr/bin/env python3
"""Finds nets of a routed netlist by their function, for an ECO."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def block_end(text, start):
    """Index just past the brace that closes the block opened before start."""
    depth = 1
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    return len(text)


def read_liberty(paths):
    """Output functions of every cell, {cell: {pin: function or None}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        position = 0
        cell_pattern = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
        while True:
            match = cell_pattern.search(text, position)
            if not match:
                break
            end = block_end(text, match.end())
            body = text[match.end():end]
            position = end
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction or direction.group(1) != "output":
                    continue
                function = re.search(r"(?<![_\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = function.group(1) if function else None
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                pins = {pin: None for pin in pins}
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    """Instances of the flat netlist: {name: (cell, {pin: net})}, and its input ports."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "input":
            inputs.extend(expand_declaration(statement[len("input"):]))
            continue
        if head in ("output", "wire", "module", "endmodule", "inout"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, inputs, assigns


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand_declaration(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    if match:
        high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
        step = 1 if high >= low else -1
        return [f"{name.strip()}[{bit}]" for name in names.split(",") for bit in range(low, high + step, step)]
    return [name.strip().lstrip("\\") for name in text.split(",")]


def compile_function(function):
    """A Liberty function as a Python expression over pin values."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return compile(f"({expression}) & MASK", function, "eval")


class Simulation:
    def __init__(self, instances, inputs, assigns, cells, seed):
        self.instances = instances
        self.cells = cells
        self.random = random.Random(seed)
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.driver = {}
        self.compiled = {}
        self.unknown = set()
        for name, (cell, pins) in instances.items():
            outputs = cells.get(cell)
            if outputs is None:
                self.unknown.add(cell)
                outputs = {}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        for port in inputs:
            self.values[port] = self.random.getrandbits(WIDTH)
        self.alias = dict(assigns)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                # Undriven nets and the outputs of unmodelled cells are cut points
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            function = self.cells[cell][pin]
            if function is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            missing = [pins[input_pin] for input_pin in self.input_pins(function)
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            pin_values = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                          for input_pin in self.input_pins(function)}
            self.values[current] = eval(self.compiled[key], {"MASK": MASK}, {"v": pin_values})
            stack.pop()
        return self.values[net]

    @staticmethod
    def input_pins(function):
        return re.findall(r"\b([A-Za-z_]\w*)\b", function)

    def cone(self, net, depth):
        """Nets behind a net, up to depth cells back, stopping at cut points."""
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                current = self.alias.get(current, current)
                if current not in self.driver:
                    continue
                name, pin = self.driver[current]
                cell, pins = self.instances[name]
                if self.cells[cell][pin] is None:
                    continue
                for input_pin, input_net in pins.items():
                    if input_pin in self.cells[cell] or input_net in seen:
                        continue
                    seen.add(input_net)
                    following.append(input_net)
            frontier = following
        return seen


def buffered(instances, simulation, net):
    name, _ = simulation.driver.get(net, ("", ""))
    return bool(name) and bool(re.match(r"(BUF|INV|HB)", instances[name][0]))


def pick_nets(instances, simulation, matches):
    """The root of the equal nets (a driver that is no buffer), and those of its sense."""
    ranked = sorted(matches, key=lambda entry: (buffered(instances, simulation, entry[0]), entry[0]))
    net, sense = ranked[0]
    return net, sense, [other for other, other_sense in ranked if other_sense == sense]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--queries", required=True)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances, inputs, assigns = read_netlist(arguments.netlist)
    simulation = Simulation(instances, inputs, assigns, cells, arguments.seed)
    unknown = simulation.unknown - {"TAPCELL_ASAP7_75t_R"}
    if unknown:
        print("find_nets: cells without a Liberty view, taken as cut points:", " ".join(sorted(unknown)))
    draw = random.Random(arguments.seed + 1)

    registers = {}
    for name, (cell, pins) in instances.items():
        if "$" in name and "QN" in pins:
            registers[name.split("$")[0]] = name

    def register(name):
        if name not in registers:
            sys.exit(f"find_nets: no register {name}")
        return instances[registers[name]][1]

    def share(probability):
        value = 0
        for bit in range(WIDTH):
            if draw.random() < probability:
                value |= 1 << bit
        return value

    def set_register(name, value):
        simulation.values[register(name)["QN"]] = ~value & MASK

    def q(name):
        return ~simulation.value(register(name)["QN"]) & MASK

    def zero(name, high, low):
        value = MASK
        for bit in range(low, high + 1):
            value &= ~q(f"{name}[{bit}]") & MASK
        return value

    def n(value):
        return ~value & MASK

    # Logic that the RTL names, such as the scheduler's pick or a register
    # write strobe, leaves no name in a netlist, so we simulate the netlist
    # on random register and port values and look for the net that behaves
    # as each query of the file asks:
    #   enable NAME PATTERN  the net that holds every register of PATTERN
    #                        (* is the only wildcard) while it is at one
    #                        value, the select of their hold muxes
    #   equal NAME EXPR      the net equal to EXPR, a Python expression of
    #                        q("reg"), zero("reg", high, low) and n(x) (not)
    #   prefer REG HIGH LOW VALUE  a field drawn as VALUE in 30% of draws
    #   likely REG..         registers drawn as 1 in 80% of draws
    # Draws come first, then the queries. A query that no net answers stops
    # the run.
    queries = []
    for line in Path(arguments.queries).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        kind, rest = line.split(None, 1)
        if kind == "prefer":
            name, high, low, value = rest.split()
            chosen = share(0.3)
            for bit in range(int(low), int(high) + 1):
                level = MASK if (int(value, 0) >> (bit - int(low))) & 1 else 0
                set_register(f"{name}[{bit}]", (chosen & level) | (~chosen & draw.getrandbits(WIDTH) & MASK))
        elif kind == "likely":
            for name in rest.split():
                set_register(name, share(0.8))
        elif kind in ("enable", "equal"):
            name, definition = rest.split(None, 1)
            queries.append((kind, name, definition.strip()))
        else:
            sys.exit(f"find_nets: unknown query {kind}")

    lines = [f"# Written by eco/find_nets.py from {arguments.netlist} and {arguments.queries}"]
    all_nets = None
    for kind, name, definition in queries:
        if kind == "enable":
            net, sense, same, detail = find_enable(instances, simulation, definition, arguments.depth)
        else:
            if all_nets is None:
                all_nets = sorted({net for _, pins in instances.values() for net in pins.values()})
            target = eval(definition, {"q": q, "zero": zero, "n": n, "MASK": MASK})
            count = bin(target).count("1")
            if count < WIDTH // 32 or count > WIDTH - WIDTH // 32:
                sys.exit(f"find_nets: {name} is {count} of {WIDTH} draws high, too few to tell nets apart")
            matches = []
            for candidate in all_nets:
                value = simulation.value(candidate)
                if value == target:
                    matches.append((candidate, "high"))
                elif value == ~target & MASK:
                    matches.append((candidate, "low"))
            if not matches:
                sys.exit(f"find_nets: no net equals {name}")
            net, sense, same = pick_nets(instances, simulation, matches)
            detail = f"high in {count} of {WIDTH} draws"
        low = 1 if sense == "low" else 0
        print(f"find_nets: {name} is net {net}, {sense} when true ({detail}), {len(same)} equal nets of that sense")
        lines.append(f"set found({name},net) {{{net}}}")
        lines.append(f"set found({name},nets) {{{' '.join(same)}}}")
        lines.append(f"set found({name},low) {low}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")


def find_enable(instances, simulation, pattern, depth):
    matcher = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    group = sorted(name for name in instances if matcher.match(name))
    if not group:
        sys.exit(f"find_nets: no register matches {pattern}")

    # Every register of the group keeps its value
    held = MASK
    candidates = set()
    for name in group:
        cell, pins = instances[name]
        if "D" not in pins or "QN" not in pins:
            sys.exit(f"find_nets: {name} ({cell}) has no D and QN pins")
        data = simulation.value(pins["D"])
        state = ~simulation.value(pins["QN"]) & MASK
        held &= ~(data ^ state) & MASK
        candidates |= simulation.cone(pins["D"], depth)

    # A net that is at one value only while the group holds, and is so as
    # often as the group holds, bar the draws in which the new value equals
    # the old by chance. The enable is true at the other value.
    best = []
    for net in sorted(candidates):
        value = simulation.value(net)
        for level, sense in ((value, "low"), (~value & MASK, "high")):
            if level & ~held:
                continue
            count = bin(level).count("1")
            if count:
                best.append((count, net, sense))
    if not best:
        sys.exit(f"find_nets: no net holds every register of {pattern}")
    top = max(count for count, _, _ in best)
    held_count = bin(held).count("1")
    if top < 0.9 * held_count or top == WIDTH:
        sys.exit(f"find_nets: the best net holds {pattern} in {top} of {held_count} draws")
    net, sense, same = pick_nets(instances, simulation,
                                 [(net, sense) for count, net, sense in best if count == top])
    return net, sense, same, f"{pattern} holds in {held_count} of {WIDTH} draws"


if __name__ == "__main__":
    main()
