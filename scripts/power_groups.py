#!/usr/bin/env python3
"""Workload power of one level by group, from a sign-off run."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")
FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

GROUPS = [
    ("sram_clock", "SRAM clock pins", True),
    ("sram_other", "SRAM other pins and leakage", True),
    ("sram_fixed", "SRAM fixed power", True),
    ("flops", "flops", False),
    ("clock_gates", "clock gates", False),
    ("clock_buffers", "clock buffers", False),
    ("hold", "hold cells", False),
    ("logic", "logic", False),
    ("physical", "fill, decaps and taps", False),
]


class Failure(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {path}")
    return path


def read_json(path, what):
    need(path, what)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Failure(f"can't read {what} {path}: {error}")


def read_config(path, seen=None):
    """Merge a sign-off configuration with the files it includes."""
    seen = seen or set()
    if path in seen:
        raise Failure(f"{path} includes itself")
    seen.add(path)
    need(path, "sign-off configuration")
    with open(path, "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"can't read {path}: {error}")
    merged = {"macro_mw": {}, "macros": []}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        inner = read_config(name, seen)
        merged["macro_mw"].update(inner["macro_mw"])
        merged["macros"] += inner["macros"]
    merged["macro_mw"].update(config.get("power", {}).get("macro_mw", {}))
    merged["macros"] += config.get("macro", [])
    return merged


def power_figures(report, path):
    """Sign-off's total, and the run, mode and corner that it names."""
    try:
        total = float(report["figures"]["power_mw"])
        check = report["checks"]["power"]
        items = {item["name"]: item["text"] for item in check["items"]}
        notes = check.get("notes", [])
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path} has no power check with power_mw ({error})")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not found:
        raise Failure(f"can't parse the power check's total in {path}: {items.get('total')!r}")
    workload, mode, corner = found.groups()
    counted = {}
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            counted[match.group(1)] = float(match.group(2))
    return total, workload, mode, corner, counted


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def run_session(inputs, work, threads, timeout):
    """Run the timer on the run's files, unless an earlier table has the same inputs."""
    table = os.path.join(work, "instances.tsv")
    stamp = os.path.join(work, "inputs.sha256")
    version = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()
    lines = [f"openroad {version}", f"{sha256(SESSION)} {SESSION}",
             f"srams {inputs['POWER_SRAMS']}", f"blocks {inputs['POWER_BLOCKS']}"]
    for key in ("POWER_LIBS", "POWER_ODB", "POWER_SPEF", "POWER_PORT_SDC", "POWER_MODE_SDC", "POWER_ACTIVITY"):
        for path in inputs[key].split():
            lines.append(f"{sha256(need(path, key))} {path}")
    content = "\n".join(lines) + "\n"
    if os.path.isfile(table) and os.path.isfile(stamp) and open(stamp).read() == content:
        print(f"power table of {work} is up to date")
        return table

    os.makedirs(work, exist_ok=True)
    for path in (table, stamp):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(work, "session.log")
    environment = dict(os.environ, POWER_TABLE=table, **inputs)
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", SESSION]
    print(f"timer session on {inputs['POWER_ODB']}, log in {log}")
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"timer session ran past {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "power table:" not in text:
        tail = "\n".join(text.splitlines()[-5:])
        raise Failure(f"timer session failed (exit {status}), see {log}:\n{tail}")
    with open(stamp, "w") as handle:
        handle.write(content)
    return table


def read_table(path):
    need(path, "power table")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 8:
            raise Failure(f"{path}: unexpected header {header}")
        ended = None
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if line.startswith("END "):
                ended = line
                break
            fields = line.split("\t")
            try:
                if len(fields) != 8:
                    raise ValueError(f"{len(fields)} fields")
                rows.append((fields[0], fields[1], fields[2] == "1", *map(float, fields[3:])))
            except ValueError as error:
                raise Failure(f"{path}:{number}: can't parse {line[:80]!r} ({error})")
    if ended is None:
        raise Failure(f"{path} ends without its END line, so the session was cut short")
    if ended != f"END {len(rows)}":
        raise Failure(f"{path}: {ended!r}, but {len(rows)} rows were read")
    return rows


def group_of(name, cell, clock_output, srams):
    leaf = name.rsplit("/", 1)[-1]
    if cell in srams:
        return "sram"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    # The hold repair names its own buffers hold<N>; HB delay cells that
    # slew and setup repair put in as buffers stay with the logic
    if re.fullmatch(r"hold[0-9]+", leaf):
        return "hold"
    if clock_output:
        return "clock_buffers"
    if cell.startswith(PHYSICAL):
        return "physical"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--work", help="folder for the timer's table and log (default: OUT without .txt)")
    parser.add_argument("--report", help="sign-off report in place of RUN/report.json")
    parser.add_argument("--table", help="an earlier instance table in place of a timer session")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="sign-off run that gives a hardened block's power")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent")
    args = parser.parse_args()

    report_path = args.report or os.path.join(args.run, "report.json")
    report = read_json(report_path, "sign-off report")
    total, workload, mode, corner, counted = power_figures(report, report_path)
    level = report.get("name", os.path.basename(args.run))
    config = read_config(args.config)
    macro_mw = config["macro_mw"]

    # Hardened blocks count with their own runs' power
    partition_runs = {}
    for macro in config["macros"]:
        if "lef" in macro:
            partition_runs[macro["name"]] = os.path.dirname(macro["report"]) if "report" in macro \
                else os.path.join("build/signoff", macro["name"])
    for entry in args.partition:
        cell, _, run = entry.partition("=")
        if not run:
            raise Failure(f"--partition {entry}: expected CELL=RUN")
        partition_runs[cell] = run
    partition_mw = {}
    for cell, run in partition_runs.items():
        path = os.path.join(run, "report.json")
        partition_mw[cell] = power_figures(read_json(path, f"{cell} sign-off report"), path)[0]
        if cell in counted and abs(counted[cell] - partition_mw[cell]) > 0.005 * counted[cell] + 0.01:
            raise Failure(f"the run counted each {cell} at {counted[cell]} mW, but {path} gives "
                          f"{partition_mw[cell]:.3f} mW")

    srams = sorted(set(macro_mw) | {m["name"] for m in config["macros"] if "lef" not in m})
    if args.table:
        table = args.table
    else:
        kit_libs = []
        for flavour in FLAVOURS:
            kit_libs += sorted(glob.glob(os.path.join(args.kit, f"asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*")))
        if len(kit_libs) != 15:
            raise Failure(f"expected 15 {corner} libraries of the kit in {args.kit}, found {len(kit_libs)}")
        macro_libs = sorted(glob.glob(os.path.join(args.run, "power", "macro*.lib")))
        inputs = {
            "POWER_LIBS": " ".join(kit_libs + macro_libs),
            "POWER_ODB": need(os.path.join(args.run, "layout", "final.odb"), "routed database"),
            "POWER_SPEF": need(os.path.join(args.run, "parasitics", f"{corner}.spef"), "parasitics"),
            "POWER_PORT_SDC": need(os.path.join(args.run, "power", "ports.sdc"), "port loads"),
            "POWER_MODE_SDC": need(os.path.join(args.run, "power", "mode.sdc"), "mode constraints"),
            "POWER_ACTIVITY": need(os.path.join(args.run, "activity", "activity.tcl"), "workload activity"),
            "POWER_SRAMS": " ".join(srams) or "none",
            "POWER_BLOCKS": " ".join(sorted(partition_runs)) or "none",
        }
        work = args.work or re.sub(r"\.txt$", "", args.out)
        table = run_session(inputs, work, args.threads, args.timeout)

    # Groups
    power = {key: 0.0 for key, _, _ in GROUPS}
    count = {key: 0 for key, _, _ in GROUPS}
    partitions = []
    for name, cell, clock_output, internal, switching, leakage, instance_total, clock_pins in read_table(table):
        milliwatts = instance_total * 1e3
        if cell in partition_runs:
            partitions.append((name, cell, milliwatts + partition_mw[cell]))
            continue
        group = group_of(name, cell, clock_output, srams)
        if group == "sram":
            power["sram_clock"] += clock_pins * 1e3
            power["sram_other"] += milliwatts - clock_pins * 1e3
            power["sram_fixed"] += macro_mw.get(cell, 0.0)
            for key in ("sram_clock", "sram_other", "sram_fixed"):
                count[key] += 1
            continue
        power[group] += milliwatts
        count[group] += 1
    for cell in counted:
        if not any(partition[1] == cell for partition in partitions):
            raise Failure(f"the run counts {cell} blocks, but the table has none")

    summed = sum(power.values()) + sum(partition[2] for partition in partitions)
    error = 100.0 * (summed - total) / total

    lines = [f"Workload power of {level} by group",
             f"sign-off run {args.run}, {workload}, mode {mode}, corner {corner}", ""]
    lines.append(f"{'group':<36} {'instances':>9} {'mW':>9} {'share':>7}")
    for key, label, estimate in GROUPS:
        if key.startswith("sram") and count[key] == 0 or key == "physical" and power[key] == 0:
            continue
        shown = "" if key == "physical" else str(count[key])
        lines.append(f"{label + (' *' if estimate else ''):<36} {shown:>9} {power[key]:9.3f} "
                     f"{100 * power[key] / summed:6.1f}%")
    for name, cell, milliwatts in sorted(partitions):
        lines.append(f"{name + ' (' + cell + ', own run) *':<36} {1:>9} {milliwatts:9.3f} "
                     f"{100 * milliwatts / summed:6.1f}%")
    lines.append(f"{'total':<36} {'':>9} {summed:9.3f} {100.0:6.1f}%")
    lines.append("")
    lines.append(f"sign-off's power_mw is {total:.3f} mW, and the groups add up to {summed:.3f} mW "
                 f"({error:+.2f}%, at most {args.tolerance}% allowed)")
    figures = report.get("figures", {})
    own = [f"{key} {figures[key + '_power_mw']:.3f}" for key in ("sequential", "clock", "combinational", "macro")
           if key + "_power_mw" in figures]
    if own:
        lines.append("sign-off's own groups (mW): " + ", ".join(own))
    lines.append("* rests on the SRAMs' typical-only views and the specification's fixed SRAM power, so an estimate")
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if abs(error) > args.tolerance:
        raise Failure(f"the groups add up to {summed:.3f} mW, but sign-off's power_mw is "
                      f"{total:.3f} mW ({error:+.2f}%, over {args.tolerance}%)")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_groups: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
