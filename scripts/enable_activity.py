#!/usr/bin/env python3
"""Load-enable activity of every register group of trg in the bench's workload run."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MACRO_MODEL = Path("tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
BENCH = [Path("tb/trg_tb_pkg.sv"), Path("tb/trg_tb.sv")]
BENCH_TOP = "trg_tb"
THREADS = 4

# The workload offers events for 2,400 cycles from the cycle that the bench prints
WORKLOAD_CYCLES = 2400
WORKLOAD_FIRST_CYCLE = 1268

CORE_CLOCK = "clk_core"
GATE_CELL = "sg13g2_slgcp_1"
# Ports whose registers are held to the forwarded clocks, and so never gated
CAPTURED_PORTS = {"fe_thermo", "ser_ready"}
LAUNCHED_PORTS = {"ser_data", "ser_valid", "fe_dac_valid", "fe_dac_pixel", "fe_dac_code"}

ENABLE_TYPES = {"$dffe", "$sdffe", "$sdffce", "$adffe"}
PLAIN_TYPES = {"$dff", "$sdff", "$adff"}


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


def rtl_files(patch, commit, out):
    """The RTL as checked out, or as a commit holds it, with an optional patch on a copy."""
    files = [Path(name) for name in json.loads(Path("design.json").read_text())["files"]]
    if not patch and not commit:
        return files
    copy = out / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    for name in files:
        if commit:
            shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
            if shown.returncode != 0:
                fail(f"{name} is not in commit {commit}")
            (copy / name.name).write_text(shown.stdout)
        else:
            (copy / name.name).write_text(name.read_text())
    if patch:
        patched = subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(Path(patch).resolve())],
                                 capture_output=True, text=True)
        if patched.returncode != 0:
            fail(f"patch {patch} does not apply: {patched.stdout}{patched.stderr}")
    return [copy / name.name for name in files]


def parameter(cell, name):
    value = cell["parameters"].get(name, "0")
    return int(value, 2) if isinstance(value, str) else int(value)


def run_yosys(files, out):
    environment = dict(os.environ, GROUPS_RTL_FILES=" ".join(map(str, files)),
                       GROUPS_JSON=str(out / "registers.json"))
    environment.setdefault("POSITIONS", "4")
    result = subprocess.run(["yosys", "-q", "-l", str(out / "registers.log"), "-c", "scripts/register_groups.tcl"],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys ended with {result.returncode}, see {out}/registers.log")
    return json.loads((out / "registers.json").read_text())


def read_sources(files):
    """Per module: the names that it assigns with <=, and its instances by name."""
    assigned = {}
    instances = {}
    for name in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(name).read_text(), flags=re.DOTALL)
        module = Path(name).stem
        assigned[module] = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text))
        instances[module] = dict((instance, kind) for kind, instance in
                                 re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(",
                                            text, re.MULTILINE))
    return assigned, instances


class Netlist:
    def __init__(self, design, top, sources):
        self.design = design
        self.top = top
        self.module = design["modules"][top]
        self.assigned, self.instances = sources
        self.aliases = defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].append((name, index, len(net["bits"])))
        self.names = {bit: min(names, key=lambda alias: (alias[0].count("."), alias[0])) for bit, names in self.aliases.items()}
        self.drivers = {}
        for cell_name, cell in self.module["cells"].items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell_name, cell)
        self.inputs = {}
        self.outputs = set()
        for port, data in self.module["ports"].items():
            for bit in data["bits"]:
                if data["direction"] == "input":
                    self.inputs[bit] = port
                elif port in LAUNCHED_PORTS:
                    self.outputs.add(bit)

    def module_of(self, path):
        """Module of an instance path. Parts that name no instance are generate blocks."""
        module = self.top
        for part in re.split(r"\.(?![^\[]*\])", path) if path else []:
            module = self.instances.get(module, {}).get(re.sub(r"\[.*", "", part), module)
        return module

    def register_name(self, bit, module):
        """The alias of a register output that its own module assigns.

        A register's output also carries the names of the ports and wires that it drives, so the
        name is taken from the module whose source assigns it, and the shallowest such name wins.
        """
        own = []
        for alias in self.aliases[bit]:
            instance, local = split_instance(alias[0])
            owner = self.module_of(instance)
            if (not module or owner == module) and re.sub(r"\[.*", "", local) in self.assigned.get(owner, ()):
                own.append(alias)
        if own:
            return min(own, key=lambda alias: (alias[0].count("."), alias[0]))
        return max(self.aliases[bit], key=lambda alias: (alias[0].count("."), alias[0]))

    def live_bits(self):
        """Bits that reach an output port or a macro or clock cell, walking back through every cell."""
        readers = []
        for port, data in self.module["ports"].items():
            if data["direction"] == "output":
                readers.extend(data["bits"])
        for cell in self.module["cells"].values():
            if not cell["type"].startswith("$"):
                for port, direction in cell.get("port_directions", {}).items():
                    if direction == "input":
                        readers.extend(cell["connections"][port])
        live = set()
        stack = [bit for bit in readers if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in live:
                continue
            live.add(bit)
            driver = self.drivers.get(bit)
            if not driver or not driver[1]["type"].startswith("$"):
                continue
            cell = driver[1]
            pins = cell["connections"]
            if "Q" in pins:
                # A register bit needs only its own data bit and the shared controls
                index = pins["Q"].index(bit)
                inputs = [pins["D"][index]] + [b for pin in ("CLK", "EN", "SRST", "ARST") if pin in pins for b in pins[pin]]
            else:
                inputs = [b for pin, direction in cell["port_directions"].items() if direction == "input"
                          for b in pins[pin]]
            stack.extend(b for b in inputs if isinstance(b, int))
        return live

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.names[bit][0] if bit in self.names else f"net {bit}"

    def reaches_input(self, bits):
        """True when a captured port reaches these bits through logic alone."""
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                if self.inputs[bit] in CAPTURED_PORTS:
                    return True
                continue
            driver = self.drivers.get(bit)
            if not driver or "dff" in driver[1]["type"] or not driver[1]["type"].startswith("$"):
                continue
            for port, direction in driver[1]["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in driver[1]["connections"][port] if isinstance(b, int))
        return False


def register_ranges(names):
    """Names of the bits as wire[high:low] ranges, in wire order."""
    by_wire = defaultdict(list)
    for name, index, width in names:
        by_wire[(name, width)].append(index)
    ranges = []
    for (name, width), indices in sorted(by_wire.items()):
        indices.sort()
        if len(indices) == width:
            ranges.append(name)
            continue
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index == previous + 1:
                previous = index
                continue
            ranges.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
            if index is not None:
                start = previous = index
    return ranges


def split_instance(name):
    """Instance path and register name of a flattened register name."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:-1]), parts[-1]


def find_groups(netlist):
    clocks = {}
    gates = {}
    for cell_name, cell in netlist.module["cells"].items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = (cell_name, cell)

    def clock_label(bit):
        if bit not in clocks:
            if bit in gates:
                gate_name, gate = gates[bit]
                clocks[bit] = {"label": f"gated {gate_name.removesuffix('.u_cell')}", "root": gate["connections"]["CLK"][0]}
            else:
                clocks[bit] = {"label": netlist.name(bit), "root": bit}
        return clocks[bit]["label"]

    # Register bits that nothing reads are left out, as synthesis removes them
    live = netlist.live_bits()
    groups = {}
    for cell_name, cell in sorted(netlist.module["cells"].items()):
        kind = cell["type"]
        if kind not in ENABLE_TYPES and kind not in PLAIN_TYPES:
            if "dff" in kind or "latch" in kind:
                fail(f"register {cell_name} of type {kind} is not handled")
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        clock_label(clock)
        q_bits = [bit for bit in connections["Q"] if isinstance(bit, int) and bit in live]
        if not q_bits:
            continue
        source = cell.get("attributes", {}).get("src", "")
        module = Path(source.split("|")[0].split(":")[0]).stem if source else ""
        q_names = [netlist.register_name(bit, module) for bit in q_bits]
        instance, _ = split_instance(q_names[0][0])
        if kind in ENABLE_TYPES:
            enable = connections["EN"][0]
            reset = connections["SRST"][0] if kind == "$sdffe" else None
            key = ("enable", clock, parameter(cell, "CLK_POLARITY"), enable, parameter(cell, "EN_POLARITY"), reset,
                   parameter(cell, "SRST_POLARITY") if reset is not None else None)
        else:
            # A register without a load enable is a group of its own
            key = ("plain", clock, parameter(cell, "CLK_POLARITY"), q_names[0][0])
        group = groups.setdefault(key, {"kind": key[0], "clock": clock, "rising": key[2] == 1, "q": [], "q_names": [],
                                        "d": [], "types": set(), "instance": instance, "module": module,
                                        "synchronous_reset": False})
        group["q"].extend(q_bits)
        group["q_names"].extend(q_names)
        group["module"] = group["module"] or module
        group["d"].extend(bit for bit, q in zip(connections["D"], connections["Q"]) if isinstance(bit, int) and q in live)
        group["types"].add(kind)
        if kind in ("$sdff", "$sdffe", "$sdffce"):
            group["synchronous_reset"] = True
            group["d"].append(connections["SRST"][0])
        if kind in ENABLE_TYPES:
            group["enable"] = (key[3], key[4])
            group["d"].append(key[3])
            if key[5] is not None:
                group["reset"] = (key[5], key[6])

    # Arrays mapped to flip-flops carry no source, so they take their instance's module
    modules = {group["instance"]: group["module"] for group in groups.values() if group["module"]}
    for group in groups.values():
        group["module"] = group["module"] or modules.get(group["instance"], "?")

    result = []
    for index, group in enumerate(groups.values()):
        group["index"] = index
        group["registers"] = register_ranges(group["q_names"])
        group["clock_label"] = clocks[group["clock"]]["label"]
        launch = any(bit in netlist.outputs for bit in group["q"])
        capture = netlist.reaches_input(group["d"])
        group["port"] = "launch" if launch else "capture" if capture else ""
        result.append(group)
    return result, clocks


def instrument(design, top, groups, clocks, path):
    """Copy of the design with the monitored nets under names of their own."""
    module = design["modules"][top]
    clock_bits = list(clocks)
    roots = sorted({clocks[bit]["root"] for bit in clock_bits} - set(clock_bits))
    clock_bits += roots
    enables, resets, values = [], [], []
    for group in groups:
        group["clock_index"] = clock_bits.index(group["clock"])
        if group["kind"] == "enable":
            group["enable_index"] = len(enables)
            enables.append(group["enable"][0])
            if "reset" in group:
                group["reset_index"] = len(resets)
                resets.append(group["reset"][0])
        else:
            group["value_low"] = len(values)
            values.extend(group["q"])
    for name, bits in (("activity_clocks", clock_bits), ("activity_enables", enables),
                       ("activity_resets", resets or ["0"]), ("activity_values", values)):
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {"keep": "1"}}
    for name in [name for name, data in design["modules"].items() if data.get("attributes", {}).get("blackbox")]:
        del design["modules"][name]
    path.write_text(json.dumps(design))
    return clock_bits


def write_monitor(groups, clock_bits, clocks, netlist, core_bit, path):
    lines = [
        "module activity_monitor #(",
        f"  parameter int CLOCKS = {len(clock_bits)},",
        f"  parameter int ENABLES = {max(1, sum(1 for g in groups if g['kind'] == 'enable'))},",
        f"  parameter int RESETS = {max(1, sum(1 for g in groups if 'reset' in g))},",
        f"  parameter int VALUES = {max(1, sum(len(g['q']) for g in groups if g['kind'] == 'plain'))}",
        ") (",
        "  input wire [CLOCKS-1:0] clocks,",
        "  input wire [ENABLES-1:0] enables,",
        "  input wire [RESETS-1:0] resets,",
        "  input wire [VALUES-1:0] values",
        ");",
        "",
        f"  longint edges [CLOCKS];",
        f"  longint window_edges [CLOCKS];",
        f"  longint loads [{len(groups)}];",
        f"  longint window_loads [{len(groups)}];",
        "  longint core_edge = 0;",
        "  longint window_from;",
        "  longint window_to;",
        "  bit in_window = 1'b0;",
        "",
        "  initial begin",
        f"    if (!$value$plusargs(\"activity_from=%d\", window_from)) window_from = {WORKLOAD_FIRST_CYCLE};",
        f"    if (!$value$plusargs(\"activity_to=%d\", window_to)) window_to = window_from + {WORKLOAD_CYCLES};",
        "    foreach (edges[i]) begin edges[i] = 0; window_edges[i] = 0; end",
        "    foreach (loads[i]) begin loads[i] = 0; window_loads[i] = 0; end",
        "  end",
        "",
        "  // Window by core edge, the bench's cycle number",
        f"  always @(posedge clocks[{clock_bits.index(core_bit)}]) begin",
        "    core_edge <= core_edge + 1;",
        "    in_window <= core_edge + 1 >= window_from && core_edge + 1 < window_to;",
        "  end",
        "",
    ]
    for index in range(len(clock_bits)):
        lines += [f"  always @(posedge clocks[{index}]) begin",
                  f"    edges[{index}]++;",
                  f"    if (core_edge + 1 >= window_from && core_edge + 1 < window_to) window_edges[{index}]++;",
                  "  end"]
    lines.append("")
    for group in groups:
        index = group["index"]
        if group["kind"] == "enable":
            polarity = group["enable"][1]
            condition = f"enables[{group['enable_index']}] == 1'b{polarity}"
            if "reset" in group:
                condition += f" || resets[{group['reset_index']}] == 1'b{group['reset'][1]}"
        else:
            low = group["value_low"]
            high = low + len(group["q"]) - 1
            lines.append(f"  logic [{high - low}:0] previous_{index};")
            condition = f"values[{high}:{low}] != previous_{index}"
        edge = "posedge" if group["rising"] else "negedge"
        lines += [f"  always @({edge} clocks[{group['clock_index']}]) begin",
                  f"    if ({condition}) begin",
                  f"      loads[{index}]++;",
                  f"      if (in_window) window_loads[{index}]++;",
                  "    end"]
        if group["kind"] == "plain":
            lines.append(f"    previous_{index} = values[{high}:{low}];")
        lines.append("  end")
    lines += [
        "",
        "  final begin",
        "    int file;",
        "    string name;",
        "    if ($value$plusargs(\"activity_counts=%s\", name)) begin",
        "      file = $fopen(name, \"w\");",
        "      $fdisplay(file, \"window %0d %0d\", window_from, window_to);",
        "      foreach (edges[i]) $fdisplay(file, \"clock %0d %0d %0d\", i, edges[i], window_edges[i]);",
        "      foreach (loads[i]) $fdisplay(file, \"group %0d %0d %0d\", i, loads[i], window_loads[i]);",
        "      $fclose(file);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind trg activity_monitor u_activity_monitor (",
        "  .clocks  (activity_clocks),",
        "  .enables (activity_enables),",
        "  .resets  (activity_resets),",
        "  .values  (activity_values)",
        ");",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--commit", help="measure the RTL of this commit, such as a release")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    top = json.loads(Path("design.json").read_text())["top"]

    # Register groups
    files = rtl_files(args.patch, args.commit, out)
    design = run_yosys(files, out)
    netlist = Netlist(design, top, read_sources(files))
    groups, clocks = find_groups(netlist)
    core_bits = [bit for bit, (name, _, _) in netlist.names.items() if name == CORE_CLOCK]
    if len(core_bits) != 1:
        fail(f"no single net {CORE_CLOCK} in the design")
    core_bit = core_bits[0]
    if not any(group["clock"] == core_bit for group in groups):
        fail(f"no register on {CORE_CLOCK}")
    print(f"ACTIVITY {len(groups)} register groups, {sum(len(g['q']) for g in groups)} flip-flops, "
          f"{len(clocks)} clocks")

    # Netlist with the monitored nets named, and the monitor beside it
    clock_bits = instrument(design, top, groups, clocks, out / "instrumented.json")
    written = subprocess.run(["yosys", "-q", "-l", str(out / "netlist.log"), "-p",
                              f"read_liberty -lib {os.environ['LIB_SLOW']} {os.environ['SRAM_LIB_SLOW']}; "
                              f"read_json {out}/instrumented.json; hierarchy -top {top}; bmuxmap; demuxmap; bwmuxmap; "
                              f"write_verilog -noattr {out}/trg_registers.v"],
                             capture_output=True, text=True)
    if written.returncode != 0:
        fail(f"yosys could not write the netlist, see {out}/netlist.log")
    write_monitor(groups, clock_bits, clocks, netlist, core_bit, out / "activity_monitor.sv")

    # Bench on that netlist
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "-Mdir", str(out / "obj"), "--top-module", BENCH_TOP, "-o", "bench",
               "-Itb", "-v", str(KIT / "sg13g2_stdcell.v"), "-v", str(KIT / "sg13g2_udp.v"), str(MACRO_MODEL),
               str(out / "trg_registers.v"), str(out / "activity_monitor.sv"), *map(str, BENCH)]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"verilator ended with {built.returncode}, see {out}/build.log")
    print(f"ACTIVITY built in {time.time() - started:.0f} s")

    counts_file = out / "counts.txt"
    counts_file.unlink(missing_ok=True)
    with open(out / "run.log", "w") as log_file:
        run = subprocess.run([str(out / "obj" / "bench"), f"+verilator+seed+{args.seed}", "+test=workload",
                              "+period_ns=7.5", f"+seed={args.seed}", f"+activity_counts={counts_file}"],
                             stdout=log_file, stderr=subprocess.STDOUT)
    log = (out / "run.log").read_text()
    if run.returncode != 0 or "BENCH PASS" not in log:
        for line in log.splitlines():
            if "FAIL" in line or line.startswith("%Error"):
                print(line)
                break
        fail(f"the workload run did not pass, see {out}/run.log")
    offered = re.search(r"events offered from cycle (\d+)", log)
    if not offered or int(offered.group(1)) != WORKLOAD_FIRST_CYCLE:
        fail(f"the workload starts at cycle {offered.group(1) if offered else '?'}, "
             f"not at the window's first cycle {WORKLOAD_FIRST_CYCLE}")
    if not counts_file.exists():
        fail("the monitor wrote no counts")

    # Shares
    clock_edges = {}
    loads = {}
    for line in counts_file.read_text().splitlines():
        fields = line.split()
        if fields[0] == "clock":
            clock_edges[clock_bits[int(fields[1])]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "group":
            loads[int(fields[1])] = (int(fields[2]), int(fields[3]))
    if len(loads) != len(groups):
        fail(f"the monitor counted {len(loads)} of {len(groups)} groups")
    core_edges = clock_edges[core_bit]
    if core_edges[1] != WORKLOAD_CYCLES:
        fail(f"the window holds {core_edges[1]} core edges, not {WORKLOAD_CYCLES}")

    rows = []
    for group in groups:
        root = clocks[group["clock"]]["root"]
        total, window = clock_edges[root]
        if total == 0:
            fail(f"clock {netlist.name(root)} of {group['registers'][0]} never ran")
        gate_total, gate_window = clock_edges[group["clock"]]
        rows.append({
            "group": group["index"],
            "instance": group["instance"],
            "module": group["module"],
            "registers": " ".join(register[len(group["instance"]) + 1 if group["instance"] else 0:]
                                  for register in group["registers"]),
            "width": len(group["q"]),
            "kind": group["kind"],
            "synchronous_reset": int(group["synchronous_reset"]),
            "clock": group["clock_label"],
            "root": netlist.name(root),
            "port": group["port"],
            "clock_share": f"{gate_total / total:.4f}",
            "clock_share_window": f"{gate_window / max(window, 1):.4f}",
            "share": f"{loads[group['index']][0] / total:.4f}",
            "share_window": f"{loads[group['index']][1] / max(window, 1):.4f}",
        })
    with open(out / "enable_activity.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Summary by register and module, instances and array words merged
    summary = defaultdict(list)
    for row in rows:
        pattern = re.sub(r"\[\d+\]", "[*]", row["instance"]) or "(top)"
        names = " ".join(sorted({re.sub(r"\[.*", "", name) for name in row["registers"].split()}))
        clock = re.sub(r"\[\d+\]", "[*]", row["clock"])
        summary[(row["root"], pattern, row["module"], names, clock, row["kind"], row["port"])].append(row)
    lines = [f"core edges {core_edges[0]}, window {core_edges[1]} from cycle {WORKLOAD_FIRST_CYCLE}",
             "shares are of the root clock's edges, weighted by flip-flops",
             f"{'root':10} {'instance':40} {'module':17} {'registers':40} {'groups':>6} {'flops':>5} "
             f"{'clock':26} {'kind':6} {'port':7} {'clock':>6} {'share':>6} {'window':>6}"]
    ordered = sorted(summary.items(), key=lambda item: (item[0][0], sum(float(r["share"]) * r["width"] for r in item[1])
                                                          / sum(r["width"] for r in item[1]), item[0][1], item[0][3]))
    for key, members in ordered:
        flops = sum(r["width"] for r in members)
        share = sum(float(r["share"]) * r["width"] for r in members) / flops
        window = sum(float(r["share_window"]) * r["width"] for r in members) / flops
        clock_share = sum(float(r["clock_share"]) * r["width"] for r in members) / flops
        root, pattern, module, names, clock, kind, port = key
        lines.append(f"{root.removeprefix('u_system.'):10} {pattern:40} {module:17} {names[:40]:40} {len(members):>6} "
                     f"{flops:>5} {clock.removeprefix('gated ')[:26]:26} {kind:6} {port or '-':7} {clock_share:6.4f} "
                     f"{share:6.4f} {window:6.4f}")
    (out / "enable_activity.txt").write_text("\n".join(lines) + "\n")
    print(f"ACTIVITY table in {out}/enable_activity.txt and {out}/enable_activity.csv")
    print(f"ACTIVITY PASS in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
