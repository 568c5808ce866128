#!/usr/bin/env python3
"""Runs the steps of CI (default) or of the whole sign-off (argument 'signoff')
in order and prints one result line each."""

import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["bank_slice", "formatter", "readout_top"]

# Each step is a make target with a time limit in seconds. A step named in
# tests/misses is a listed miss: its failure is reported, not counted.
CI_STEPS = [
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
    ("route_bank_slice", "final-bank_slice", 3600),
    ("scan_bank_slice", "scan-bank_slice", 1800),
    ("scan_selftest", "scan-selftest", 1800),
    ("xcheck_rtl_readout_top", "xcheck-rtl-readout_top", 900),
    ("xcheck_gate_bank_slice", "xcheck-gate-bank_slice", 900),
    ("xcheck_selftest", "xcheck-selftest", 900),
    ("layout_bank_slice", "layout-report-bank_slice", 600),
    ("layout_selftest", "layout-selftest", 300),
    ("clocks_selftest", "clock-selftest", 900),
]

# The whole sign-off: every level to GDS and its hand-off views, sign-off's
# run at each level, the partitions first, then the project's own checks on
# the finished levels
SIGNOFF_STEPS = (
    [(f"final_{level}", f"final-{level}", 10800) for level in LEVELS]
    + [("views", "views", 1800)]
    + [(f"signoff_{level}", f"signoff-{level}", 14400) for level in LEVELS]
    + [(f"scan_{level}", f"scan-{level}", 3600) for level in LEVELS]
    + [(f"xcheck_rtl_{level}", f"xcheck-rtl-{level}", 900) for level in LEVELS]
    + [(f"xcheck_gate_{level}", f"xcheck-gate-{level}", 1800) for level in LEVELS]
    + [(f"layout_{level}", f"layout-report-{level}", 900) for level in LEVELS]
    + [(f"clocks_{level}", f"clock-report-{level}", 1800) for level in LEVELS]
    + [("flat_timing", "flat-timing", 3600)]
)


def known_misses():
    """Steps listed as open in tests/misses, each with its reason."""
    misses = {}
    path = ROOT / "tests" / "misses"
    for line in path.read_text().splitlines() if path.exists() else []:
        words = line.split(None, 1)
        if words and not line.startswith("#"):
            misses[words[0]] = words[1] if len(words) > 1 else ""
    return misses


def main():
    suite = sys.argv[1] if len(sys.argv) > 1 else "ci"
    steps = {"ci": CI_STEPS, "signoff": SIGNOFF_STEPS}[suite]
    logs = ROOT / "build" / suite
    logs.mkdir(parents=True, exist_ok=True)
    misses = known_misses()
    passed = failed = missed = 0
    for name, target, limit in steps:
        log = logs / f"{name}.log"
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
    print(f"{missed} listed misses, each with its reason in tests/misses")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
