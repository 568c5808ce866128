#!/usr/bin/env python3
"""File lists, port classes and the broken copies of the reset check (tb/xcheck_tb.sv)."""

import argparse
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "xcheck_tb.sv"
LEVELS = ("bank_slice", "formatter", "readout_top")
PARTITIONS = ("bank_slice", "formatter")
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"xcheck: {message}", file=sys.stderr)
    sys.exit(1)


def rtl_files(level):
    design = ROOT / "designs" / f"{level}.json"
    if not design.exists():
        design = ROOT / "design.json"
    return json.loads(design.read_text())["files"]


def macro_models():
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / "macros").glob("*.v"))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(path, name):
    try:
        text = strip_comments(pathlib.Path(path).read_text())
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"\bmodule\s+{name}\b", text)
    if not start:
        return None
    end = re.search(r"\bendmodule\b", text[start.end():])
    if not end:
        fail(f"{path}: module {name} has no endmodule")
    return text[start.end():start.end() + end.start()]


def ports(body):
    """Direction of every port of a module body, ANSI header or not."""
    directions = {}
    header = re.match(r"\s*(?:import[^;]*;\s*)*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", body, re.S)
    items = header.group(1).split(",") if header else []
    direction = None
    for item in items:
        words = re.findall(r"[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", " ", item))
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction and words:
            directions[words[-1]] = direction
    for kind, names in re.findall(r"\b(input|output|inout)\b([^;()]*);", body):
        for name in re.sub(r"\[[^\]]*\]", " ", names).split(","):
            words = re.findall(r"[A-Za-z_][\w$]*", name)
            if words:
                directions[words[-1]] = kind
    return directions


def bench_table(level):
    """Control and data rows of one level's block in the bench."""
    text = BENCH.read_text()
    block = re.search(rf"begin\s*:\s*g_{level}\b(.*?)end\s*:\s*g_{level}\b", text, re.S)
    if not block:
        fail(f"{BENCH.name} has no block g_{level}")
    rows = re.findall(r"`(control|data)_port\(\s*(\w+)\s*\)", block.group(1))
    if not rows:
        fail(f"{BENCH.name}: block g_{level} lists no ports")
    return rows


def command_ports(args):
    body = None
    for source in args.sources:
        body = module_text(source, args.level)
        if body is not None:
            break
    if body is None:
        fail(f"module {args.level} is in none of {' '.join(args.sources)}")
    directions = ports(body)
    if not directions:
        fail(f"no ports read from module {args.level}")
    rows = bench_table(args.level)
    listed = {}
    errors = []
    for kind, name in rows:
        if name in listed:
            errors.append(f"{name} is listed twice")
        listed[name] = kind
        if name not in directions:
            errors.append(f"{name} is not a port of {args.level}")
        elif directions[name] != "output":
            errors.append(f"{name} is an {directions[name]} of {args.level}")
    for name, direction in sorted(directions.items()):
        if direction == "output" and name not in listed:
            errors.append(f"output {name} of {args.level} is in neither class")
    for error in errors:
        print(f"xcheck: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)
    control = sum(1 for kind in listed.values() if kind == "control")
    print(f"{args.level}: {control} control and {len(listed) - control} data outputs classified")


def command_cells(args):
    """The kit's cell models for every flavour the netlists use, without
    the cells that macros/ models itself. Primitives are kept once."""
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        fail(f"no cell models in {kit}")
    own = set()
    for model in macro_models():
        own.update(re.findall(r"^\s*module\s+(\w+)", (ROOT / model).read_text(), re.M))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.S | re.M)
    seen = set()
    written = []
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            parts = [re.search(r"^`timescale[^\n]*\n", text, re.M).group(0)]
            for match in block.finditer(text):
                kind, name = match.group(1), match.group(2)
                piece = match.group(0)
                if kind == "module":
                    name = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                    piece = piece.replace(match.group(2), name, 1)
                if name in own or name in seen:
                    continue
                seen.add(name)
                parts.append("`celldefine\n" + piece + "`endcelldefine\n" if kind == "module" else piece)
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text("".join(parts))
            written.append(str(target))
    (out / "cells.f").write_text("".join(f"{path}\n" for path in written))
    print(f"{len(seen)} cell models and primitives in {out}")


def netlist_of(level, overrides):
    path = overrides.get(level, f"build/{level}/final/final.v")
    if not (ROOT / path).is_file():
        fail(f"netlist of {level} not found: {path}")
    return path


def command_files(args):
    overrides = dict(item.split("=", 1) for item in args.netlist)
    if args.kind == "rtl":
        files = args.rtl.split() if args.rtl else rtl_files(args.level)
        if not files:
            fail("empty RTL file list")
        files = files + macro_models()
    else:
        netlists = [netlist_of(args.level, overrides)]
        if args.level == "readout_top":
            netlists += [netlist_of(level, overrides) for level in PARTITIONS]
        cells = pathlib.Path(args.cells) / "cells.f"
        if not cells.is_file():
            fail(f"no cell list {cells}")
        files = ["rtl/readout_pkg.sv"] + cells.read_text().split() + macro_models() + netlists
    files.append(str(BENCH.relative_to(ROOT)))
    for path in files:
        if not (ROOT / path).is_file():
            fail(f"file not found: {path}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("".join(f"{path}\n" for path in files))
    if args.kind == "gate":
        print(" ".join(netlists))


def edit_copy(source, target, pattern, replacement, count):
    """Copy source to target with pattern replaced; the edit must match exactly count times."""
    text, made = re.subn(pattern, replacement, (ROOT / source).read_text(), flags=re.M)
    if made != count:
        fail(f"{source}: {made} matches of {pattern!r}, expected {count}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return str(target)


def command_break(args):
    """Broken inputs for the self-test, one folder each."""
    out = pathlib.Path(args.out)
    files = rtl_files("bank_slice")

    # Reset of the head-valid flop removed, so ann_valid never leaves x
    copy = edit_copy("rtl/slice_out.sv", out / "no_reset" / "slice_out.sv",
                     r"^(\s*if \(!rst_n\) begin\n(?:\s*\w+\s*<= '0;\n)*)\s*head_valid_q\s*<= 1'b0;\n",
                     r"\1", 1)
    listed = [copy if path == "rtl/slice_out.sv" else path for path in files]
    (out / "no_reset" / "rtl.txt").write_text(" ".join(listed) + "\n")

    # A control output renamed, so a port of the table is missing
    copy = edit_copy("rtl/bank_slice.sv", out / "missing_port" / "bank_slice.sv",
                     r"(?<!\.)\bsts_bypass\b", "sts_bypass_count", 2)
    listed = [copy if path == "rtl/bank_slice.sv" else path for path in files]
    (out / "missing_port" / "rtl.txt").write_text(" ".join(listed) + "\n")

    netlist = ROOT / args.netlist
    if not netlist.is_file():
        fail(f"netlist not found: {args.netlist}")
    text = netlist.read_text()

    # The head-valid flop of the routed slice fed from its own output, as if
    # its reset gate were gone, so ann_valid stays x
    flop = re.search(r"^\s*SDFH\w+\s+\\u_slice_out\.head_valid_q\S*\s*\((.*?)\);", text, re.S | re.M)
    if not flop:
        fail(f"{args.netlist}: no head-valid flop of slice_out")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(1)))
    if "D" not in pins or "QN" not in pins:
        fail(f"{args.netlist}: head-valid flop without D or QN")
    tied = flop.group(0).replace(f".D({pins['D']})", f".D({pins['QN']})")
    target = out / "tied_flop" / "final.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:flop.start()] + tied + text[flop.end():])

    # The netlist cut off inside a cell, with its endmodule kept
    lines = text.splitlines(keepends=True)
    cut = next(index for index in range(len(lines) // 2, len(lines)) if lines[index].rstrip().endswith(","))
    target = out / "cut_netlist" / "final.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines[:cut + 1]) + "endmodule\n")
    print(f"broken inputs in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="write the file list of one run")
    files.add_argument("--level", choices=LEVELS, required=True)
    files.add_argument("--kind", choices=("rtl", "gate"), required=True)
    files.add_argument("--out", required=True)
    files.add_argument("--rtl", default="", help="RTL files in place of the design file's list")
    files.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH in place of the final netlist")
    files.add_argument("--cells", default="build/xcheck/cells")
    files.set_defaults(run=command_files)

    table = commands.add_parser("ports", help="hold the bench's port classes to a level's ports")
    table.add_argument("--level", choices=LEVELS, required=True)
    table.add_argument("sources", nargs="+")
    table.set_defaults(run=command_ports)

    cells = commands.add_parser("cells", help="the kit's cell models for every flavour")
    cells.add_argument("--out", required=True)
    cells.set_defaults(run=command_cells)

    broken = commands.add_parser("break", help="broken inputs for the self-test")
    broken.add_argument("--out", required=True)
    broken.add_argument("--netlist", default="build/bank_slice/final/final.v")
    broken.set_defaults(run=command_break)

    args = parser.parse_args()
    os.chdir(ROOT)
    args.run(args)


if __name__ == "__main__":
    main()
