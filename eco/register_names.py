#!/usr/bin/env python3
"""Gives the spare flops of a B1 netlist the instance names that synthesis
gives their RTL registers, in a copy for the proof of equivalence."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pairs", required=True, help="lines of spare instance and RTL register, from the ECO")
    parser.add_argument("--registers", required=True, help="register record of the synthesis of the same RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instances = {}
    for line in Path(arguments.registers).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        instances[fields[0]] = fields[2]

    text = Path(arguments.netlist).read_text()
    for line in Path(arguments.pairs).read_text().splitlines():
        spare, register = line.split()
        if register not in instances:
            raise SystemExit(f"register_names: synthesis has no register {register}")
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda _: f"\\{instances[register]} ", text)
        if count != 1:
            raise SystemExit(f"register_names: {spare} appears {count} times as an instance")
        print(f"register_names: {spare} as {instances[register]}")
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
