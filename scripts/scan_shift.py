#!/usr/bin/env python3
"""Scan shift simulation of the stitched trg netlist in Verilator."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
CELL_LIB = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = SRAM_DIR / "lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
BENCH = Path("tests/scan_shift_tb.sv")
BENCH_TOP = "scan_shift_tb"
THREADS = 4

# read_liberty leaves out the integrated clock gate, so it gets a model of its own here.
CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""

NETLIST_SCRIPT = """
read_db {database}
write_verilog {netlist}
"""


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    log.write_text(result.stdout + result.stderr)
    return result.returncode


def read_chains(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"chain (\d+) length (\d+)", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def judge(chain, length, applied, observed):
    """Compares scan_out of one chain with scan_in delayed by exactly the chain length."""
    cycles = len(applied)
    compared = range(length - 1, cycles)
    wrong = [cycle for cycle in compared if observed[cycle] != applied[cycle - length + 1]]
    if not wrong:
        return True, f"PASS chain {chain}: {length} flops, pattern intact after {length} cycles ({len(compared)} bits)"

    # Which delay, if any, the pattern does arrive with
    matches = [delay for delay in range(1, cycles - 64)
               if all(observed[cycle] == applied[cycle - delay + 1] for cycle in range(delay - 1, cycles))]
    if matches:
        arrival = f"the pattern arrives after {matches[0]} cycles"
    else:
        tail = set(observed[cycles - 64:])
        arrival = (f"no delay reproduces the pattern, scan_out[{chain}] stays at {tail.pop()}" if len(tail) == 1
                   else "no delay reproduces the pattern")
    return False, (f"FAIL chain {chain}: {length} flops, {len(wrong)} of {len(compared)} bits wrong "
                   f"from cycle {wrong[0]}, {arrival}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="stitched database")
    parser.add_argument("--chains", required=True, help="chain list written by flow/scan_stitch.py")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    lengths = read_chains(args.chains)
    if len(lengths) != 8:
        print(f"SCAN FAIL: {len(lengths)} chains in {args.chains}, 8 expected")
        return 1

    # Netlist and cell models
    script = out / "netlist.tcl"
    script.write_text(NETLIST_SCRIPT.format(database=Path(args.db).resolve(), netlist=(out / "netlist.v").resolve()))
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
           out / "netlist.log") != 0:
        print(f"SCAN FAIL: write_verilog failed, see {out}/netlist.log")
        return 1
    if run(["yosys", "-q", "-p",
            f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIB}; write_verilog -noattr {out}/cells.v; "
            f"design -reset; read_liberty -lib {SRAM_LIB}; write_verilog -noattr -blackboxes {out}/sram.v"],
           out / "cells.log") != 0:
        print(f"SCAN FAIL: read_liberty failed, see {out}/cells.log")
        return 1
    (out / "clock_gate.v").write_text(CLOCK_GATE_MODEL)

    # Build
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1",
               "-Mdir", str(out / "obj"), "--top-module", BENCH_TOP, "-o", "scan_shift_tb",
               str(out / "cells.v"), str(out / "clock_gate.v"), str(out / "sram.v"), str(out / "netlist.v"),
               str(BENCH)]
    if run(command, out / "build.log") != 0:
        print(f"SCAN FAIL: verilator failed, see {out}/build.log")
        return 1
    built = time.time()
    print(f"SCAN built in {built - started:.0f} s")

    # Shift
    cycles = max(lengths.values()) + 300
    if run([str(out / "obj" / "scan_shift_tb"), f"+cycles={cycles}", f"+verilator+seed+{args.seed}"],
           out / "run.log") != 0:
        print(f"SCAN FAIL: simulation ended with an error, see {out}/run.log")
        return 1
    applied = {chain: [] for chain in lengths}
    observed = {chain: [] for chain in lengths}
    held = None
    for line in (out / "run.log").read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["shift"]:
            scan_in, scan_out = int(fields[2], 16), int(fields[3], 16)
            for chain in lengths:
                applied[chain].append(scan_in >> chain & 1)
                observed[chain].append(scan_out >> chain & 1)
        elif fields[:1] == ["held"]:
            held = fields[1]
    print(f"SCAN shifted {cycles} cycles in {time.time() - built:.0f} s")

    # Verdict
    passed = 0
    for chain in sorted(lengths):
        if len(applied[chain]) != cycles:
            print(f"FAIL chain {chain}: {len(applied[chain])} of {cycles} cycles printed")
            continue
        good, message = judge(chain, lengths[chain], applied[chain], observed[chain])
        passed += good
        print(message)
    gated = held == "00"
    print(f"{'PASS' if gated else 'FAIL'} scan_out with scan_en low: {held}")
    failed = len(lengths) - passed + (not gated)
    print(f"scan_shift: {passed + gated} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
