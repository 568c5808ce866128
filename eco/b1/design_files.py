#!/usr/bin/env python3
"""Writes the B1 design files, build/b1/design.json and build/b1/designs/bank_slice.json,
from the A0 ones, with the RTL, model, bench and case paths moved to the patched copies."""

import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
B1 = "build/b1"
COPIED = ("rtl/", "model/", "tb/", "tests/cases")


def moved(path):
    return f"{B1}/{path}" if path.startswith(COPIED) else path


def convert(source, target):
    design = json.loads((ROOT / source).read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{arguments} +cases={B1}/tests/cases" for arguments in bench["plusargs"]]
    design["generated_by"] = f"eco/b1/design_files.py from {source}"
    path = ROOT / B1 / target
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    convert("design.json", "design.json")
    convert("designs/bank_slice.json", "designs/bank_slice.json")


if __name__ == "__main__":
    main()
