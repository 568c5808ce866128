#!/usr/bin/env python3
"""XOR of a stepping's GDS against its base, layer by layer, failing on any change below M1."""

import argparse
import concurrent.futures
import hashlib
import multiprocessing
import pathlib
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# One placement site of the kit's standard cells, in microns
SITE_WIDTH = 0.054
# The box added to make a metal difference, in microns
ADDED_BOX = (1.0, 0.072)


class CheckError(Exception):
    pass


# Layer map

class LayerMap:
    """Names and classes of GDS layers, from the kit's KLayout technology."""

    def __init__(self, tech_path):
        tech_path = pathlib.Path(tech_path)
        if not tech_path.is_file():
            raise CheckError(f"no technology file {tech_path}")
        try:
            tech = ElementTree.parse(tech_path).getroot()
        except ElementTree.ParseError as error:
            raise CheckError(f"cannot parse {tech_path}: {error}")
        self.path = tech_path

        # The DEF layer map, which the flow's GDS merge writes by
        map_text = tech.findtext("reader-options/lefdef/layer-map") or ""
        entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text)
        if not entries:
            raise CheckError(f"no layer map in {tech_path}")
        self.names = {}
        self.metal_numbers = set()
        for name, layer, datatype in entries:
            self.names[(int(layer), int(datatype))] = name
            stack = re.fullmatch(r"([MV])(\d+)", name)
            if stack and int(stack.group(2)) >= 1:
                self.metal_numbers.add(int(layer))
        if "M1" not in self.names.values():
            raise CheckError(f"the layer map of {tech_path} names no M1")

        # The layer properties name the layers that the DEF never draws on
        properties_name = tech.findtext("layer-properties_file")
        if not properties_name:
            raise CheckError(f"{tech_path} names no layer properties file")
        properties_path = tech_path.parent / properties_name.strip()
        try:
            properties = ElementTree.parse(properties_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"cannot read layer properties {properties_path}: {error}")
        for entry in properties.iter("properties"):
            source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
            label = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+)\s*(\S*)", (entry.findtext("name") or "").strip())
            if not source or not label:
                continue
            key = (int(source.group(1)), int(source.group(2)))
            name, purpose = label.groups()
            if purpose and purpose != "drawing":
                name = f"{name}.{purpose}"
            self.names.setdefault(key, name)

    def name(self, key):
        return self.names.get(key, "unmapped")

    def is_metal(self, key):
        return key[0] in self.metal_numbers


# Reading

def read_layout(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def has_polygons(layout, index):
    kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(kinds):
            return True
    return False


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Comparison

# Layouts that the deep workers read, set before they are forked
SHARED = {}


def xor_deep_layer(key):
    base, new, top_name = SHARED["base"], SHARED["new"], SHARED["top"]
    # One store a worker, which keeps the hierarchy it has built for the next layer
    store = SHARED.setdefault("store", db.DeepShapeStore())
    regions = []
    for layout, layers in ((base, SHARED["base_layers"]), (new, SHARED["new_layers"])):
        if key in layers:
            regions.append(db.Region(layout.cell(top_name).begin_shapes_rec(layers[key]), store))
        else:
            regions.append(db.Region())
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return key, (0, 0.0)
    merged = difference.merged()
    return key, (merged.count(), merged.area() * base.dbu * base.dbu)


def xor_deep(base, new, top_name, keys, base_layers, new_layers, threads):
    """XOR of every layer in keys under top_name, worked through the cell hierarchy.

    Each layer takes a few seconds whatever its content, so the layers are shared
    out over forked workers, which see the layouts read once here.
    """
    SHARED.update(base=base, new=new, top=top_name, base_layers=base_layers, new_layers=new_layers)
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
        return dict(pool.map(xor_deep_layer, keys))


def xor_tiled(base, new, top_name, keys, base_layers, new_layers, tile, threads):
    """Flat XOR of every layer in keys under top_name, on tiles spread over threads."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)

    # The processor keeps references only, so the empty inputs must outlive it
    empty_inputs = []
    outputs = {}
    for number, key in enumerate(keys):
        for side, layout, layers in (("a", base, base_layers), ("b", new, new_layers)):
            if key in layers:
                processor.input(f"{side}{number}", layout, layout.cell(top_name).cell_index(), layers[key])
            else:
                empty_inputs.append(db.Region())
                processor.input(f"{side}{number}", empty_inputs[-1])
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("GDS XOR")

    # Tiles cut the XOR's polygons, so merge them before counting
    results = {}
    for key, region in outputs.items():
        merged = region.merged()
        results[key] = (merged.count(), merged.area() * base.dbu * base.dbu)
    return results


def compare(base_path, new_path, top_name, layer_map, mode, tile, threads):
    """Returns the report's lines and the reasons for failing, if any."""
    started = time.monotonic()
    lines = [f"GDS XOR of new against base, flattened from {top_name}"]
    failures = []
    rows = []
    try:
        lines += [f"base       {base_path}  sha256 {sha256(base_path) if pathlib.Path(base_path).is_file() else '-'}",
                  f"new        {new_path}  sha256 {sha256(new_path) if pathlib.Path(new_path).is_file() else '-'}",
                  f"layer map  {layer_map.path}"]
        base = read_layout(base_path)
        new = read_layout(new_path)
        if base.dbu != new.dbu:
            raise CheckError(f"database units differ: {base.dbu} um in base, {new.dbu} um in new")
        for side, layout in (("base", base), ("new", new)):
            if layout.cell(top_name) is None:
                raise CheckError(f"no cell {top_name} in {side}")

        base_layers = layer_indexes(base)
        new_layers = layer_indexes(new)
        keys = sorted(set(base_layers) | set(new_layers))
        if mode == "deep":
            results = xor_deep(base, new, top_name, keys, base_layers, new_layers, threads)
        else:
            results = xor_tiled(base, new, top_name, keys, base_layers, new_layers, tile, threads)

        for key in keys:
            polygons, area = results[key]
            if key not in new_layers:
                status = "only_base"
            elif key not in base_layers:
                status = "only_new"
            else:
                status = "differs" if polygons else "same"
            labels_only = not any(has_polygons(layout, layers[key])
                                  for layout, layers in ((base, base_layers), (new, new_layers)) if key in layers)
            layer_class = "metal" if layer_map.is_metal(key) else "below_M1"
            rows.append((f"{key[0]}/{key[1]}", layer_map.name(key), layer_class, status,
                         str(polygons), f"{area:.6f}", "labels only" if labels_only else ""))
            if status != "same" and layer_class == "below_M1":
                failures.append(f"{layer_map.name(key)} ({key[0]}/{key[1]}) {status.replace('_', ' in ')}")
    except CheckError as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"the XOR stopped: {type(error).__name__}: {error}")

    elapsed = time.monotonic() - started
    method = "through the hierarchy" if mode == "deep" else f"flat on {tile:g} um tiles"
    lines += [f"run        {method} on {threads} threads, {elapsed:.0f} s", "",
              "Layers M1 to M9 and V1 to V9 of the layer map, with every datatype, are metal, and",
              "their differences are listed. Every other layer is below M1 and must not change.",
              "Text labels are not compared. Polygons and area are those of the merged XOR.", ""]
    if rows:
        header = ("layer/dt", "name", "class", "status", "polygons", "area_um2", "note")
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("")
    metal_changes = [row for row in rows if row[2] == "metal" and row[3] != "same"]
    lines.append(f"metal layers that differ: {len(metal_changes)}")
    for reason in failures:
        lines.append(f"FAIL: {reason}")
    lines.append("XOR FAIL" if failures else "XOR PASS")
    return lines, failures


# Edits that make faulty copies

def move_instance(layout, top, layer_map, distance):
    """Moves the first instance, by cell name and place, of a leaf cell drawn below M1."""
    base_indexes = [index for key, index in layer_indexes(layout).items() if not layer_map.is_metal(key)]
    candidates = []
    for instance in top.each_inst():
        child = instance.cell
        if child.is_leaf() and any(not child.bbox(index).empty() for index in base_indexes):
            candidates.append((child.name, instance.trans.disp.x, instance.trans.disp.y, instance))
    if not candidates:
        raise CheckError(f"no instance of a leaf cell drawn below M1 in {top.name}")
    name, x, y, instance = min(candidates, key=lambda item: item[:3])
    instance.transform(db.Trans(db.Vector(round(distance / layout.dbu), 0)))
    return f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) by {distance} um in x"


def add_box(layout, top, key):
    """Adds a box on layer key where that layer has nothing within a micron."""
    index = layout.layer(*key)
    width, height = (round(size / layout.dbu) for size in ADDED_BOX)
    margin = round(1.0 / layout.dbu)
    frame = top.bbox()
    step = max(frame.width(), frame.height()) // 200 + 1
    for offset in range(0, min(frame.width() - width, frame.height() - height), step):
        box = db.Box(frame.left + offset, frame.bottom + offset,
                     frame.left + offset + width, frame.bottom + offset + height)
        shapes = db.RecursiveShapeIterator(layout, top, index, box.enlarged(margin, margin), False)
        if shapes.at_end():
            top.shapes(index).insert(box)
            return f"added a {ADDED_BOX[0]} x {ADDED_BOX[1]} um box on {key[0]}/{key[1]} at {box.to_dtype(layout.dbu)}"
    raise CheckError(f"no free place for a box on {key[0]}/{key[1]}")


def add_orphan(layout, key):
    """Adds a cell that no instance places, drawn on layer key."""
    orphan = layout.create_cell("xor_orphan")
    orphan.shapes(layout.layer(*key)).insert(db.Box(0, 0, 400, 400))
    return f"added the unplaced cell xor_orphan on {key[0]}/{key[1]}"


def write_edited(in_path, out_path, top_name, layer_map, edit, value):
    layout = read_layout(in_path)
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {in_path}")
    if edit == "move":
        note = move_instance(layout, top, layer_map, float(value))
    elif edit == "box":
        note = add_box(layout, top, value)
    elif edit == "orphan":
        note = add_orphan(layout, value)
    elif edit == "rename":
        top.name = value
        note = f"renamed {top_name} to {value}"
    elif edit == "dbu":
        layout.dbu = float(value)
        note = f"set the database unit to {value} um"
    else:
        raise CheckError(f"unknown edit {edit}")
    pathlib.Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out_path))
    return note


def parse_layer(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


# Self-test

def unused_layer(layer_map, used):
    """A layer below M1 that the kit names and the base does not hold."""
    for key in sorted(layer_map.names):
        if not layer_map.is_metal(key) and key not in used:
            return key
    raise CheckError("every layer of the kit below M1 is in use")


def read_report(path):
    """Status of each layer and the closing verdict of a report."""
    statuses = {}
    verdict = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and re.fullmatch(r"\d+/\d+", fields[0]):
            statuses[fields[0]] = (fields[2], fields[3], int(fields[4]), float(fields[5]))
        if line in ("XOR PASS", "XOR FAIL"):
            verdict = line
    return statuses, verdict


def selftest(arguments):
    out_dir = pathlib.Path(arguments.out)
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)
    layer_map = LayerMap(arguments.tech)
    base_path = out_dir / "base.gds"
    base = read_layout(arguments.base)
    base.write(str(base_path))
    extra_layer = unused_layer(layer_map, layer_indexes(base))
    metal_key = (20, 0)
    box_area = ADDED_BOX[0] * ADDED_BOX[1]

    # case: edit, expected exit status, layers expected to differ with their polygon count
    cases = [
        ("same", None, 0, {}),
        ("moved", ("move", SITE_WIDTH), 1, None),
        ("metal", ("box", metal_key), 0, {metal_key: 1}),
        ("new_layer", ("box", extra_layer), 1, {extra_layer: 1}),
        ("orphan_layer", ("orphan", extra_layer), 1, {extra_layer: 0}),
        ("no_top", ("rename", "renamed_top"), 1, None),
        ("database_unit", ("dbu", round(base.dbu * 2, 9)), 1, None),
        ("truncated", "truncate", 1, None),
    ]
    failed = 0
    for name, edit, expected_exit, expected_layers in cases:
        new_path = out_dir / f"{name}.gds"
        if edit is None:
            shutil.copy(base_path, new_path)
            note = "an exact copy"
        elif edit == "truncate":
            data = base_path.read_bytes()
            new_path.write_bytes(data[:len(data) // 2])
            note = "the first half of the file"
        else:
            note = write_edited(base_path, new_path, arguments.top, layer_map, *edit)
        problems = []
        rows_by_mode = {}
        for mode in arguments.modes.split(","):
            report = out_dir / f"{name}.{mode}.txt"
            command = [sys.executable, __file__, "compare", str(base_path), str(new_path), "--top", arguments.top,
                       "--tech", arguments.tech, "--out", str(report), "--mode", mode,
                       "--tile", str(arguments.tile), "--threads", str(arguments.threads)]
            run = subprocess.run(command, capture_output=True, text=True)
            if run.returncode != expected_exit:
                problems.append(f"{mode}: exit {run.returncode}, expected {expected_exit}")
            if not report.is_file():
                problems.append(f"{mode}: no report")
                continue
            statuses, verdict = read_report(report)
            rows_by_mode[mode] = statuses
            if verdict != ("XOR PASS" if expected_exit == 0 else "XOR FAIL"):
                problems.append(f"{mode}: report ends with {verdict}")
            if name == "moved" and not any(row[0] == "below_M1" and row[1] == "differs" for row in statuses.values()):
                problems.append(f"{mode}: no layer below M1 differs")
            if expected_layers is not None:
                differing = {key: row for key, row in statuses.items() if row[1] != "same"}
                wanted = {f"{key[0]}/{key[1]}": count for key, count in expected_layers.items()}
                if set(differing) != set(wanted):
                    problems.append(f"{mode}: layers {sorted(differing)} differ, expected {sorted(wanted)}")
                for key, count in wanted.items():
                    if key in differing and differing[key][2] != count:
                        problems.append(f"{mode}: {key} has {differing[key][2]} polygons, expected {count}")
                    if key in differing and count == 1 and abs(differing[key][3] - box_area) > 1e-6:
                        problems.append(f"{mode}: {key} has {differing[key][3]} um2, expected {box_area}")

        # Both ways of working must agree layer by layer
        if len(set(repr(sorted(rows.items())) for rows in rows_by_mode.values())) > 1:
            problems.append("the modes disagree")
        print(f"{name:14s} {note}: {'as expected' if not problems else '; '.join(problems)}")
        failed += bool(problems)

    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare", help="XOR new against base and write the report")
    check.add_argument("base")
    check.add_argument("new")
    check.add_argument("--top", required=True)
    check.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    check.add_argument("--out", required=True)
    check.add_argument("--mode", choices=("deep", "tiled"), default="deep",
                       help="work through the cell hierarchy, or flat on tiles")
    check.add_argument("--tile", type=float, default=50.0, help="tile size in microns, when tiled")
    check.add_argument("--threads", type=int, default=4)

    edit = commands.add_parser("edit", help="write a copy of a GDS with one fault")
    edit.add_argument("input")
    edit.add_argument("output")
    edit.add_argument("--top", required=True)
    edit.add_argument("--tech", required=True)
    kinds = edit.add_mutually_exclusive_group(required=True)
    kinds.add_argument("--move-instance", type=float, metavar="MICRONS")
    kinds.add_argument("--add-box", type=parse_layer, metavar="LAYER/DATATYPE")

    test = commands.add_parser("selftest", help="make faulty copies of a GDS and check each verdict")
    test.add_argument("base")
    test.add_argument("--top", required=True)
    test.add_argument("--tech", required=True)
    test.add_argument("--out", required=True)
    test.add_argument("--modes", default="deep,tiled")
    test.add_argument("--tile", type=float, default=50.0)
    test.add_argument("--threads", type=int, default=4)

    arguments = parser.parse_args()
    try:
        if arguments.command == "compare":
            try:
                layer_map = LayerMap(arguments.tech)
            except CheckError as error:
                lines, failures = [f"FAIL: {error}", "XOR FAIL"], [str(error)]
            else:
                lines, failures = compare(arguments.base, arguments.new, arguments.top, layer_map,
                                          arguments.mode, arguments.tile, arguments.threads)
            out = pathlib.Path(arguments.out)
            out.parent.mkdir(parents=True, exist_ok=True)
            out.write_text("\n".join(lines) + "\n")
            print("\n".join(line for line in lines if line.startswith(("metal", "FAIL", "XOR"))))
            print(f"report: {out}")
            return 1 if failures else 0
        if arguments.command == "edit":
            layer_map = LayerMap(arguments.tech)
            if arguments.move_instance is not None:
                note = write_edited(arguments.input, arguments.output, arguments.top, layer_map,
                                    "move", arguments.move_instance)
            else:
                note = write_edited(arguments.input, arguments.output, arguments.top, layer_map,
                                    "box", arguments.add_box)
            print(note)
            return 0
        return selftest(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
