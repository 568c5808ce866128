#!/usr/bin/env python3
"""Writes the C0 design files, build/c0/design.json and build/c0/designs/bank_slice.json,
from the A0 ones, with the sources moved to the patched copies and the SRAM's clock gate added."""

import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
C0 = "build/c0"
COPIED = ("rtl/", "model/", "tb/", "tests/cases")

# New RTL files and the listed file each one goes in front of
ADDED = {"rtl/sram_clock_gate.sv": "rtl/sram_256x128.sv"}


def moved(path):
    return f"{C0}/{path}" if path.startswith(COPIED) else path


def with_added(files):
    listed = []
    for path in files:
        listed += [new for new, before in ADDED.items() if before == path]
        listed.append(path)
    return listed


def convert(source, target):
    design = json.loads((ROOT / source).read_text())
    design["files"] = [moved(path) for path in with_added(design["files"])]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in with_added(bench["files"])]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{arguments} +cases={C0}/tests/cases" for arguments in bench["plusargs"]]
    design["generated_by"] = f"eco/c0/design_files.py from {source}"
    for path in design["files"] + bench["files"]:
        if not (ROOT / path).is_file():
            raise SystemExit(f"{target}: {path} does not exist")
    path = ROOT / C0 / target
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    convert("design.json", "design.json")
    convert("designs/bank_slice.json", "designs/bank_slice.json")


if __name__ == "__main__":
    main()
