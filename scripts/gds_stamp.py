#!/usr/bin/env python3
"""Writes a GDS again without write times, so that the same layout gives the same file."""

import argparse
import hashlib
import os
import pathlib
import shutil
import struct
import subprocess
import sys

import klayout.db as db

# Record types whose body holds the modification and access dates
DATE_RECORDS = (0x0102, 0x0502)


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def counts(layout):
    cells = layout.cells()
    instances = sum(cell.child_instances() for cell in layout.each_cell())
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    return cells, instances, shapes


def differences(before, after):
    """Why two layouts are not the same, cell by cell and shape by shape."""
    problems = []
    if counts(before) != counts(after):
        problems.append(f"cells, instances and shapes are {counts(before)} before and {counts(after)} after")
    names = [sorted(cell.name for cell in layout.top_cells()) for layout in (before, after)]
    if names[0] != names[1]:
        problems.append(f"top cells {names[0]} before and {names[1]} after")
    if not db.LayoutDiff().compare(before, after, db.LayoutDiff.Silent):
        problems.append("the layouts differ")
    return problems


def stamp(input_path, output_path):
    output = pathlib.Path(output_path)
    partial = output.with_name(output.name + ".partial")
    try:
        before = read_layout(input_path)
    except Exception as error:
        return [f"cannot read {input_path}: {error}"]

    # The dates in BGNLIB and BGNSTR are written as zeros
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    output.parent.mkdir(parents=True, exist_ok=True)
    before.write(str(partial), options)

    problems = differences(before, read_layout(partial))
    if problems:
        partial.unlink()
        return problems
    os.replace(partial, output)
    cells, instances, shapes = counts(before)
    print(f"{output}: {cells} cells, {instances} instances and {shapes} shapes as in {input_path}, "
          f"sha256 {hashlib.sha256(output.read_bytes()).hexdigest()}")
    return []


def dates(path):
    """The date fields of every BGNLIB and BGNSTR record of a GDS file."""
    data = pathlib.Path(path).read_bytes()
    found = []
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record in DATE_RECORDS:
            found.append(struct.unpack(">12h", data[position + 4:position + 28]))
        position += length
    return found


def selftest(case, top, out_dir):
    out_dir = pathlib.Path(out_dir)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    results = []

    # The same layout written twice gives the same file, with no dates
    source = out_dir / "case.gds"
    read_layout(case).write(str(source))
    outputs = [out_dir / f"stamped_{number}.gds" for number in (1, 2)]
    problems = [problem for output in outputs for problem in stamp(source, output)]
    if not problems and outputs[0].read_bytes() != outputs[1].read_bytes():
        problems.append("the two files differ")
    if not problems and any(any(fields) for fields in dates(outputs[0])):
        problems.append("a date is left in the file")
    results.append(("twice", problems))

    # A file that cannot be read must fail through the command line
    truncated = out_dir / "truncated.gds"
    truncated.write_bytes(source.read_bytes()[:source.stat().st_size // 2])
    run = subprocess.run([sys.executable, __file__, str(truncated), str(out_dir / "truncated_out.gds")],
                         capture_output=True, text=True)
    results.append(("truncated", [] if run.returncode == 1 and "FAIL" in run.stdout
                    else [f"exit {run.returncode}, {run.stdout.strip()}"]))

    # The comparison must see a moved instance and a lost shape
    layout = read_layout(source)
    next(layout.cell(top).each_inst()).transform(db.Trans(db.Vector(216, 0)))
    results.append(("moved", [] if differences(read_layout(source), layout) else ["no difference seen"]))
    layout = read_layout(source)
    cell = layout.cell(top)
    index = next(index for index in layout.layer_indexes() if not cell.shapes(index).is_empty())
    cell.shapes(index).erase(next(cell.shapes(index).each()))
    results.append(("lost_shape", [] if differences(read_layout(source), layout) else ["no difference seen"]))

    for name, problems in results:
        print(f"{name:12s} {'as expected' if not problems else '; '.join(problems)}")
    failed = sum(bool(problems) for _, problems in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="a GDS file, or with --selftest a small case")
    parser.add_argument("output", help="the GDS to write, or with --selftest a folder")
    parser.add_argument("--selftest", metavar="TOP", help="run the self-test on the case's cell TOP")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.input, arguments.selftest, arguments.output)
    problems = stamp(arguments.input, arguments.output)
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
