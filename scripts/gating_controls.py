#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Each control moves one enable by a cycle and must fail its run with the named assertion.
CONTROLS = [
    ("charge_late", "workload", "charge_hold_check"),
    ("sample_phase_early", "workload", "sample_enable_check"),
    ("entry_late", "workload", "entry_hold_check"),
    ("drop_late", "busy,queue_full,drop_saturation", "drop_hold_check"),
]
PATCHES = Path("tests/cases/gating")
PERIOD = "12.475"


def bench_files(rtl):
    return (["model/cfeb_model.sv", "tb/cfeb_tb.sv"] + sorted(str(path) for path in Path("tb/models").glob("*.v"))
            + sorted(str(path) for path in rtl.glob("*.sv")))


def build(folder, patch, threads):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", folder / "rtl")
    if patch:
        with open(folder / "patch.log", "w") as log:
            if subprocess.run(["patch", "-d", str(folder), "-p1", "-i", str(patch.resolve())],
                              stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return False
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "cfeb_tb", "-Mdir", str(folder / "obj")] + bench_files(folder / "rtl")
    with open(folder / "build.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


# A run passes when the bench says so and no error was reported, as in the sign-off bench.
def run(folder, test):
    log_path = folder / f"{test}.log"
    with open(log_path, "w") as log:
        subprocess.run([str(folder / "obj" / "Vcfeb_tb"), f"+test={test}", f"+period_ns={PERIOD}"],
                       stdout=log, stderr=subprocess.STDOUT, timeout=600)
    text = log_path.read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and "%Error" not in text and "BENCH FAIL" not in text
    return passed, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    failed = False

    # BASELINE
    start = time.time()
    baseline = options.work / "baseline"
    if not build(baseline, None, options.threads):
        print(f"baseline: the bench does not build, see {baseline}/build.log")
        return 1
    for test in sorted({test for _, test, _ in CONTROLS}):
        passed, _ = run(baseline, test)
        print(f"baseline {test}: {'pass' if passed else 'FAIL'}")
        failed |= not passed
    print(f"baseline: {time.time() - start:.0f} s")

    # CONTROLS
    for name, test, label in CONTROLS:
        start = time.time()
        folder = options.work / name
        if not build(folder, PATCHES / f"{name}.patch", options.threads):
            print(f"{name}: the patched bench does not build, see {folder}")
            failed = True
            continue
        passed, text = run(folder, test)
        named = label in text
        first = next((line.strip() for line in text.splitlines() if label in line), "")
        outcome = "fails as expected" if not passed and named else "NOT FOUND"
        print(f"{name} ({test}, expects {label}): run {'passed' if passed else 'failed'}, "
              f"{'label named' if named else 'label not named'}: {outcome}, {time.time() - start:.0f} s")
        if first:
            print(f"  {first[:200]}")
        failed |= passed or not named

    print(f"gating controls: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
