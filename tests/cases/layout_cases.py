#!/usr/bin/env python3
"""Writes the layout report's small LEF and DEF cases and their list, layout_cases.txt."""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
NOTICE = "# Written by tests/cases/layout_cases.py. Edit that script and run it again."
UNITS = 1000
# The rows are five cell rows tall, to keep the files small
ROW_HEIGHT = 1.35

# Library

CELLS = {
    "INVx1": (0.162, [("A", "INPUT"), ("Y", "OUTPUT")]),
    "BUFx2": (0.324, [("A", "INPUT"), ("Y", "OUTPUT")]),
    "NAND2x1": (0.27, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    "SDFHx1": (1.35, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")]),
}
SPECIAL_CELLS = [
    ("TIELOx1_ASAP7_75t_L", 0.216, "CORE TIELOW", [("L", "OUTPUT")]),
    ("TAPCELL_ASAP7_75t_L", 0.108, "CORE WELLTAP", []),
    ("FILLER_ASAP7_75t_R", 0.054, "CORE SPACER", []),
    ("DECAPx1_ASAP7_75t_R", 0.324, "CORE SPACER", []),
    # Stands in for a large amount of ordinary logic
    ("WIDEx1_ASAP7_75t_R", 36.0, "CORE", [("A", "INPUT"), ("Y", "OUTPUT")]),
]
BLOCKS = {
    "ram_case": (8.0, 10.0, [("addr[0]", "INPUT", "M4", 7.9, 5.0)]),
    "bank_slice": (20.0, 40.0, [
        ("mem_rdata[0]", "INPUT", "M5", 5.0, 0.0), ("mem_arvalid", "OUTPUT", "M5", 15.0, 0.0),
        ("core_clk", "INPUT", "M5", 4.0, 40.0), ("ann_valid", "OUTPUT", "M5", 10.0, 40.0),
        ("scan_in[0]", "INPUT", "M5", 12.0, 40.0), ("scan_out[0]", "OUTPUT", "M5", 14.0, 40.0)]),
    "formatter": (44.0, 12.0, [
        ("ann_valid[1]", "INPUT", "M5", 10.0, 0.0), ("ann_valid[2]", "INPUT", "M5", 34.0, 0.0),
        ("core_clk", "INPUT", "M5", 30.0, 0.0), ("dma_tdata[0]", "OUTPUT", "M5", 17.0, 12.0),
        ("dma_tvalid", "OUTPUT", "M5", 22.0, 12.0)]),
}


def pin_rect(layer, x, y, width, height):
    """A small pin shape at the edge point x, y of a block, inside its outline."""
    if layer == "M5":
        y0 = 0.0 if y == 0.0 else height - 0.084
        return f"{x - 0.012:.3f} {y0:.3f} {x + 0.012:.3f} {y0 + 0.084:.3f}"
    x0 = width - 0.084 if x > width / 2 else 0.0
    return f"{x0:.3f} {y - 0.012:.3f} {x0 + 0.084:.3f} {y + 0.012:.3f}"


def write_lef():
    lines = [NOTICE, "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"  DATABASE MICRONS {UNITS} ;", "END UNITS", "",
             "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t", "",
             "SITE case_rows", "  CLASS CORE ;", f"  SIZE 0.054 BY {ROW_HEIGHT} ;", "END case_rows", ""]
    for index in range(1, 10):
        direction = "HORIZONTAL" if index % 2 else "VERTICAL"
        lines += [f"LAYER M{index}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;", "  WIDTH 0.024 ;",
                  f"END M{index}", ""]
        if index < 9:
            lines += [f"LAYER V{index}", "  TYPE CUT ;", f"END V{index}", ""]
    for index in range(1, 9):
        name = f"VIA{index}{index + 1}"
        lines += [f"VIA {name} DEFAULT"]
        for layer in (f"M{index}", f"V{index}", f"M{index + 1}"):
            lines += [f"  LAYER {layer} ;", "    RECT -0.012 -0.012 0.012 0.012 ;"]
        lines += [f"END {name}", ""]

    def macro(name, width, height, kind, pins, site=True):
        body = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width:.3f} BY {height:.3f} ;"]
        if site:
            body.append("  SITE asap7sc7p5t ;")
        for pin_name, direction, layer, rect in pins:
            use = "CLOCK" if pin_name == "CLK" else "SIGNAL"
            body += [f"  PIN {pin_name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                     f"      LAYER {layer} ;", f"        RECT {rect} ;", "    END", f"  END {pin_name}"]
        body += [f"END {name}", ""]
        return body

    for base, (width, pins) in CELLS.items():
        for flavour in ("L", "R", "SL"):
            shapes = [(pin, direction, "M1", f"{0.02 + 0.05 * index:.3f} 0.05 {0.038 + 0.05 * index:.3f} 0.2")
                      for index, (pin, direction) in enumerate(pins)]
            lines += macro(f"{base}_ASAP7_75t_{flavour}", width, 0.27, "CORE", shapes)
    for name, width, kind, pins in SPECIAL_CELLS:
        shapes = [(pin, direction, "M1", "0.02 0.05 0.038 0.2") for pin, direction in pins]
        lines += macro(name, width, 0.27, kind, shapes)
    for name, (width, height, pins) in BLOCKS.items():
        shapes = [(pin, direction, layer, pin_rect(layer, x, y, width, height))
                  for pin, direction, layer, x, y in pins]
        lines += macro(name, width, height, "BLOCK", shapes, site=False)
    lines.append("END LIBRARY")
    (HERE / "layout_cells.lef").write_text("\n".join(lines) + "\n")


# DEF pieces

def dbu(value):
    return int(round(value * UNITS))


class Design:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.components = []
        self.pins = []
        self.nets = []
        self.special = []

    def rows(self):
        count_y = int((self.height - 1.08 - 1.0) / ROW_HEIGHT)
        count_x = int((self.width - 1.08) / 0.054)
        return [f"ROW ROW_{index} case_rows 540 {1080 + dbu(ROW_HEIGHT) * index} N DO {count_x} BY 1 STEP 54 0 ;"
                for index in range(count_y)]

    def cell(self, name, master, x, y, status="PLACED", orient="N"):
        self.components.append((name, master, dbu(x), dbu(y), status, orient))

    def port(self, name, direction, edge, along, single_line=False):
        layer = "M5" if edge in ("north", "south") else "M4"
        shape = "( -12 -42 ) ( 12 42 )" if layer == "M5" else "( -42 -12 ) ( 42 12 )"
        x, y = {"south": (dbu(along), 42), "north": (dbu(along), dbu(self.height) - 42),
                "west": (42, dbu(along)), "east": (dbu(self.width) - 42, dbu(along))}[edge]
        self.place_port(name, direction, layer, shape, x, y, single_line)

    def place_port(self, name, direction, layer, shape, x, y, single_line=False):
        if single_line:
            self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                             f"+ LAYER {layer} {shape} + PLACED ( {x} {y} ) N ;")
        else:
            self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                             f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;")

    def net(self, name, connections, use="SIGNAL", routing=None):
        parts = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
        text = f"    - {name} {parts} + USE {use}"
        if routing:
            text += "\n      + ROUTED " + "\n      NEW ".join(routing)
        self.nets.append(text + " ;")

    def supplies(self, stripes):
        for supply, offset in (("VDD", 0), ("VSS", 135)):
            self.pins.append(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE "
                             f"{'POWER' if supply == 'VDD' else 'GROUND'}\n      + PORT\n"
                             f"        + LAYER M6 ( -1000 -144 ) ( 1000 144 )\n"
                             f"        + FIXED ( {dbu(self.width / 2)} {dbu(self.height / 2) + offset * 10} ) N ;")
            shapes = [f"M1 18 + SHAPE FOLLOWPIN ( 540 {1080 + offset} ) ( {dbu(self.width) - 540} * )"]
            for layer, y in stripes:
                shapes.append(f"{layer} 288 + SHAPE STRIPE ( 540 {dbu(y) + offset * 10} ) "
                              f"( {dbu(self.width) - 540} * )")
            self.special.append(f"    - {supply} ( * {supply} ) + USE {'POWER' if supply == 'VDD' else 'GROUND'}\n"
                                "      + ROUTED " + "\n      NEW ".join(shapes) + " ;")

    def text(self, comment, units=True):
        lines = [NOTICE, f"# {comment}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"DESIGN {self.name} ;"]
        if units:
            lines.append(f"UNITS DISTANCE MICRONS {UNITS} ;")
        lines.append(f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;")
        lines += self.rows()
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, status, orient in self.components:
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"] + self.pins + ["END PINS"]
        lines += [f"SPECIALNETS {len(self.special)} ;"] + self.special + ["END SPECIALNETS"]
        lines += [f"NETS {len(self.nets)} ;"] + self.nets + ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


def spare_group(design, index, x, y, flops, gates):
    """A spare group about x, y: its tie cell, scan flops and gates with tied inputs."""
    prefix = f"spare_g{index}"
    design.cell(f"{prefix}_tie", "TIELOx1_ASAP7_75t_L", x, y, "FIXED")
    tied = []
    for flop in range(flops):
        design.cell(f"{prefix}_flop{flop}", "SDFHx1_ASAP7_75t_L", x + 0.27 * (flop % 2) * 6,
                    y + 0.27 * (flop // 2 + 1), "FIXED")
        tied.append((f"{prefix}_flop{flop}", "D"))
    for gate in range(gates):
        master = "NAND2x1" if gate % 2 == 0 else "INVx1"
        name = f"{prefix}_{master}_{gate // 2}"
        design.cell(name, f"{master}_ASAP7_75t_L", x - 0.54 - 0.54 * (gate // 2), y + 0.27 * (gate % 2), "FIXED")
        tied += [(name, "A")] + ([(name, "B")] if master == "NAND2x1" else [])
    design.net(f"{prefix}_lo", [(f"{prefix}_tie", "L")] + tied)
    return [f"{prefix}_flop{flop}" for flop in range(flops)]


def chain(design, port_in, flops, port_out, enable, enable_source):
    """Stitches the flops between the scan ports and puts them all on the scan enable."""
    source = ("PIN", port_in)
    for index, flop in enumerate(flops):
        design.net(f"scan_link_{index}", [source, (flop, "SI")])
        source = (flop, "QN")
    design.net(f"scan_link_{len(flops)}", [source, ("PIN", port_out)])
    design.net(enable, [enable_source] + [(flop, "SE") for flop in flops])


# Bank slice: 40 x 30 um with one SRAM stand-in, the pick logic to the
# south-east and the larger spare group beside it

def bank_slice(variant=""):
    design = Design("bank_slice", 40.0, 30.0)
    design.cell("u_ram", "ram_case", 1.08, 10.8, "FIXED")
    grant = [f"u_read_scheduler.grant_q\\[{index}\\]" for index in range(4)]
    for index, name in enumerate(grant):
        design.cell(name, "SDFHx1_ASAP7_75t_L", 28.0 + 1.4 * index, 8.1)
    design.cell("u_desc_fetch.count_q\\[0\\]", "SDFHx1_ASAP7_75t_R", 12.0, 4.05)
    flavours = ["L", "R", "R", "L", "R", "R", "L", "R", "R", "R", "SL", "SL"]
    if variant == "slvt":
        flavours = ["SL"] * 12
    for index, flavour in enumerate(flavours):
        base = ("INVx1", "NAND2x1", "BUFx2")[index % 3]
        design.cell(f"u_logic_{index}", f"{base}_ASAP7_75t_{flavour}", 6.0 + 2.5 * index, 1.08 + 0.27 * (index % 5))
    bulk = {"spare_share": 13, "start": 6}.get(variant, 1)
    for index in range(bulk):
        design.cell(f"u_bulk_{index}", "WIDEx1_ASAP7_75t_R", 1.08, 23.0 + 0.27 * index)
    design.cell("clkbuf_0_core_clk", "BUFx2_ASAP7_75t_L", 20.0, 28.08)
    design.cell("u_clock_gate_stub", "NAND2x1_ASAP7_75t_L", 22.0, 28.08)
    for index in range(4):
        design.cell(f"TAP_{index}", "TAPCELL_ASAP7_75t_L", 0.54, 1.08 + 0.54 * index)
        design.cell(f"FILLER_{index}", "FILLER_ASAP7_75t_R", 38.0, 1.08 + 0.27 * index)
    design.cell("DECAP_0", "DECAPx1_ASAP7_75t_R", 36.0, 1.08)
    if variant in ("utilization", "start"):
        for index in range(11 if variant == "utilization" else 5):
            design.cell(f"u_ram_extra_{index}", "ram_case", 10.0 + 8.0 * (index % 3), 0.5 + 10.0 * (index // 3),
                        "FIXED")

    large_at = {"spare_larger_far": (3.0, 27.0), "spare_coverage": (31.0, 11.0)}.get(variant, (31.0, 11.0))
    plain_at = (33.0, 14.0) if variant == "spare_coverage" else (14.0, 24.0)
    large_flops, large_gates = (2, 2) if variant == "spare_larger" else (3, 4)
    spares = spare_group(design, 0, *large_at, large_flops, large_gates)
    spares += spare_group(design, 1, *plain_at, 2, 2)
    if variant == "spare_tie":
        design.components = [item for item in design.components if item[0] != "spare_g1_tie"]

    design.port("mem_rdata[0]", "INPUT", "south", 5.0)
    design.port("mem_rvalid", "INPUT", "north" if variant == "pins" else "south", 7.0)
    design.port("mem_arvalid", "OUTPUT", "south", 9.0, single_line=True)
    for index, name in enumerate(("core_clk", "rst_n", "scan_en", "scan_in[0]", "ann_valid", "line_credit")):
        direction = "OUTPUT" if name == "ann_valid" else "INPUT"
        design.port(name, direction, "north", 20.0 + 2.0 * index)
    design.port("scan_out[0]", "OUTPUT", "north", 34.0)
    if variant == "pin_inside":
        design.place_port("sts_drop", "OUTPUT", "M5", "( -12 -42 ) ( 12 42 )", 20000, 15000)
    design.supplies([("M6", 5.0), ("M6", 20.0)])
    if variant == "power_layers":
        design.special.append("    - test_mode ( * SE ) + USE SIGNAL\n"
                              "      + ROUTED M8 64 + SHAPE STRIPE ( 540 12000 ) ( 39000 * ) ;")

    design.net("core_clk", [("PIN", "core_clk"), ("clkbuf_0_core_clk", "A")], "CLOCK",
               None if variant == "unrouted" else
               ["M5 ( 20000 29958 ) ( * 28400 ) VIA45", "M4 ( 20000 28400 ) ( 20100 * ) VIA34",
                "M3 ( 20100 28400 ) ( * 28215 ) VIA23", "M2 ( 20100 28215 ) ( 20150 * ) VIA12"])
    clocked = grant + ["u_desc_fetch.count_q\\[0\\]"] + spares
    if variant == "spare_clock":
        clocked.remove("spare_g1_flop1")
        design.net("gated_clock", [("u_clock_gate_stub", "Y"), ("spare_g1_flop1", "CLK")])
    design.net("clknet_0_core_clk", [("clkbuf_0_core_clk", "Y")] + [(flop, "CLK") for flop in clocked], "CLOCK")
    order = grant + spares + ["u_desc_fetch.count_q\\[0\\]"]
    if variant == "spare_scan":
        order.remove("spare_g1_flop0")
        design.nets = [net.replace("( spare_g1_tie L )", "( spare_g1_tie L ) ( spare_g1_flop0 SI )")
                       for net in design.nets]
    chain(design, "scan_in[0]", order, "scan_out[0]", "scan_en", ("PIN", "scan_en"))
    high = ["M6 ( 8000 6000 ) ( 30000 * ) VIA56"]
    if variant == "layers":
        high = ["M6 ( 8000 6000 ) VIA67", "M7 ( 8000 6000 ) ( 30000 * ) VIA67", "M6 ( 30000 6000 ) VIA56"]
    design.net("mem_rdata[0]", [("PIN", "mem_rdata[0]"), ("u_logic_0", "A")], routing=(None if variant == "unrouted"
               else ["M5 ( 5000 42 ) ( * 1300 ) VIA45", "M4 ( 5000 1300 ) ( 6000 * ) VIA34",
                     "M3 ( 6000 1300 ) ( * 1215 ) VIA23", "M2 ( 6000 1215 ) ( 6081 * ) VIA12"]))
    design.net("u_logic_1_out", [("u_logic_1", "Y"), ("u_logic_9", "A")], routing=(None if variant == "unrouted"
               else ["M2 ( 8600 1350 ) ( 9000 * ) VIA23", "M3 ( 9000 1350 ) ( * 6000 ) VIA34",
                     "M4 ( 9000 6000 ) ( 8000 * ) VIA45", "M5 ( 8000 6000 ) VIA56"] + high +
               ["M5 ( 30000 6000 ) ( * 1620 ) VIA45", "M4 ( 30000 1620 ) RECT ( -12 -12 60 12 ) VIA34",
                "M3 ( 30000 1620 ) ( * 1485 ) VIA23"]))
    if variant == "bad_via":
        design.nets[-1] = design.nets[-1].replace("VIA23 ;", "VIA99 ;")
    return design


def formatter(variant=""):
    design = Design("formatter", 50.0, 14.0)
    for index in range(6):
        design.cell(f"u_merge.pick_q\\[{index}\\]", "SDFHx1_ASAP7_75t_L", 4.0 + 7.0 * index, 4.05)
        design.cell(f"u_pack.lane_{index}", "NAND2x1_ASAP7_75t_R", 5.0 + 7.0 * index, 8.1)
    design.cell("clkbuf_0_core_clk", "BUFx2_ASAP7_75t_L", 30.0, 1.35)
    design.cell("TAP_0", "TAPCELL_ASAP7_75t_L", 0.54, 1.08)
    spares = spare_group(design, 0, 25.0, 7.0, 2, 2)
    flops = [f"u_merge.pick_q\\[{index}\\]" for index in range(6)] + spares

    design.port("dma_tdata[0]", "OUTPUT", "north", 20.0)
    design.port("dma_tvalid", "OUTPUT", "south" if variant == "pins" else "north", 22.0)
    for index, name in enumerate(("ann_valid[1]", "core_clk", "scan_en", "scan_in[0]", "scan_out[0]")):
        design.port(name, "OUTPUT" if name.startswith("scan_out") else "INPUT", "south", 10.0 + 4.0 * index)
    design.port("line_credit[1]", "OUTPUT", "north" if variant == "pins" else "south", 40.0)
    design.supplies([("M6", 7.0)])

    design.net("core_clk", [("PIN", "core_clk"), ("clkbuf_0_core_clk", "A")], "CLOCK")
    design.net("clknet_0_core_clk", [("clkbuf_0_core_clk", "Y")] + [(flop, "CLK") for flop in flops], "CLOCK")
    chain(design, "scan_in[0]", flops, "scan_out[0]", "scan_en", ("PIN", "scan_en"))
    design.net("dma_tdata[0]", [("u_pack.lane_3", "Y"), ("PIN", "dma_tdata[0]")],
               routing=["M2 ( 26000 8235 ) ( 20000 * ) VIA23", "M3 ( 20000 8235 ) ( * 10000 ) VIA34",
                        "M4 ( 20000 10000 ) VIA45", "M5 ( 20000 10000 ) ( * 13958 )"])
    return design


# Top: 100 x 80 um, four 20 x 40 um slices in a row with 4 um channels, the
# formatter 4 um above slices 1 and 2, and the register block to the
# north-west

def readout_top(variant=""):
    design = Design("readout_top", 100.0, 80.0)
    slice_x = [4.0, 28.0, 52.0, 76.0]
    if variant == "arrangement":
        slice_x = [4.0, 52.0, 28.0, 76.0]
    for index, x in enumerate(slice_x):
        design.cell(f"u_bank{index}", "bank_slice", x, 6.0, "FIXED")
    design.cell("u_formatter", "formatter", 28.0, 60.0 if variant == "channels" else 50.0, "FIXED")
    irq = ["u_reg_block.irq_status_q\\[0\\]", "u_reg_block.irq_enable_q\\[0\\]"]
    design.cell(irq[0], "SDFHx1_ASAP7_75t_L", 6.0, 70.2)
    design.cell(irq[1], "SDFHx1_ASAP7_75t_L", 8.0, 70.2)
    design.cell("u_mem_stage0.rdata_q\\[0\\]", "SDFHx1_ASAP7_75t_R", 9.0, 2.16)
    design.cell("u_dma_stage.tvalid_q", "SDFHx1_ASAP7_75t_SL", 50.0, 75.06)
    design.cell("u_scan_stage.enable_buf", "BUFx2_ASAP7_75t_L", 97.0, 19.98)
    design.cell("clkbuf_0_core_clk", "BUFx2_ASAP7_75t_L", 20.0, 77.76)
    design.cell("TAP_0", "TAPCELL_ASAP7_75t_L", 0.54, 1.08)

    spares = spare_group(design, 0, 11.0, 66.0, 3, 4)
    for index, (x, y) in enumerate([(50.0, 3.0), (2.5, 20.0), (97.0, 20.0), (90.0, 66.0), (50.0, 70.0),
                                    (50.0, 30.0)]):
        spares += spare_group(design, index + 1, x, y, 2, 2)
    flops = irq + ["u_mem_stage0.rdata_q\\[0\\]", "u_dma_stage.tvalid_q"] + spares

    mem_x = {"mem0_rdata[0]": 9.0, "mem1_arvalid": 35.0, "mem2_rvalid": 60.0, "mem3_araddr[0]": 85.0}
    if variant == "memory_columns":
        mem_x["mem1_arvalid"] = 55.0
    for name, x in mem_x.items():
        design.port(name, "OUTPUT" if "_ar" in name else "INPUT", "south", x)
    for name, x in (("reg_awvalid", 10.0), ("reg_irq", 14.0), ("core_clk", 20.0), ("cfg_clk", 22.0),
                    ("core_rst_n", 24.0), ("cfg_rst_n", 26.0), ("dma_tdata[0]", 45.0), ("dma_tvalid", 50.0)):
        edge = "south" if variant == "pins" and name == "core_clk" else "north"
        design.port(name, "OUTPUT" if name.startswith(("dma", "reg_irq")) else "INPUT", edge, x)
    design.port("scan_en", "INPUT", "west", 20.0)
    design.port("scan_in[0]", "INPUT", "west", 22.0)
    design.port("scan_out[0]", "OUTPUT", "east", 22.0)
    design.supplies([("M8", 10.0), ("M9", 40.0), ("M8", 70.0)])

    design.net("core_clk", [("PIN", "core_clk"), ("clkbuf_0_core_clk", "A")], "CLOCK")
    design.net("clknet_0_core_clk", [("clkbuf_0_core_clk", "Y"), ("u_bank0", "core_clk"), ("u_formatter", "core_clk")]
               + [(flop, "CLK") for flop in flops], "CLOCK")
    chain(design, "scan_in[0]", flops, "scan_out[0]", "scan_en_buffered", ("u_scan_stage.enable_buf", "Y"))
    design.net("mem0_rdata[0]", [("PIN", "mem0_rdata[0]"), ("u_bank0", "mem_rdata[0]")],
               routing=["M5 ( 9000 42 ) ( * 6042 )"])
    design.net("ann_valid_1", [("u_bank1", "ann_valid"), ("u_formatter", "ann_valid[1]")],
               routing=["M5 ( 38000 45958 ) ( * 50042 )"])
    crossing = "M4" if variant == "over_partitions" else "M7"
    design.net("scan_en", [("PIN", "scan_en"), ("u_scan_stage.enable_buf", "A")],
               routing=["M4 ( 42 20000 ) ( 2000 * ) VIA45", "M5 ( 2000 20000 ) VIA56", "M6 ( 2000 20000 ) VIA67",
                        f"{crossing} ( 2000 20000 ) ( 98000 * ) VIA67", "M6 ( 98000 20000 ) VIA56",
                        "M5 ( 98000 20000 ) VIA45", "M4 ( 98000 20000 ) VIA34", "M3 ( 98000 20000 ) VIA23",
                        "M2 ( 98000 20000 ) VIA12"])
    stage = ["M2 ( 50500 75200 ) ( 50800 * ) VIA23", "M3 ( 50800 75200 ) ( * 79958 ) VIA34",
             "M4 ( 50800 79958 ) ( 50000 * ) VIA45", "M5 ( 50000 79958 ) ( * 79900 )"]
    if variant == "signal_m8":
        stage.append("M8 ( 50000 76000 ) ( 60000 * )")
    design.net("dma_tvalid", [("u_dma_stage.tvalid_q", "QN"), ("PIN", "dma_tvalid")], routing=stage)
    return design


# The good cases are far below the starting utilization, which cases of
# their own hold to its window
LAYOUT_CHECKS = "slvt,utilization,channels,pins,layers,spares"

CASES = [
    # case, level, design, what it breaks, check, expected key
    ("layout_slice.def", "bank_slice", bank_slice(), "the bank slice's good case", LAYOUT_CHECKS, "pass"),
    ("layout_slice_slvt.def", "bank_slice", bank_slice("slvt"), "twelve SLVT cells of 32", "slvt", "slvt"),
    ("layout_slice_utilization.def", "bank_slice", bank_slice("utilization"), "twelve SRAMs in a small core",
     "utilization", "utilization"),
    ("layout_slice_start.def", "bank_slice", bank_slice("start"), "52% of the core at the start", "start", "pass"),
    ("layout_slice_start_low.def", "bank_slice", bank_slice(), "9% of the core at the start", "start", "start"),
    ("layout_slice_start_high.def", "bank_slice", bank_slice("utilization"), "93% of the core at the start",
     "start", "start"),
    ("layout_top_start.def", "readout_top", readout_top(), "the top, whose start is not bounded", "start", "pass"),
    ("layout_slice_pins.def", "bank_slice", bank_slice("pins"), "mem_rvalid on the north edge", "pins",
     "pins.sides"),
    ("layout_slice_pin_inside.def", "bank_slice", bank_slice("pin_inside"), "sts_drop inside the outline",
     "pins", "pins.boundary"),
    ("layout_slice_layers.def", "bank_slice", bank_slice("layers"), "a signal wire on M7", "layers",
     "layers.signal"),
    ("layout_slice_unrouted.def", "bank_slice", bank_slice("unrouted"), "no routed signal wire", "layers",
     "layers.signal"),
    ("layout_slice_power_layers.def", "bank_slice", bank_slice("power_layers"), "a signal special net on M8",
     "layers", "layers.power"),
    ("layout_slice_spare_share.def", "bank_slice", bank_slice("spare_share"), "spares under 2% of the cells",
     "spares", "spares.share"),
    ("layout_slice_spare_coverage.def", "bank_slice", bank_slice("spare_coverage"),
     "both spare groups in the south-east", "spares", "spares.coverage"),
    ("layout_slice_spare_larger.def", "bank_slice", bank_slice("spare_larger"), "spare groups of one size",
     "spares", "spares.larger"),
    ("layout_slice_spare_larger_far.def", "bank_slice", bank_slice("spare_larger_far"),
     "the larger spare group far from the pick logic", "spares", "spares.larger"),
    ("layout_slice_spare_tie.def", "bank_slice", bank_slice("spare_tie"), "a spare group without its tie cell",
     "spares", "spares.groups"),
    ("layout_slice_spare_scan.def", "bank_slice", bank_slice("spare_scan"), "a spare flop with its scan input tied",
     "spares", "spares.scan"),
    ("layout_slice_spare_clock.def", "bank_slice", bank_slice("spare_clock"), "a spare flop on a gate output",
     "spares", "spares.clock"),
    ("layout_slice_bad_via.def", "bank_slice", bank_slice("bad_via"), "a via that no LEF defines", "all", "input"),
    ("layout_formatter.def", "formatter", formatter(), "the formatter's good case", LAYOUT_CHECKS, "pass"),
    ("layout_formatter_pins.def", "formatter", formatter("pins"), "dma_tvalid south, line_credit north", "pins",
     "pins.sides"),
    ("layout_top.def", "readout_top", readout_top(), "the top's good case", LAYOUT_CHECKS, "pass"),
    ("layout_top_channels.def", "readout_top", readout_top("channels"), "the formatter 14 um above the slices",
     "channels", "channels.width"),
    ("layout_top_arrangement.def", "readout_top", readout_top("arrangement"), "slices 1 and 2 swapped", "channels",
     "channels.arrangement"),
    ("layout_top_pins.def", "readout_top", readout_top("pins"), "core_clk on the south edge", "pins", "pins.sides"),
    ("layout_top_memory_columns.def", "readout_top", readout_top("memory_columns"), "mem1_arvalid under slice 2",
     "pins", "pins.memory"),
    ("layout_top_over_partitions.def", "readout_top", readout_top("over_partitions"),
     "scan_en crosses the slices on M4", "layers", "layers.over_partitions"),
    ("layout_top_signal_m8.def", "readout_top", readout_top("signal_m8"), "a signal wire on M8", "layers",
     "layers.signal"),
]


def main():
    write_lef()
    manifest = [NOTICE, "# case level lef check expected [floorplan]"]
    for case, level, design, comment, check, expected in CASES:
        (HERE / case).write_text(design.text(comment))
        manifest.append(f"{case} {level} layout_cells.lef {check} {expected}")

    # Inputs that can't be read
    good = bank_slice().text("no UNITS statement", units=False)
    (HERE / "layout_slice_no_units.def").write_text(good)
    manifest.append("layout_slice_no_units.def bank_slice layout_cells.lef all input")
    text = bank_slice().text("cut off inside the nets")
    (HERE / "layout_slice_truncated.def").write_text(text[:text.index("    - scan_link_3")])
    manifest.append("layout_slice_truncated.def bank_slice layout_cells.lef all input")
    text = bank_slice().text("a cell whose master is in no LEF")
    (HERE / "layout_slice_unknown_master.def").write_text(text.replace("u_logic_4 NAND2x1", "u_logic_4 NAND9x9"))
    manifest.append("layout_slice_unknown_master.def bank_slice layout_cells.lef all input")
    manifest += ["layout_formatter.def bank_slice layout_cells.lef all input",
                 "layout_missing.def bank_slice layout_cells.lef all input",
                 "layout_slice.def bank_slice layout_missing.lef all input"]

    # The top's floorplan script gives the port sides
    (HERE / "layout_floorplan_empty.tcl").write_text(NOTICE + "\n# A floorplan that places no pins\n")
    (HERE / "layout_floorplan_clock_south.tcl").write_text(
        NOTICE + "\n# The clocks on the south edge\n"
        "place_pin_row [ports_matching mem*_r* mem*_ar* core_clk cfg_clk] south 1 99\n"
        "place_pin_row [ports_matching reg_* core_rst_n cfg_rst_n dma_*] north 1 99\n"
        "place_pin_row [ports_matching scan_en scan_in*] west 1 79\n"
        "place_pin_row [ports_matching scan_out*] east 1 79\n")
    manifest += ["layout_top.def readout_top layout_cells.lef pins input layout_floorplan_empty.tcl",
                 "layout_top.def readout_top layout_cells.lef pins pins.clocks layout_floorplan_clock_south.tcl"]
    (HERE / "layout_cases.txt").write_text("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
