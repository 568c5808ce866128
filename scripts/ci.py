#!/usr/bin/env python3
"""Runs the continuous-integration steps in order and prints one result line each."""

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# Each step is a make target; the name is its key in signoff/pending.
STEPS = [
    ("model", "ci-model", 300),
    ("function_readout_top", "ci-bench-readout_top", 3600),
    ("function_bank_slice", "ci-bench-bank_slice", 1800),
    ("function_formatter", "ci-bench-formatter", 1800),
    ("place_bank_slice", "ci-place", 2400),
    ("equivalence_bank_slice", "ci-equivalence", 1800),
    ("floorplan_bank_slice", "ci-floorplan", 600),
    ("early_bank_slice", "ci-early-bank_slice", 1200),
    ("early_formatter", "ci-early-formatter", 1200),
    ("early_readout_top", "ci-early-readout_top", 1800),
]


def known_misses():
    """Keys of the project's own checks listed as open in signoff/pending."""
    misses = {}
    path = ROOT / "signoff" / "pending"
    for line in path.read_text().splitlines() if path.exists() else []:
        words = line.split(None, 1)
        if words and not line.startswith("#") and ":" not in words[0]:
            misses[words[0]] = words[1] if len(words) > 1 else ""
    return misses


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    misses = known_misses()
    passed = failed = missed = 0
    for name, target, limit in STEPS:
        log = LOGS / f"{name}.log"
        start = time.time()
        try:
            with log.open("w") as out:
                code = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT, stdout=out,
                                      stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        seconds = time.time() - start
        tail = log.read_text(errors="replace").strip().splitlines()[-1:] if log.exists() else []
        if code == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)")
        elif name in misses:
            missed += 1
            print(f"MISS {name} ({seconds:.0f} s), listed open: {misses[name]}")
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s, exit {code}): {' '.join(tail)[:200]}")
            print(f"  log: {log.relative_to(ROOT)}")
        sys.stdout.flush()
    print(f"{missed} listed misses, each with its reason in signoff/pending")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
