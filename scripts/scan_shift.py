#!/usr/bin/env python3
"""Scan chains of a routed netlist: trace, shift testbench harness and report."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Verilog tokens of a structural netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Shift cycles a phase beyond twice the longest chain
MARGIN = 16

# One chain's line in the simulation log
RESULT_LINE = re.compile(
    r"^scan chain (\d+): length (\d+|none), polarity (true|inverted|unknown), unknown (\d+), "
    r"mismatches (\d+), compared (\d+), random (\d+), (PASS|FAIL)$")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.order = []

    def add_pin(self, name, direction, msb=None, lsb=None):
        if name not in self.pins:
            self.order.append(name)
        self.pins[name] = (direction, msb, lsb)

    def pin_bits(self, name):
        direction, msb, lsb = self.pins[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def direction(self, pin_bit):
        return self.pins[pin_bit.split("[")[0]][0]

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin][0] == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin][0] == "output"]


class Instance:
    def __init__(self, cell_name, name):
        self.cell_name = cell_name
        self.name = name
        self.connections = {}


class Module(Cell):
    def __init__(self, name, source):
        super().__init__(name, source)
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


# Models: only the module headers and port declarations are read
def parse_models(paths):
    cells = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.groups()
            cell = Cell(name, str(path))
            if re.search(r"\b(input|output|inout)\b", header):
                # ANSI header: a direction holds for the names after it
                direction, msb, lsb = None, None, None
                for item in header.split(","):
                    found = declaration.search(item)
                    if found:
                        direction = found.group(1)
                        msb = int(found.group(2)) if found.group(2) else None
                        lsb = int(found.group(3)) if found.group(3) else None
                        item = found.group(4)
                    port = item.strip().split()[-1] if item.strip() else None
                    if port and direction:
                        cell.add_pin(port, direction, msb, lsb)
            else:
                ports = [port.strip() for port in header.split(",") if port.strip()]
                for port in ports:
                    cell.order.append(port)
                for statement in body.split(";"):
                    found = declaration.match(statement.strip())
                    if not found:
                        continue
                    direction = found.group(1)
                    msb = int(found.group(2)) if found.group(2) else None
                    lsb = int(found.group(3)) if found.group(3) else None
                    for port in found.group(4).split(","):
                        port = port.strip()
                        if port:
                            cell.pins[port] = (direction, msb, lsb)
                missing = [port for port in cell.order if port not in cell.pins]
                if missing:
                    raise NetlistError(f"{path}: module {name} declares no direction for {', '.join(missing)}")
            cells[name] = cell
    return cells


# Structural netlists
class Tokens:
    def __init__(self, path):
        self.path = path
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        self.items = []
        for match in TOKEN.finditer(text):
            escaped, word, based, number, mark = match.groups()
            if escaped is not None:
                self.items.append(("id", escaped))
            elif word is not None:
                self.items.append(("id", word))
            elif based is not None:
                self.items.append(("const", based))
            elif number is not None:
                self.items.append(("num", number))
            else:
                self.items.append(("mark", mark))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, text=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if text is not None and item[1] != text:
            raise NetlistError(f"{self.path}: expected '{text}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def identifier(self):
        kind, text = self.take()
        if kind != "id":
            raise NetlistError(f"{self.path}: expected a name, found '{text}' at token {self.position}")
        return text


def parse_range(tokens):
    if tokens.peek()[1] != "[":
        return None, None
    tokens.take("[")
    msb = int(tokens.take()[1])
    tokens.take(":")
    lsb = int(tokens.take()[1])
    tokens.take("]")
    return msb, lsb


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xz?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def parse_expression(tokens, module):
    """Bits of a connection, most significant first."""
    kind, text = tokens.peek()
    if text == "{":
        tokens.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.peek()[1] == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if kind == "const":
        tokens.take()
        return constant_bits(text)
    if kind == "num":
        tokens.take()
        return constant_bits(f"32'd{text}")
    name = tokens.identifier()
    if tokens.peek()[1] == "[":
        tokens.take("[")
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take(":")
            low = int(tokens.take()[1])
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.peek()[0] != "end":
        kind, text = tokens.take()
        if text != "module":
            raise NetlistError(f"{path}: expected 'module', found '{text}'")
        module = Module(tokens.identifier(), str(path))
        tokens.take("(")
        while tokens.peek()[1] != ")":
            module.order.append(tokens.identifier())
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        while True:
            kind, text = tokens.peek()
            if text == "endmodule":
                tokens.take()
                break
            if text in ("input", "output", "inout", "wire", "supply0", "supply1"):
                tokens.take()
                msb, lsb = parse_range(tokens)
                while True:
                    name = tokens.identifier()
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if text in ("input", "output", "inout"):
                        module.pins[name] = (text, msb, lsb)
                    if tokens.peek()[1] == ",":
                        tokens.take(",")
                        continue
                    tokens.take(";")
                    break
                continue
            if text == "assign":
                tokens.take()
                left = parse_expression(tokens, module)
                tokens.take("=")
                right = parse_expression(tokens, module)
                tokens.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    instance = Instance("assign", f"assign {target}")
                    instance.connections = {"A": source, "Y": target}
                    module.instances.append(instance)
                continue
            if kind != "id":
                raise NetlistError(f"{path}: unparsed '{text}' in module {module.name}")
            cell_name = tokens.identifier()
            if tokens.peek()[1] == "#":
                raise NetlistError(f"{path}: parameters on {cell_name} in module {module.name}")
            instance = Instance(cell_name, tokens.identifier())
            tokens.take("(")
            connections = {}
            while tokens.peek()[1] != ")":
                tokens.take(".")
                pin = tokens.identifier()
                tokens.take("(")
                connections[pin] = parse_expression(tokens, module) if tokens.peek()[1] != ")" else []
                tokens.take(")")
                if tokens.peek()[1] == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            instance.connections = connections
            module.instances.append(instance)
        missing = [port for port in module.order if port not in module.pins]
        if missing:
            raise NetlistError(f"{path}: module {module.name} declares no direction for {', '.join(missing)}")
        modules[module.name] = module
    return modules


FLAVOUR = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


class Design:
    def __init__(self, top, netlists, models):
        self.cells = parse_models(models)
        self.modules = {}
        for path in netlists:
            for name, module in parse_netlist(path).items():
                if name in self.modules:
                    raise NetlistError(f"module {name} is defined in {self.modules[name].source} and {path}")
                self.modules[name] = module
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {', '.join(str(path) for path in netlists)}")
        self.top = top
        self.flavours = {}
        for module in self.modules.values():
            self.bind(module)

    def definition(self, name):
        if name in self.modules:
            return self.modules[name]
        if name in self.cells:
            return self.cells[name]
        # The kit models its RVT cells only, whose function every flavour shares
        found = FLAVOUR.match(name)
        if found and found.group(1) + "R" in self.cells:
            self.flavours[name] = self.cells[found.group(1) + "R"]
            return self.flavours[name]
        return None

    def bind(self, module):
        for instance in module.instances:
            if instance.cell_name == "assign":
                pins = {"A": ("input", instance.connections["A"]), "Y": ("output", instance.connections["Y"])}
            else:
                cell = self.definition(instance.cell_name)
                if cell is None:
                    raise NetlistError(f"no model for cell {instance.cell_name} ({instance.name} in {module.name})")
                pins = {}
                for pin, bits in instance.connections.items():
                    if pin not in cell.pins:
                        raise NetlistError(f"{instance.cell_name} has no pin {pin} ({instance.name} in {module.name})")
                    pin_bits = cell.pin_bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{len(bits)} bits on {instance.name}.{pin} of {len(pin_bits)} in {module.name}")
                    for pin_bit, net in zip(pin_bits, bits):
                        pins[pin_bit] = (cell.direction(pin_bit), net)
            instance.pins = {pin: net for pin, (direction, net) in pins.items()}
            for pin, (direction, net) in pins.items():
                if direction == "output":
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads.setdefault(net, []).append((instance, pin))


# Cell roles in a scan path
def role(design, instance):
    if instance.cell_name == "assign":
        return "buffer"
    if instance.cell_name in design.modules:
        return "block"
    name = instance.cell_name
    cell = design.definition(name)
    pins = set(cell.pins)
    if {"CLK", "SI", "SE"} <= pins and ("QN" in pins or "Q" in pins):
        return "scan_flop"
    if "GCLK" in pins:
        return "clock_gate"
    if re.match(r"^(DFF|DHL|DLL|SDF)", name):
        return "flop"
    if len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
        if name.startswith(("INV", "CKINVDC")):
            return "inverter"
        if name.startswith(("BUF", "HB")):
            return "buffer"
    return "logic"


def through(design, instance):
    """Output net and inversion of a buffer or inverter."""
    if instance.cell_name == "assign":
        return instance.pins.get("Y"), 0
    output = design.definition(instance.cell_name).outputs()[0]
    return instance.pins.get(output), int(role(design, instance) == "inverter")


class Scope:
    def __init__(self, path, module, parent=None, instance=None):
        self.path = path
        self.module = module
        self.parent = parent
        self.instance = instance

    def name(self, local):
        return f"{self.path}.{local}" if self.path else local


def scopes_of(design):
    top = Scope("", design.modules[design.top])
    found = [top]
    queue = [top]
    while queue:
        scope = queue.pop()
        for instance in scope.module.instances:
            if instance.cell_name in design.modules:
                child = Scope(scope.name(instance.name), design.modules[instance.cell_name], scope, instance)
                found.append(child)
                queue.append(child)
    return found


def is_scan_out(pin):
    return pin.split("[")[0].startswith("scan_out")


def is_scan_in(pin):
    return pin.split("[")[0].startswith("scan_in")


def successors(design, scope, net):
    """Scan path ends reached from a net through buffers and inverters:
    scan inputs of flops, scan inputs of blocks and scan output ports."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        module = scope.module
        base = net.split("[")[0]
        if base in module.pins and module.pins[base][0] == "output" and is_scan_out(base):
            found.append(("port", net, inversions))
        for instance, pin in module.loads.get(net, []):
            cell_role = role(design, instance)
            if cell_role == "scan_flop" and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell_role == "block" and is_scan_in(pin):
                found.append(("block", (instance, pin), inversions))
            elif cell_role in ("buffer", "inverter"):
                output, inverts = through(design, instance)
                queue.append((output, inversions + inverts))
    return found


def clock_root(design, scope, net, memo):
    key = (scope.path, net)
    if key in memo:
        return memo[key]
    root = "none"
    module = scope.module
    base = net.split("[")[0] if net else None
    if net is None:
        root = "none"
    elif base in module.pins and module.pins[base][0] == "input":
        if scope.parent is None:
            root = net
        else:
            outer = scope.instance.pins.get(net)
            root = clock_root(design, scope.parent, outer, memo) if outer else "none"
    elif net in module.drivers:
        instance, pin = module.drivers[net]
        cell_role = role(design, instance)
        if cell_role == "clock_gate":
            root = clock_root(design, scope, instance.pins.get("CLK"), memo)
        elif cell_role in ("buffer", "inverter"):
            input_pin = "A" if instance.cell_name == "assign" else design.definition(instance.cell_name).inputs()[0]
            root = clock_root(design, scope, instance.pins.get(input_pin), memo)
    memo[key] = root
    return root


def trace(design, chain_count):
    """Follows every scan_in port of the top through the hierarchy."""
    top = design.modules[design.top]
    scopes = {scope.path: scope for scope in scopes_of(design)}
    child_scope = {}
    for scope in scopes.values():
        if scope.parent is not None:
            child_scope[(scope.parent.path, scope.instance.name)] = scope
    memo = {}

    # Every flop of the hierarchy
    flops = {}
    unscanned = []
    for scope in scopes.values():
        for instance in scope.module.instances:
            cell_role = role(design, instance)
            if cell_role == "scan_flop":
                flops[scope.name(instance.name)] = (scope, instance)
            elif cell_role == "flop":
                unscanned.append(scope.name(instance.name))

    chains = []
    on_chain = set()
    for index in range(chain_count):
        chain = {"index": index, "scan_in": f"scan_in[{index}]", "scan_out": None, "flops": 0,
                 "inversions": 0, "clocks": [], "blocks": [], "members": [], "error": None}
        scope = scopes[""]
        net = chain["scan_in"] if top.pins["scan_in"][1] is not None else "scan_in"
        clocks = set()
        while True:
            found = successors(design, scope, net)
            if len(found) == 0:
                chain["error"] = f"broken after {chain['members'][-1] if chain['members'] else chain['scan_in']}" \
                    f" (net {scope.name(net)} reaches no scan input)"
                break
            if len(found) > 1:
                chain["error"] = f"forks at net {scope.name(net)} into {len(found)} scan inputs"
                break
            kind, target, inversions = found[0]
            chain["inversions"] += inversions
            if kind == "flop":
                name = scope.name(target.name)
                if name in on_chain:
                    chain["error"] = f"reaches {name} a second time"
                    break
                on_chain.add(name)
                chain["members"].append(name)
                chain["flops"] += 1
                cell = design.definition(target.cell_name)
                output = "QN" if "QN" in cell.pins else "Q"
                chain["inversions"] += output == "QN"
                clocks.add(clock_root(design, scope, target.pins.get("CLK"), memo))
                net = target.pins.get(output)
                if net is None:
                    chain["error"] = f"{name} has no {output} net"
                    break
            elif kind == "block":
                instance, pin = target
                scope = child_scope[(scope.path, instance.name)]
                chain["blocks"].append(f"{scope.path}.{pin}")
                net = pin
            else:
                if scope.parent is None:
                    chain["scan_out"] = target
                    break
                net = scope.instance.pins.get(target)
                if net is None:
                    chain["error"] = f"{scope.path}.{target} is open"
                    break
                scope = scope.parent
        chain["clocks"] = sorted(clocks)
        if chain["error"] is None and chain["inversions"] % 2:
            chain["error"] = f"inverts: {chain['inversions']} inversions from scan_in to scan_out"
        chains.append(chain)

    used = [chain["scan_out"] for chain in chains if chain["scan_out"]]
    for port in set(used):
        if used.count(port) > 1:
            for chain in chains:
                if chain["scan_out"] == port and chain["error"] is None:
                    chain["error"] = f"shares {port} with another chain"
    off_chain = sorted(name for name in flops if name not in on_chain)
    clock_ports = sorted({clock_root(design, scope, instance.pins.get("CLK"), memo)
                          for scope, instance in flops.values()})
    return chains, off_chain, unscanned, len(flops), clock_ports


# Harness of the testbench: the level under its own ports, with chain
# numbers mapped to its scan ports
def write_harness(design, chains, clock_ports, bound, path):
    top = design.modules[design.top]
    count = len(chains)
    out_bit = {}
    for chain in chains:
        if chain["scan_out"]:
            out_bit[chain["scan_out"]] = chain["index"]
    for chain in chains:
        default = f"scan_out[{chain['index']}]"
        if not chain["scan_out"] and default not in out_bit:
            out_bit[default] = chain["index"]

    lines = [
        "// Generated by scripts/scan_shift.py from the netlist of " + design.top,
        "`timescale 1ns/1ps",
        "",
        "package scan_shift_pkg;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int BOUND = {bound};",
        "endpackage",
        "",
        "module scan_shift_dut",
        "  import scan_shift_pkg::*;",
        "(",
        "  input  logic              clock,",
        "  input  logic              scan_enable,",
        "  input  logic [CHAINS-1:0] chain_in,",
        "  output logic [CHAINS-1:0] chain_out",
        ");",
        "",
    ]
    msb, lsb = top.pins["scan_out"][1:]
    lines.append(f"  wire [{msb}:{lsb}] scan_out_bits;" if msb is not None else "  wire scan_out_bits;")
    lines.append("")
    for port, index in sorted(out_bit.items(), key=lambda item: item[1]):
        lines.append(f"  assign chain_out[{index}] = scan_out_bits{port[len('scan_out'):]};")
    lines.append("")
    lines.append(f"  {design.top} dut (")
    connections = []
    for port in top.order:
        direction, msb, lsb = top.pins[port]
        if port in clock_ports:
            value = "clock"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "scan_in":
            if msb is None:
                value = "chain_in[0]"
            else:
                step = -1 if msb >= lsb else 1
                value = "{" + ", ".join(f"chain_in[{bit}]" for bit in range(msb, lsb + step, step)) + "}"
        elif port == "scan_out":
            value = "scan_out_bits"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_flavours(design, path):
    lines = ["// Generated by scripts/scan_shift.py: the kit's RVT model under each other flavour's name", ""]
    for name, cell in sorted(design.flavours.items()):
        lines.append(f"module {name} ({', '.join(cell.order)});")
        for pin in cell.order:
            direction, msb, lsb = cell.pins[pin]
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            lines.append(f"  {direction}{width} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in cell.order)
        lines.append(f"  {cell.name} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    design = Design(arguments.level, arguments.netlist, arguments.models)
    top = design.modules[design.top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in top.pins:
            raise NetlistError(f"{design.top} has no port {port}")
    direction, msb, lsb = top.pins["scan_in"]
    chain_count = abs(msb - lsb) + 1 if msb is not None else 1

    chains, off_chain, unscanned, flop_count, clock_ports = trace(design, chain_count)
    if "none" in clock_ports:
        raise NetlistError("a scan flop has no clock port behind it")
    longest = max([chain["flops"] for chain in chains] + [math.ceil(flop_count / chain_count)])
    bound = 2 * longest + MARGIN

    write_harness(design, chains, clock_ports, bound, out / "harness.sv")
    write_flavours(design, out / "flavours.v")
    files = [str(Path(path).absolute()) for path in arguments.models]
    files += [str((out / "flavours.v").absolute())]
    files += [str(Path(path).absolute()) for path in arguments.netlist]
    files += [str((out / "harness.sv").absolute())]
    (out / "files.f").write_text("\n".join(files) + "\n")

    summary = {"level": arguments.level, "netlists": [str(path) for path in arguments.netlist],
               "chains": chains, "bound": bound, "flops": flop_count, "off_chain": off_chain,
               "unscanned": unscanned, "clock_ports": clock_ports}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    for chain in chains:
        if chain["error"]:
            print(f"chain {chain['index']} from {chain['scan_in']}: {chain['error']}")
    traced = sum(chain["error"] is None for chain in chains)
    print(f"{arguments.level}: {traced} of {chain_count} chains traced, {flop_count} scan flops,"
          f" {len(off_chain)} on no chain; {bound} shift cycles a phase")


def report(arguments):
    out = Path(arguments.out)
    failures = []
    try:
        summary = json.loads((out / "chains.json").read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL: no chain trace: {error}")
        return 1
    chains = summary["chains"]

    # Results of the shift simulation
    results = {}
    status = None
    try:
        status = int((out / "sim.status").read_text().split()[0])
    except (OSError, ValueError, IndexError):
        failures.append("the simulation left no exit status")
    try:
        log = (out / "sim.log").read_text(errors="replace").splitlines()
    except OSError:
        log = []
        failures.append("the simulation left no log")
    for line in log:
        line = line.strip()
        if line.startswith("scan chain "):
            found = RESULT_LINE.match(line)
            if not found:
                failures.append(f"unparsed result line: {line}")
                continue
            index, length, polarity, unknown, mismatches, compared, random, verdict = found.groups()
            results[int(index)] = {"length": None if length == "none" else int(length), "polarity": polarity,
                                   "unknown": int(unknown), "mismatches": int(mismatches),
                                   "compared": int(compared), "random": int(random), "verdict": verdict}
    if status not in (None, 0):
        failures.append(f"the simulation exited {status}")
    if not any(line.strip() == "scan shift done" for line in log):
        failures.append("the simulation did not reach its end")

    rows = []
    for chain in chains:
        reasons = []
        if chain["error"]:
            reasons.append(chain["error"])
        result = results.get(chain["index"])
        length = "-"
        if result is None:
            reasons.append("no result from the simulation")
        else:
            if result["length"] is not None:
                length = str(result["length"])
            if result["verdict"] != "PASS":
                reasons.append(f"simulation: length {result['length'] if result['length'] is not None else 'none'},"
                               f" polarity {result['polarity']}, {result['unknown']} unknown,"
                               f" {result['mismatches']} mismatches")
            if result["length"] is not None and result["length"] != chain["flops"]:
                reasons.append(f"shifts through {result['length']} flops, the netlist holds {chain['flops']}")
            if result["length"] is not None and result["random"] <= chain["flops"]:
                reasons.append(f"only {result['random']} random bits compared")
        clock = "+".join(chain["clocks"]) or "-"
        through = ", ".join(chain["blocks"]) or "-"
        rows.append((summary["level"], str(chain["index"]), chain["scan_in"], chain["scan_out"] or "-", clock,
                     length, str(chain["flops"]), "FAIL" if reasons else "PASS", through, "; ".join(reasons)))

    header = ("level", "chain", "scan_in", "scan_out", "clock", "length", "flops", "result", "through", "cause")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = []
    for row in [header] + rows:
        cells = [row[column].ljust(widths[column]) if column in (0, 2, 3, 4, 8) else row[column].rjust(widths[column])
                 for column in range(len(header) - 1)]
        lines.append(("  ".join(cells) + "  " + row[-1]).rstrip())
    lines.append("")
    on_chains = summary["flops"] - len(summary["off_chain"])
    lines.append(f"{on_chains} of {summary['flops']} scan flops on the chains, "
                 f"{len(summary['unscanned'])} flops without scan, {summary['bound']} shift cycles a phase")
    if summary["off_chain"]:
        shown = ", ".join(summary["off_chain"][:10])
        failures.append(f"{len(summary['off_chain'])} scan flops on no chain ({shown})")
    if summary["unscanned"]:
        failures.append(f"{len(summary['unscanned'])} flops without scan ({', '.join(summary['unscanned'][:10])})")
    failed_chains = sum(row[7] == "FAIL" for row in rows)
    if failed_chains:
        failures.append(f"{failed_chains} of {len(rows)} chains failed")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append("scan shift: " + ("FAIL" if failures else "PASS") + f" ({summary['level']})")
    text = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


# A copy of a netlist with one chain cut: the scan input of the middle
# flop of a chain is left open
def cut(arguments):
    summary = json.loads(Path(arguments.chains).read_text())
    chain = summary["chains"][arguments.chain]
    if chain["error"] or not chain["members"]:
        raise NetlistError(f"chain {arguments.chain} is not whole in {arguments.chains}")
    victim = chain["members"][len(chain["members"]) // 2]
    text = Path(arguments.netlist).read_text()
    name = re.escape(victim)
    found = re.search(r"(?m)^\s*\w+\s+(?:\\" + name + r"\s|" + name + r")\s*\(", text)
    if not found:
        raise NetlistError(f"no instance {victim} in {arguments.netlist}")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    changed, count = re.subn(r"\.SI\((?:[^()]*)\)", ".SI()", statement)
    if count != 1:
        raise NetlistError(f"{victim} has {count} SI connections")
    Path(arguments.out).write_text(text[:found.start()] + changed + text[end:])
    print(f"chain {arguments.chain} cut at {victim}, flop {len(chain['members']) // 2 + 1} of {len(chain['members'])}")


# The cut netlist must fail in the simulation itself, on the cut chain only
def expect_cut(arguments):
    out = Path(arguments.out)
    problems = []
    try:
        text = (out / "report.txt").read_text()
        log = (out / "sim.log").read_text(errors="replace")
        status = int((out / "sim.status").read_text().split()[0])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: the run on the cut netlist left no report: {error}")
        return 1
    if "scan shift: FAIL" not in text:
        problems.append("the report passes the cut netlist")
    if status == 0:
        problems.append("the simulation passed the cut netlist")
    for line in log.splitlines():
        found = RESULT_LINE.match(line.strip())
        if not found:
            continue
        index, verdict = int(found.group(1)), found.group(8)
        if index == arguments.chain and verdict != "FAIL":
            problems.append(f"the simulation passed the cut chain {index}")
        if index != arguments.chain and verdict != "PASS":
            problems.append(f"the simulation failed chain {index}, which is whole")
    if f"scan chain {arguments.chain}:" not in log:
        problems.append(f"the simulation gave no result for chain {arguments.chain}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"scan self-test: PASS (chain {arguments.chain} cut, and the shift simulation failed on it alone)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="trace the chains and write the testbench harness")
    command.add_argument("--level", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command = commands.add_parser("report", help="the report of a run, from its trace and simulation log")
    command.add_argument("--out", required=True)
    command = commands.add_parser("cut", help="a netlist with one chain cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("expect-cut", help="check that a run on a cut netlist failed on that chain")
    command.add_argument("--out", required=True)
    command.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            try:
                prepare(arguments)
            except OSError as error:
                raise NetlistError(f"cannot read {error.filename}: {error.strerror}") from error
            return 0
        if arguments.command == "report":
            return report(arguments)
        if arguments.command == "cut":
            cut(arguments)
            return 0
        return expect_cut(arguments)
    except (NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        # A netlist that can't be read still leaves a failing report
        if arguments.command == "prepare":
            Path(arguments.out, "report.txt").write_text(f"FAIL: {error}\nscan shift: FAIL ({arguments.level})\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
