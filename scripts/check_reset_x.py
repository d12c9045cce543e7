#!/usr/bin/env python3
"""Four-state reset check of trg in Icarus, on the RTL or on a netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
KIT_CELLS = KIT / "sg13g2_stdcell.v"
KIT_PRIMITIVES = KIT / "sg13g2_udp.v"
MACRO_MODEL = Path("tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
BENCH = Path("tests/reset_xcheck_tb.sv")
BENCH_TOP = "reset_xcheck_tb"

# Icarus gives the kit's flip-flops no clock-to-output delay, so a flip-flop behind a gated or
# buffered clock takes data that changed on the same edge. We delay the output of every flip-flop
# and latch of a netlist by 0.1 ns, which only orders the events. Icarus annotates SDF onto a netlist
# of this size far too slowly, so the delay is an assignment in a copy of the netlist.
OUTPUT_DELAY_NS = 0.1
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
OUTPUT_PINS = ("Q", "Q_N")

# Icarus warnings about the kit's specify blocks and the RTL's always_comb selects
QUIET = re.compile(r"ifnone with an edge-sensitive path|Timing checks are not supported|"
                   r"constant selects in always_\* processes|cannot be synthesized")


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


def sequential_cells():
    cells = set()
    cell = None
    for line in KIT_CELLS.read_text().splitlines():
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            cell = header.group(1)
            continue
        path = re.search(r"\(\s*(?:posedge|negedge)\s+(\w+)\s*=>\s*\(\s*(\w+)", line)
        if cell and path and path.group(1) in CLOCK_PINS and path.group(2) in OUTPUT_PINS:
            cells.add(cell)
    return cells


def timed_netlist(netlist, out):
    """Copy the netlist with a delay behind every output of its flip-flops and latches."""
    sequential = sequential_cells()
    text = Path(netlist).read_text()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        sys.exit(f"{netlist}: only a flat netlist with one module is supported")

    instance = re.compile(r"^\s*(sg13g2_\w+)\s")
    output = re.compile(r"^(\s*)\.(Q|Q_N)\((.+)\)(\s*,?\s*)$")
    cells = []
    delays = []
    inside = False
    for line in text.splitlines():
        match = instance.match(line)
        if match:
            inside = match.group(1) in sequential
        elif inside and line.strip() == ");":
            inside = False
        connection = output.match(line) if inside else None
        if connection:
            net = f"delayed_output_{len(delays)}"
            delays.append((net, connection.group(3)))
            line = f"{connection.group(1)}.{connection.group(2)}({net}){connection.group(4)}"
        cells.append(line)

    # Declarations go ahead of the first cell, the delays at the end
    lines = ["`timescale 1ns/1ps"]
    first_cell = next(index for index, line in enumerate(cells) if instance.match(line))
    lines.extend(cells[:first_cell])
    lines.extend(f"  wire {net};" for net, _ in delays)
    lines.extend(cells[first_cell:-1] if cells[-1].strip() == "endmodule" else cells[first_cell:])
    lines.extend(f"  assign #{OUTPUT_DELAY_NS} {target} = {net};" for net, target in delays)
    lines.append("endmodule")
    timed = out / "netlist.v"
    timed.write_text("\n".join(lines) + "\n")
    print(f"XCHECK netlist {netlist}: {len(delays)} flip-flop and latch outputs delayed by {OUTPUT_DELAY_NS} ns")
    return timed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--netlist", help="netlist of trg in place of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Sources
    if args.netlist:
        design = [timed_netlist(args.netlist, out)]
        options = []
    else:
        design = rtl_files(args.patch, out)
        options = ["-gsupported-assertions"]

    # Compile
    image = out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", *options, "-o", str(image), "-s", BENCH_TOP,
               "-l", str(KIT_CELLS), "-l", str(KIT_PRIMITIVES), str(MACRO_MODEL),
               *map(str, design), str(BENCH)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    for line in (compiled.stdout + compiled.stderr).splitlines():
        if not QUIET.search(line):
            print(line)
    if compiled.returncode != 0:
        print(f"XCHECK FAIL: iverilog ended with {compiled.returncode}, see {out}/compile.log")
        return 1

    # Run
    with open(out / "run.log", "w") as log_file:
        run = subprocess.run(["vvp", "-n", str(image)], stdout=log_file, stderr=subprocess.STDOUT)
    log = (out / "run.log").read_text()
    verdicts = [line for line in log.splitlines() if line.startswith("XCHECK")]
    errors = [line for line in log.splitlines() if line.startswith(("ERROR", "FATAL"))]
    for line in verdicts + errors:
        print(line)
    print(f"XCHECK {time.time() - started:.0f} s, log in {out}/run.log")

    if run.returncode != 0 or errors or not verdicts or verdicts[-1] != "XCHECK PASS":
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
