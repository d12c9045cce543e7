#!/usr/bin/env python3
"""Timed clock-switch check of trg, on the RTL in Verilator or on the final netlist with SDF in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MACRO_MODEL = Path("tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
BENCH = Path("tests/clock_switch_tb.sv")
BENCH_TOP = "clock_switch_tb"
THREADS = 4

# Netlist run
NETLIST_BENCH = Path("tests/clock_switch_netlist_tb.sv")
NETLIST_BENCH_TOP = "clock_switch_netlist_tb"
CORE_ROOT = "u_system.u_clock_mux.u_core_bypass.u_cell"
SLICES = 8
SLICE_PREFIX = "g_slice[{}]."
CLOCK_GATE = "sg13g2_slgcp_1"
GROUP_SIZE = 320

# Icarus warnings about the kit's specify blocks
QUIET = re.compile(r"ifnone with an edge-sensitive path|Timing checks are not supported")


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


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def cell_outputs():
    outputs = {}
    cell = None
    for line in (KIT / "sg13g2_stdcell.v").read_text().splitlines():
        header = re.match(r"\s*module\s+(\w+)", line)
        if header:
            cell = header.group(1)
            outputs[cell] = set()
        declared = re.match(r"\s*output\s+(.+);", line)
        if cell and declared:
            outputs[cell].update(name.strip() for name in declared.group(1).split(","))
    outputs[MACRO_MODEL.stem] = {"A_DOUT", "B_DOUT"}
    return outputs


def read_netlist(netlist):
    """Cells of a flat netlist as (cell, name, {pin: net}), names unescaped and nets as written."""
    text = Path(netlist).read_text()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        sys.exit(f"{netlist}: only a flat netlist with one module is supported")
    cells = []
    statement = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s+\[\d+\]|\\\S+|[^()\s]+)\s*\)")
    for match in statement.finditer(text):
        pins = {pin: " ".join(net.split()) for pin, net in connection.findall(match.group(3))}

        # A connection that the pattern misses would leave its pin open in the copy
        if len(pins) != len(re.findall(r"\.\w+\(\s*[^\s)]", match.group(3))):
            sys.exit(f"{netlist}: cannot read every connection of {match.group(2)}")
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return text, cells


def members(net):
    """Nets of a connection, which is one net or a concatenation."""
    if net.startswith("{"):
        return [member.strip() for member in net.strip("{}").split(",")]
    return [net]


def written(net):
    """A net as Verilog source, where an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def grouped_netlist(text, cells, out):
    """Copy of the netlist with its cells in modules of GROUP_SIZE.

    Icarus finds an SDF instance by walking every cell of its scope, and in one flat module of
    100,000 cells that would take it about three hours. Each group's ports are inout, because
    Icarus finds no interconnect path across an input or output port. It finds none across an
    inout port to or from one bit of a bus either, so the macros and every cell on a bus of the
    block or of a macro stay at the top. Escaped cell names become plain ones, because Icarus
    splits an SDF name at every dot."""
    header_end = re.search(r"^\s*(sg13g2_\w+|RM_\w+)\s", text, re.MULTILINE).start()
    header = text[:header_end]
    assigns = re.findall(r"^\s*assign\s.*;$", text, re.MULTILINE)
    outside = set(re.findall(r"\\\S+|[A-Za-z_]\w*", " ".join(assigns)))
    outside.update(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)", header, re.MULTILINE))

    def base(net):
        return net.split(" ")[0] if net.startswith("\\") else net.split("[")[0]

    # One bit of an escaped bus is written as the name, a space and the select
    bus_nets = {member for _, _, pins in cells for net in pins.values() if net.startswith("{") for member in members(net)}
    bus_nets.update(net for _, _, pins in cells for net in pins.values()
                    if not net.startswith("\\") and "[" in net and base(net) in outside)
    bus_nets.update(net for _, _, pins in cells for net in pins.values() if net.startswith("\\") and " [" in net)

    def on_bus(pins):
        return any(member in bus_nets for net in pins.values() for member in members(net))

    at_top = [cell for cell in cells if on_bus(cell[2])]
    ordered = sorted((cell for cell in cells if not on_bus(cell[2])), key=lambda cell: cell[1])
    groups = [ordered[start:start + GROUP_SIZE] for start in range(0, len(ordered), GROUP_SIZE)]
    users = {}
    for index, group in enumerate(groups):
        for _, _, pins in group:
            for net in pins.values():
                users.setdefault(net, set()).add(index)
    for _, _, pins in at_top:
        outside.update(base(member) for net in pins.values() for member in members(net))

    path = {}
    modules = []
    top = []
    for cell, name, pins in at_top:
        path[name] = plain_name(name)
        connections = ", ".join(f".{pin}({written(net)})" for pin, net in pins.items())
        top.append(f"  {cell} {plain_name(name)} ({connections});")
    for index, group in enumerate(groups):
        nets = sorted({net for _, _, pins in group for net in pins.values()})
        ports = [net for net in nets if len(users[net]) > 1 or base(net) in outside]
        local = {net: f"port_{number}" for number, net in enumerate(ports)}
        internal = [net for net in nets if net not in local]
        local.update({net: f"wire_{number}" for number, net in enumerate(internal)})

        lines = [f"module trg_cells_{index} ({', '.join(local[net] for net in ports)});"]
        lines.extend(f"  inout {local[net]};" for net in ports)
        lines.extend(f"  wire {local[net]};" for net in internal)
        for cell, name, pins in group:
            path[name] = f"cells_{index}/{plain_name(name)}"
            connections = ", ".join(f".{pin}({local[net]})" for pin, net in pins.items())
            lines.append(f"  {cell} {plain_name(name)} ({connections});")
        lines.append("endmodule")
        modules.append("\n".join(lines))
        connections = ", ".join(f".{local[net]}({written(net)})" for net in ports)
        top.append(f"  trg_cells_{index} cells_{index} ({connections});")

    copy = out / "trg.v"
    copy.write_text("`timescale 1ns/1ps\n" + header + "\n".join(assigns) + "\n" + "\n".join(top) + "\nendmodule\n\n"
                    + "\n\n".join(modules) + "\n")
    return copy, path


def clock_leaves(cells):
    """The free-running flip-flop with the most clock cells between it and the root, in each slice.

    Flip-flops behind a clock gate are passed over, because a gate that stays closed would leave
    its leaf with no phase to measure."""
    outputs = cell_outputs()
    loads = {}
    drives = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drives.setdefault(name, []).append(net)
            else:
                loads.setdefault(net, []).append((cell, name, pin))
    root = next(name for cell, name, pins in cells if name == CORE_ROOT)

    leaves = {}
    depth = {root: 0}
    pending = [root]
    while pending:
        name = pending.pop(0)
        for net in drives.get(name, []):
            for cell, load, pin in loads.get(net, []):
                if load in depth:
                    continue
                depth[load] = depth[name] + 1
                if "Q" in outputs.get(cell, ()) and pin == "CLK":
                    leaves[load] = depth[load]
                elif cell != CLOCK_GATE and not cell.startswith("RM_"):
                    pending.append(load)

    chosen = []
    for index in range(SLICES):
        prefix = SLICE_PREFIX.format(index)
        candidates = sorted((-levels, name) for name, levels in leaves.items() if name.startswith(prefix))
        if not candidates:
            sys.exit(f"no clock leaf found in slice {index}")
        chosen.append((candidates[0][1], -candidates[0][0]))
    return chosen


def renamed_sdf(sdf, path, diodes, assigned, out):
    """Copy of the SDF for the grouped netlist.

    Icarus's SDF reader stops for good at a conditional IOPATH with more than one term and at
    some timing checks, so every COND entry and every TIMINGCHECK block is left out. Each arc then
    takes the delay of its unconditional IOPATH, and Icarus runs no timing checks anyway. It takes
    no bit-select in an IOPATH either, so the 32 read paths of a macro's port A become one over
    the whole bus, with the latest rise and the latest fall of any bit. Those of port B, which the
    bank never reads, are left out. Icarus also finds no place for an interconnect into an antenna
    diode, whose model has no logic, or into a port that the netlist drives by an assignment, so
    those are left out too."""
    text = Path(sdf).read_text()

    def instance(escaped):
        name = re.sub(r"\\(.)", r"\1", escaped)
        return path.get(name, name)

    def pin_path(pin_name):
        if "/" not in pin_name:
            return pin_name
        name, pin = pin_name.rsplit("/", 1)
        return f"{instance(name)}/{pin}"

    text = re.sub(r"\(INSTANCE ([^)]+)\)", lambda match: f"(INSTANCE {instance(match.group(1))})", text)
    text = re.sub(r"\(INTERCONNECT (\S+) (\S+) ",
                  lambda match: f"(INTERCONNECT {pin_path(match.group(1))} {pin_path(match.group(2))} ", text)
    diode_pins = tuple(f" {path[name]}/" for name in diodes)

    # The header's triples have no typical value, which Icarus reads by default
    text = re.sub(r"([-\d.]+)::([-\d.]+)", r"\1:\1:\2", text)

    read_path = re.compile(r"^\s*\(IOPATH A_CLK A_DOUT\[\d+\] \(([-\d.:]+)\) \(([-\d.:]+)\)\)$")
    lines = []
    merged = []
    left_out = Counter()
    in_checks = False
    in_condition = False
    for line in text.splitlines():
        entry = line.strip()
        if in_checks:
            in_checks = entry != ")"
            if in_checks:
                left_out["timing checks"] += 1
            continue
        if entry == "(TIMINGCHECK":
            in_checks = True
            continue
        if in_condition:
            in_condition = False
            continue
        if entry.startswith("(COND "):
            left_out["conditional IOPATHs"] += 1
            in_condition = "(IOPATH" not in entry
            continue
        if entry.startswith("(IOPATH B_CLK B_DOUT["):
            left_out["read paths of the macros' port B, which is never read"] += 1
            continue
        if entry.startswith("(INTERCONNECT ") and any(pin in line for pin in diode_pins):
            left_out["interconnects into antenna diodes"] += 1
            continue
        if entry.startswith("(INTERCONNECT ") and entry.split()[2] in assigned:
            left_out["interconnects into assigned ports"] += 1
            continue
        match = read_path.match(line)
        if not match:
            lines.append(line)
            continue
        values = [[float(value) for value in match.group(k).split(":")] for k in (1, 2)]
        if not lines[-1].lstrip().startswith("(IOPATH A_CLK A_DOUT "):
            merged.append(values)
            lines.append("")
        else:
            merged[-1] = [[max(pair) for pair in zip(old, new)] for old, new in zip(merged[-1], values)]
        rise, fall = (":".join(f"{value:.4f}" for value in edge) for edge in merged[-1])
        lines[-1] = f"    (IOPATH A_CLK A_DOUT ({rise}) ({fall}))"

    copy = out / "trg.sdf"
    copy.write_text("\n".join(lines) + "\n")
    return copy, merged, left_out


def timed_models(out):
    """Copies of the kit's cells and of the macro model for the timed run.

    The kit's cells round every delay to 10 ps, which is a tenth of a typical gate delay, so the
    copy takes 1 ps. The macro model has no read path of its own, so the copy gets one for the SDF."""
    cells = out / "sg13g2_stdcell.v"
    cells.write_text((KIT / "sg13g2_stdcell.v").read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
    model = MACRO_MODEL.read_text()
    tail = model.rindex("endmodule")
    read_path = "    specify\n        (A_CLK *> A_DOUT) = (0, 0);\n    endspecify\n\n"
    macro = out / MACRO_MODEL.name
    macro.write_text("`timescale 1ns/1ps\n" + model[:tail] + read_path + model[tail:])
    return [cells, KIT / "sg13g2_udp.v", macro]


def message_summary(log):
    """Count the annotator's and simulator's messages by kind, without their file and line."""
    kinds = Counter()
    for line in log.splitlines():
        match = re.match(r"SDF (WARNING|ERROR|INFO): (?:\S+:\d+: )?(.*)", line)
        if match:
            kinds[f"SDF {match.group(1)}: {re.sub(r'[0-9]+', 'N', match.group(2))}"] += 1
        elif line.startswith(("sorry:", "VPI error:", "Error:")):
            kinds[line] += 1
    return kinds


def run_netlist(args, out, started):
    # Netlist, leaves and SDF
    text, cells = read_netlist(args.netlist)
    netlist, path = grouped_netlist(text, cells, out)
    leaves = clock_leaves(cells)
    diodes = [name for cell, name, _ in cells if cell == "sg13g2_antennanp"]
    assigned = re.findall(r"^\s*assign\s+(\S+)\s*=", text, re.MULTILINE)
    sdf, merged, left_out = renamed_sdf(args.sdf, path, diodes, assigned, out)
    print(f"SWITCH netlist {args.netlist}, SDF {args.sdf}")
    print(f"SWITCH {len(merged)} macro read paths merged from their 32 bits, latest "
          f"{max(edge[0][1] for edge in merged):.3f} ns rise and {max(edge[1][1] for edge in merged):.3f} ns fall")
    for kind, count in sorted(left_out.items()):
        print(f"SWITCH SDF left out: {count} {kind}")
    defines = [f"-DCORE_ROOT={path[CORE_ROOT].replace('/', '.')}"]
    for index, (name, depth) in enumerate(leaves):
        print(f"SWITCH leaf {index} is {name}/CLK, {depth} cells from the root")
        defines.append(f"-DLEAF_{index}={path[name].replace('/', '.')}")

    # Build
    image = out / "switch_netlist.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(image),
               "-s", BENCH_TOP, "-s", NETLIST_BENCH_TOP, *defines,
               *map(str, timed_models(out)), str(netlist), str(BENCH), str(NETLIST_BENCH)]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    for line in (built.stdout + built.stderr).splitlines():
        if not QUIET.search(line):
            print(line)
    if built.returncode != 0:
        print(f"SWITCH FAIL: iverilog ended with {built.returncode}, see {out}/build.log")
        return 1
    print(f"SWITCH built in {time.time() - started:.0f} s")

    # Run
    with open(out / "run.log", "w") as log_file:
        command = ["stdbuf", "-oL", "vvp", "-n", str(image), f"+seed={args.seed}", f"+sdf={sdf}", *args.plusargs]
        run = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
    log = (out / "run.log").read_text()

    # Messages
    # An annotator error means that part of the SDF found no place in the netlist, which fails the
    # run. Icarus also says once for every read of a macro that it gives the whole bus one delay.
    kinds = message_summary(log)
    for kind, count in sorted(kinds.items()):
        print(f"SWITCH message {count} x {kind}")
    if not any(kind.startswith("SDF") for kind in kinds):
        print("SWITCH SDF annotated without a message")

    # Verdict
    verdicts = [line for line in log.splitlines() if line.startswith("SWITCH")]
    errors = [line for line in log.splitlines() if line.startswith(("ERROR", "FATAL", "VVP error"))]
    for line in verdicts:
        if not line.startswith(("SWITCH bank", "SWITCH window")) or "stopped" in line:
            print(line)
    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more simulator errors in {out}/run.log")
    print(f"SWITCH {time.time() - started:.0f} s, log in {out}/run.log")

    sdf_errors = sum(count for kind, count in kinds.items() if kind.startswith(("SDF ERROR", "VPI error", "Error")))
    if run.returncode != 0 or errors or sdf_errors or not verdicts or verdicts[-1] != "SWITCH PASS":
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--netlist", help="flat netlist of trg, run in Icarus with --sdf in place of the RTL")
    parser.add_argument("--sdf", help="SDF of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench, such as +stops=0")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    if args.netlist or args.sdf:
        if not (args.netlist and args.sdf) or args.patch:
            parser.error("a netlist run takes --netlist and --sdf, and no --patch")
        return run_netlist(args, out, started)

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
