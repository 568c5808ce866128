#!/usr/bin/env python3
"""Runs the steps of CI (default) or of the whole sign-off (argument 'signoff')
and prints one result line each."""

import os
import pathlib
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEVELS = ["bank_slice", "formatter", "readout_top"]
B1_LEVELS = ["bank_slice", "readout_top"]

# Each step is a make target with a time limit in seconds, the cores that
# its tools are set to use and the steps that must end before it starts. A
# step named in tests/misses is a listed miss: its failure is reported, not
# counted.
#
# Steps run side by side within the cores that CI is given, the top's
# mutant draw first, since it takes longest. The bank slice's steps up to
# routing run one at a time, because each make call rewrites the content
# hashes of the placement stages that all of them share. The equivalence
# proof and the checks of the placed slice therefore follow routing, and
# run beside the checks of the routed slice.
SLICE_ROUTED = ["route_bank_slice"]

# C0's sources take a second to write. Every step but A0's draw waits for
# them, so that C0's draw (seven cores) starts beside A0's (eight) before
# the smaller steps take the cores. The two draws are the longest steps: at
# five jobs on a shared machine, C0's top took 16.4 minutes (bench 3.2,
# mutants 13.0) and its slice 7.8 (bench 3.6, coverage 3.8).
C0 = ["c0_sources"]
CI_STEPS = [
    ("c0_sources", "c0", 300, 1, []),
    ("function_readout_top", "ci-bench-readout_top", 3600, 8, []),
    ("function_readout_top_c0", "ci-bench-readout_top_c0", 3600, 7, C0),
    ("function_bank_slice", "ci-bench-bank_slice", 1800, 4, C0),
    ("function_formatter", "ci-bench-formatter", 1800, 4, C0),
    ("function_bank_slice_c0", "ci-bench-bank_slice_c0", 1800, 4, C0),
    ("place_bank_slice", "ci-place", 2400, 4, C0),
    ("route_bank_slice", "final-bank_slice", 3600, 4, ["place_bank_slice"]),
    ("equivalence_bank_slice", "ci-equivalence", 1800, 4, SLICE_ROUTED),
    ("floorplan_bank_slice", "ci-floorplan", 600, 4, ["equivalence_bank_slice"]),
    ("early_bank_slice", "ci-early-bank_slice", 1200, 4, ["floorplan_bank_slice"]),
    ("scan_bank_slice", "scan-bank_slice", 1800, 4, SLICE_ROUTED),
    ("scan_selftest", "scan-selftest", 1800, 4, SLICE_ROUTED),
    ("xcheck_gate_bank_slice", "xcheck-gate-bank_slice", 900, 2, SLICE_ROUTED),
    ("xcheck_selftest", "xcheck-selftest", 900, 2, SLICE_ROUTED),
    ("layout_bank_slice", "layout-report-bank_slice", 600, 1, SLICE_ROUTED),
    ("early_formatter", "ci-early-formatter", 1200, 4, C0),
    ("early_readout_top", "ci-early-readout_top", 1800, 4, C0),
    ("xcheck_rtl_readout_top", "xcheck-rtl-readout_top", 900, 2, C0),
    ("clocks_selftest", "clock-selftest", 900, 4, C0),
    ("layout_selftest", "layout-selftest", 300, 1, C0),
    ("model", "ci-model", 300, 1, C0),
]

# The whole sign-off: every level to GDS with its hand-off views, the
# release run of sign-off at each level of A0 and B1 (every check and the
# release bars), the project's own checks on the finished levels and the
# XOR of each B1 GDS against A0's. Each step waits only for what it reads,
# so that the partitions' runs go beside the top's layout and A0's top
# beside B1's:
# - A0's layout stages run one level at a time per folder: the top's make
#   call rewrites the partitions' content hashes, so no other step that
#   calls A0's layout rules runs beside it. B1's rules and the checks read
#   A0's finished files and run no A0 rule.
# - A top's run reads its partitions' whole runs (levels), so it follows them.
# - The clock report and flat timing read sign-off's netlists and parasitics,
#   and share the top's report folder, so they follow the runs and each other.
SIGNOFF_STEPS = [
    ("final_bank_slice", "final-bank_slice", 10800, 4, []),
    ("final_formatter", "final-formatter", 10800, 4, []),
    ("b1_sources", "b1", 900, 1, []),
    # B1's synthesized netlists, which B1's sign-off runs read (files.synth)
    # and the equivalence proofs take their hints from
    ("b1_synth_bank_slice", "b1-synth-bank_slice", 1800, 4, ["b1_sources"]),
    ("b1_synth_readout_top", "b1-synth-readout_top", 1800, 4, ["b1_sources"]),
    ("timing_libs", "timing-libs", 900, 1, []),
    # The top's layout runs four threads but used 1.6 cores on average in
    # run 14, and the three partitions' release runs at four jobs each fit
    # beside it, so that all of them end by the time the top is routed
    # The formatter's views, which A0's top and C0's top both read, are
    # made once, before either top's layout starts
    ("views_formatter", "views-formatter", 1800, 2, ["final_formatter"]),
    # B1's formatter, A0's with scan_en's pins behind spare buffers, which
    # B1's and C0's tops read
    ("b1_formatter", "b1-formatter", 3600, 4, ["final_formatter"]),
    ("b1_views_formatter", "b1-views-formatter", 1800, 2, ["b1_formatter"]),
    ("final_readout_top", "final-readout_top", 10800, 3, ["final_bank_slice", "views_formatter"]),
    ("signoff_bank_slice", "release-bank_slice", 14400, 4, ["final_bank_slice"]),
    ("b1_bank_slice", "b1-bank_slice", 3600, 4, ["final_bank_slice", "b1_sources"]),
    ("b1_views", "b1-views", 1800, 2, ["b1_bank_slice"]),
    ("signoff_formatter", "release-formatter", 14400, 4, ["final_formatter"]),
    ("views", "views", 1800, 2, ["final_readout_top"]),
    ("signoff_formatter_b1", "release-formatter_b1", 14400, 4, ["b1_formatter"]),
    ("b1_readout_top", "b1-readout_top", 7200, 4, ["final_readout_top", "b1_views", "b1_views_formatter"]),
    ("b1_views_readout_top", "b1-views-readout_top", 1800, 2, ["b1_readout_top"]),
    ("signoff_readout_top", "release-readout_top", 14400, 7,
     ["final_readout_top", "views", "signoff_bank_slice", "signoff_formatter"]),
    ("signoff_bank_slice_b1", "release-bank_slice_b1", 14400, 4, ["b1_views", "b1_synth_bank_slice"]),
    ("signoff_readout_top_b1", "release-readout_top_b1", 14400, 7,
     ["b1_views_readout_top", "b1_synth_readout_top", "signoff_bank_slice_b1", "signoff_formatter_b1"]),
    ("b1_new_runs", "b1-new-runs", 1800, 4, ["b1_sources"]),
]
# The netlists' reset checks write the cell models into one folder, so they
# run one after the other.
for k, level in enumerate(LEVELS):
    final = f"final_{level}"
    SIGNOFF_STEPS += [
        (f"scan_{level}", f"scan-{level}", 3600, 4, [final]),
        (f"xcheck_rtl_{level}", f"xcheck-rtl-{level}", 900, 2, []),
        (f"xcheck_gate_{level}", f"xcheck-gate-{level}", 1800, 2, [final] + [f"xcheck_gate_{LEVELS[k - 1]}"] * (k > 0)),
        (f"layout_{level}", f"layout-report-{level}", 900, 1, [final]),
        (f"clocks_{level}", f"clock-report-{level}", 1800, 4, [f"signoff_{level}", "timing_libs"]),
    ]
SIGNOFF_STEPS += [("flat_timing", "flat-timing", 3600, 4, ["signoff_readout_top", "clocks_readout_top"])]
for k, level in enumerate(B1_LEVELS):
    b1 = f"b1_{level}"
    SIGNOFF_STEPS += [
        (f"b1_eqcheck_{level}", f"b1-eqcheck-{level}", 3600, 4, [b1, f"b1_synth_{level}"]),
        (f"b1_scan_{level}", f"b1-scan-{level}", 3600, 4, [b1]),
        (f"b1_xcheck_gate_{level}", f"b1-xcheck-gate-{level}", 1800, 2, [b1] + [f"b1_xcheck_gate_{B1_LEVELS[k - 1]}"] * (k > 0)),
        (f"b1_layout_{level}", f"b1-layout-report-{level}", 900, 1, [b1]),
        (f"b1_timing_{level}", f"b1-timing-{level}", 3600, 4, [b1, "timing_libs"]),
        (f"b1_clocks_{level}", f"b1-clock-report-{level}", 1800, 4, [f"signoff_{level}_b1", "timing_libs"]),
        (f"xor_{level}", f"xor-{level}", 3600, 4, [b1]),
    ]
SIGNOFF_STEPS += [
    ("b1_eqcheck_formatter", "b1-eqcheck-formatter", 3600, 4, ["b1_formatter"]),
    ("xor_formatter", "xor-formatter", 3600, 4, ["b1_formatter"]),
]

# The C0 revision: its sources, both layouts, their sign-off and the
# project's checks. C0's top reads C0's slice and A0's formatter.
SIGNOFF_STEPS += [
    ("c0_sources", "c0", 900, 1, []),
    ("c0_synth_bank_slice", "c0-synth-bank_slice", 1800, 4, ["c0_sources"]),
    ("c0_synth_readout_top", "c0-synth-readout_top", 1800, 4, ["c0_sources"]),
    ("c0_final_bank_slice", "c0-final-bank_slice", 10800, 4, ["c0_synth_bank_slice"]),
    ("c0_views_bank_slice", "c0-views-bank_slice", 1800, 2, ["c0_final_bank_slice"]),
    ("c0_final_readout_top", "c0-final-readout_top", 10800, 3,
     ["c0_synth_readout_top", "c0_views_bank_slice", "b1_views_formatter"]),
    ("c0_views_readout_top", "c0-views-readout_top", 1800, 2, ["c0_final_readout_top"]),
    ("signoff_bank_slice_c0", "release-bank_slice_c0", 14400, 4, ["c0_final_bank_slice"]),
    ("signoff_readout_top_c0", "release-readout_top_c0", 14400, 7,
     ["c0_views_readout_top", "signoff_bank_slice_c0", "signoff_formatter_b1"]),
]
for level in B1_LEVELS:
    final = ["c0_final_bank_slice"] + (["c0_final_readout_top"] if level == "readout_top" else [])
    signoff = f"signoff_{level}_c0"
    SIGNOFF_STEPS += [
        (f"c0_floorplan_{level}", f"c0-check-floorplan-{level}", 900, 1, final),
        (f"c0_eqcheck_{level}", f"c0-eqcheck-{level}", 3600, 4, final + [f"c0_synth_{level}"]),
        (f"c0_scan_{level}", f"c0-scan-{level}", 3600, 4, final),
        (f"c0_xcheck_rtl_{level}", f"c0-xcheck-rtl-{level}", 900, 2, ["c0_sources"]),
        (f"c0_xcheck_gate_{level}", f"c0-xcheck-gate-{level}", 1800, 2, final),
        (f"c0_layout_{level}", f"c0-layout-report-{level}", 900, 1, final + ["c0_views_bank_slice"]),
        (f"c0_hold_classes_{level}", f"c0-hold-classes-{level}", 1800, 2, final + ["timing_libs"]),
        (f"c0_clocks_{level}", f"c0-clock-report-{level}", 1800, 4, [signoff, "timing_libs"]),
        (f"c0_timing_{level}", f"c0-timing-{level}", 3600, 4, [signoff, f"c0_clocks_{level}", "timing_libs"]),
    ]

# Power by group on the workload, A0's and C0's, from the sign-off runs
SIGNOFF_STEPS += [(f"power_{name}", f"power-{name}", 1800, 2, [f"signoff_{name}"])
                  for name in ["bank_slice", "formatter", "readout_top", "bank_slice_c0", "readout_top_c0"]]

# A0 rebuilt byte for byte as release 1.0 built it, once every step that
# writes its files has ended
SIGNOFF_STEPS += [("release_1_0_files", "release-hashes", 900, 1, ["views", "views_formatter"])]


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
    cores = int(os.environ.get("CI_CORES", len(os.sched_getaffinity(0))))
    names = [step[0] for step in steps]
    for name, _, _, _, after in steps:
        assert all(names.index(other) < names.index(name) for other in after), name

    # A step starts, in the order of the list, once the steps that it waits
    # for have ended and its cores are free. A step that asks for more cores
    # than CI has runs alone. CI_CORES overrides the count of cores, which is
    # otherwise the CPUs that this process may run on.
    waiting = list(steps)
    unfinished = set(names)
    running = {}
    counts = {"passed": 0, "failed": 0, "missed": 0}
    begin = time.time()
    try:
        while waiting or running:
            busy = sum(entry["step"][3] for entry in running.values())
            for step in list(waiting):
                name, target, limit, need, after = step
                if unfinished & set(after):
                    continue
                if running and busy + need > cores:
                    continue
                out = (logs / f"{name}.log").open("w")
                process = subprocess.Popen(["make", "--no-print-directory", target], cwd=ROOT, stdout=out,
                                           stderr=subprocess.STDOUT, start_new_session=True)
                running[process.pid] = dict(step=step, process=process, out=out, start=time.time())
                waiting.remove(step)
                busy += need
            time.sleep(1)
            for pid, entry in list(running.items()):
                seconds = time.time() - entry["start"]
                done, status, usage = os.wait4(pid, os.WNOHANG)
                if not done and seconds > entry["step"][2]:
                    os.killpg(pid, signal.SIGKILL)
                    done, status, usage = os.wait4(pid, 0)
                    status = None
                if not done:
                    continue
                entry["out"].close()
                del running[pid]
                unfinished.discard(entry["step"][0])
                code = "time-out" if status is None else os.waitstatus_to_exitcode(status)
                report(entry["step"][0], code, seconds, usage.ru_utime + usage.ru_stime, logs, misses, counts)
    finally:
        for pid in running:
            try:
                os.killpg(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
    print(f"{counts['missed']} listed misses, each with its reason in tests/misses")
    print(f"{counts['passed']} passed, {counts['failed']} failed in {(time.time() - begin) / 60:.1f} minutes")
    return 1 if counts["failed"] else 0


def report(name, code, seconds, cpu_seconds, logs, misses, counts):
    log = logs / f"{name}.log"
    tail = log.read_text(errors="replace").strip().splitlines()[-1:] if log.exists() else []
    times = f"{seconds:.0f} s, {cpu_seconds / max(seconds, 1):.1f} cores"
    if code == 0:
        counts["passed"] += 1
        print(f"PASS {name} ({times})")
    elif name in misses:
        counts["missed"] += 1
        print(f"MISS {name} ({times}), listed open: {misses[name]}")
    else:
        counts["failed"] += 1
        print(f"FAIL {name} ({times}, exit {code}): {' '.join(tail)[:200]}")
        print(f"  log: {log.relative_to(ROOT)}")
    sys.stdout.flush()


if __name__ == "__main__":
    sys.exit(main())
