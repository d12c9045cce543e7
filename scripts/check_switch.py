#!/usr/bin/env python3
"""Timed clock-switch check of trg in Verilator."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MACRO_MODEL = Path("tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
BENCH = Path("tests/clock_switch_tb.sv")
BENCH_TOP = "clock_switch_tb"
THREADS = 4


def rtl_files(patch, out):
    files = [Path(name) for name in json.loads(Path("design.json").read_text())["files"]]
    if not patch:
        return files
    copy = out / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for name in files:
        (copy / name.name).write_text(name.read_text())
    subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(Path(patch).resolve())], check=True)
    return [copy / name.name for name in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench, such as +stops=0")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Build. A failed assertion is printed and counted, but the run goes on to its own verdict.
    design = rtl_files(args.patch, out)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--no-stop-fail",
               "-Mdir", str(out / "obj"), "--top-module", BENCH_TOP, "-o", "switch_tb",
               "-v", str(KIT / "sg13g2_stdcell.v"), "-v", str(KIT / "sg13g2_udp.v"), str(MACRO_MODEL),
               *map(str, design), str(BENCH)]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(f"SWITCH FAIL: verilator ended with {built.returncode}, see {out}/build.log")
        return 1
    print(f"SWITCH built in {time.time() - started:.0f} s")

    # Run
    with open(out / "run.log", "w") as log_file:
        run = subprocess.run([str(out / "obj" / "switch_tb"), f"+seed={args.seed}", *args.plusargs],
                             stdout=log_file, stderr=subprocess.STDOUT)
    log = (out / "run.log").read_text()
    verdicts = [line for line in log.splitlines() if line.startswith("SWITCH")]
    errors = [line for line in log.splitlines() if line.startswith("%Error")]
    for line in verdicts:
        if not line.startswith(("SWITCH bank", "SWITCH window")) or "stopped" in line:
            print(line)
    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more simulator errors in {out}/run.log")
    print(f"SWITCH {time.time() - started:.0f} s, log in {out}/run.log")

    if run.returncode != 0 or errors or not verdicts or verdicts[-1] != "SWITCH PASS":
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
