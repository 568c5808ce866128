#!/usr/bin/env python3
"""Writes the small two-level design on which the clock report and flat
timing are tested: netlists and SPEF of timing_block and timing_top."""

from pathlib import Path

CASES = Path(__file__).resolve().parent

BUF2 = "BUFx2_ASAP7_75t_L"
BUF4 = "BUFx4_ASAP7_75t_L"
INV = "INVx1_ASAP7_75t_L"
NAND = "NAND2xp5_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"
GATE = "ICGx1_ASAP7_75t_L"
SRAM = "fakeram_256x128"

# Output pin of each cell; every other pin is an input
OUTPUTS = {BUF2: "Y", BUF4: "Y", INV: "Y", NAND: "Y", FLOP: "QN", GATE: "GCLK",
           SRAM: "rd_out", "timing_block": "dout"}


# The SRAM's inputs need 50 ps of hold, so each comes through three buffers
def delay_chain(name, source, sink, length=3):
    nets = [source] + [f"{name}_net{index}" for index in range(1, length)] + [sink]
    return [(f"{name}_{index}", BUF2, {"A": nets[index], "Y": nets[index + 1]}) for index in range(length)]


# Block: a root buffer, one plain and one gated leaf, four flops and an SRAM
BLOCK = {
    "name": "timing_block",
    "inputs": ["clk", "se", "din"],
    "outputs": ["dout"],
    "vectors": {"ram_address": 8, "ram_write": 128, "ram_read": 128},
    "cells": [
        ("u_clk_root", BUF4, {"A": "clk", "Y": "clk_root"}),
        ("u_clk_leaf", BUF4, {"A": "clk_root", "Y": "clk_leaf"}),
        ("u_clk_gate", GATE, {"CLK": "clk_root", "ENA": "enable", "SE": "se", "GCLK": "clk_gated"}),
        ("r_in", FLOP, {"CLK": "clk_leaf", "D": "din", "QN": "in_n"}),
        ("r_enable", FLOP, {"CLK": "clk_leaf", "D": "in_n", "QN": "enable"}),
        ("u_invert", INV, {"A": "in_n", "Y": "in_p"}),
        ("r_middle", FLOP, {"CLK": "clk_gated", "D": "in_p", "QN": "middle"}),
        ("u_ram", SRAM, {"clk": "clk_leaf", "ce_in": "ram_enable", "we_in": "ram_write_enable",
                         "addr_in": "ram_address", "wd_in": "ram_write", "rd_out": "ram_read"}),
    ] + delay_chain("u_enable", "in_n", "ram_enable")
      + delay_chain("u_write_enable", "enable", "ram_write_enable")
      + delay_chain("u_address", "middle", "ram_address[0]")
      + delay_chain("u_write", "in_n", "ram_write[0]") + [
        ("u_combine", NAND, {"A": "middle", "B": "ram_read[0]", "Y": "combined"}),
        ("r_out", FLOP, {"CLK": "clk_gated", "D": "combined", "QN": "out_n"}),
        ("u_out", BUF2, {"A": "out_n", "Y": "dout"}),
    ],
}

# Top: two blocks in a row between an input and an output flop, whose
# clock is delayed by two buffers to meet the blocks' leaves. The input
# flop reaches the first block through two more, which hold needs.
TOP = {
    "name": "timing_top",
    "inputs": ["clk", "se", "din"],
    "outputs": ["dout"],
    "cells": [
        ("u_clk_root", BUF4, {"A": "clk", "Y": "clk_root"}),
        ("u_clk_delay", BUF2, {"A": "clk_root", "Y": "clk_delayed"}),
        ("u_clk_leaf", BUF2, {"A": "clk_delayed", "Y": "clk_leaf"}),
        ("t_in", FLOP, {"CLK": "clk_leaf", "D": "din", "QN": "first"}),
        ("u_hold_a", BUF2, {"A": "first", "Y": "first_a"}),
        ("u_hold_b", BUF2, {"A": "first_a", "Y": "first_b"}),
        ("u_left", "timing_block", {"clk": "clk_root", "se": "se", "din": "first_b", "dout": "between"}),
        ("u_right", "timing_block", {"clk": "clk_root", "se": "se", "din": "between", "dout": "last"}),
        ("t_out", FLOP, {"CLK": "clk_leaf", "D": "last", "QN": "out_n"}),
        ("u_out", BUF2, {"A": "out_n", "Y": "dout"}),
    ],
}

# Wire values per net: resistance from the driver to the star point and on
# to each load (ohm), and capacitance at each node (fF). Clock nets are
# longer than data nets.
CLOCK_WIRE = (40.0, 60.0, 1.2)
DATA_WIRE = (15.0, 25.0, 0.4)


def verilog(design):
    ports = design["inputs"] + design["outputs"]
    vectors = design.get("vectors", {})
    lines = ["// Written by timing_cases.py", f"module {design['name']} (", "    " + ",\n    ".join(ports) + ");"]
    lines += [f"  input {port};" for port in design["inputs"]]
    lines += [f"  output {port};" for port in design["outputs"]]
    lines += [f"  wire [{width - 1}:0] {vector};" for vector, width in vectors.items()]
    scalars = {net for _, _, pins in design["cells"] for net in pins.values()}
    scalars -= set(ports) | set(vectors)
    lines += [f"  wire {net};" for net in sorted(scalars) if "[" not in net]
    lines.append("")
    for name, cell, pins in design["cells"]:
        connections = ",\n      ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design):
    vectors = design.get("vectors", {})
    nets = {}
    for name, cell, pins in design["cells"]:
        for pin, net in pins.items():
            direction = "O" if OUTPUTS[cell] == pin else "I"
            if net in vectors:
                # Only bit 0 of a vector is wired
                pin, net = pin + "[0]", net + "[0]"
            nets.setdefault(net, []).append((f"{name}:{pin}", direction, cell))
    lines = [
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{design["name"]}"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "timing_cases.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        "*PORTS",
    ]
    lines += [f"{port} I" for port in design["inputs"]]
    lines += [f"{port} O" for port in design["outputs"]]
    for net, pins in sorted(nets.items()):
        nodes = []
        if net in design["inputs"]:
            nodes.append((net, "I", None, True))
        if net in design["outputs"]:
            nodes.append((net, "O", None, True))
        nodes += [(pin, direction, cell, False) for pin, direction, cell in pins]
        # The driver is the input port or the one output pin, and every
        # other node is a load of the star
        drivers = [node for node in nodes if (node[3] and node[1] == "I") or (not node[3] and node[1] == "O")]
        loads = [node for node in nodes if node not in drivers]
        trunk, branch, cap = CLOCK_WIRE if net.startswith("clk") else DATA_WIRE
        star = f"{net}:1"
        total = cap * (len(nodes) + 1)
        lines += ["", f"*D_NET {net} {total:.3f}", "*CONN"]
        for name, direction, cell, is_port in nodes:
            if is_port:
                lines.append(f"*P {name} {direction}")
            else:
                lines.append(f"*I {name} {direction} *D {cell}")
        lines.append("*CAP")
        for index, node in enumerate([star] + [node[0] for node in nodes], start=1):
            lines.append(f"{index} {node} {cap:.3f}")
        lines.append("*RES")
        index = 1
        for node in drivers:
            lines.append(f"{index} {node[0]} {star} {trunk:.1f}")
            index += 1
        for node in loads:
            lines.append(f"{index} {star} {node[0]} {branch:.1f}")
            index += 1
        lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    for design in (BLOCK, TOP):
        (CASES / f"{design['name']}.v").write_text(verilog(design))
        (CASES / f"{design['name']}.spef").write_text(spef(design))


if __name__ == "__main__":
    main()
