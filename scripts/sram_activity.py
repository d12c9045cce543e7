"""Histogram SRAM accesses of the workload, and their energy in the kit's typical SRAM Liberty."""
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
MACRO_MODEL = Path("tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
MONITOR = Path("tests/sram_activity_monitor.sv")
BENCH_FILES = [Path("tb/trg_tb_pkg.sv"), Path("tb/trg_tb.sv")]
BANKS = 8
THREADS = 4


def fail(message):
    print(f"SRAM FAIL: {message}")
    sys.exit(1)


# Liberty
#
# Only what internal power needs: each pin's internal_power groups with their when condition and
# scalar rise and fall energies. Bus pins such as A_ADDR[7:0] are expanded to their bits.
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "library", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\w+)\s*\(([^)]*)\)\s*;', text):
        if match[1]:
            group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match[0] == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif match[3]:
            stack[-1]["attributes"][match[3]] = match[4].strip().strip('"')
        elif match[5]:
            stack[-1]["attributes"][match[5]] = match[6].strip().strip('"')
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")
    return root


def expand(name):
    if match := re.match(r"(\w+)\[(\d+):(\d+)\]$", name):
        low, high = sorted((int(match[2]), int(match[3])))
        return [f"{match[1]}[{bit}]" for bit in range(low, high + 1)]
    return [name]


def internal_power(cell):
    tables = {}

    def visit(group):
        for child in group["groups"]:
            if child["kind"] in ("pin", "bus"):
                entries = []
                for power in child["groups"]:
                    if power["kind"] != "internal_power":
                        continue
                    energy = {}
                    for table in power["groups"]:
                        if table["kind"] in ("rise_power", "fall_power"):
                            energy[table["kind"]] = float(table["attributes"]["values"].strip('"').split(",")[0])
                    entries.append((power["attributes"].get("when", ""), energy.get("rise_power", 0.0),
                                    energy.get("fall_power", 0.0)))
                if entries:
                    for bit in expand(child["name"]):
                        tables[bit] = entries
                visit(child)

    visit(cell)
    return tables


# when conditions
def parse_when(text):
    tokens = re.findall(r"\w+|[!&|*+()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, factor())
        return node

    def expression():
        node = term()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, term())
        return node

    return expression() if tokens else None


def duty_of(node, duty):
    """The timer's reading of a condition: every pin independent of every other."""
    if node is None:
        return 1.0
    if node[0] == "pin":
        return duty.get(node[1], 0.0)
    if node[0] == "not":
        return 1.0 - duty_of(node[1], duty)
    first, second = duty_of(node[1], duty), duty_of(node[2], duty)
    return first * second if node[0] == "and" else 1.0 - (1.0 - first) * (1.0 - second)


def holds(node, values):
    if node is None:
        return True
    if node[0] == "pin":
        return values.get(node[1], False)
    if node[0] == "not":
        return not holds(node[1], values)
    first, second = holds(node[1], values), holds(node[2], values)
    return (first and second) if node[0] == "and" else (first or second)


# Simulation
def simulate(out):
    design = [Path(name) for name in sorted(Path("rtl").glob("*.sv"))]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(out / "obj"), "--top-module", "trg_tb",
               "-o", "bench", "-Itb", "-v", str(KIT / "sg13g2_stdcell.v"), "-v", str(KIT / "sg13g2_udp.v"),
               str(MACRO_MODEL), *map(str, design), *map(str, BENCH_FILES), str(MONITOR)]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"verilator ended with {built.returncode}, see {out}/build.log")
    log = out / "run.log"
    with open(log, "w") as handle:
        subprocess.run([str(out / "obj" / "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=7.5"],
                       stdout=handle, stderr=subprocess.STDOUT)
    return log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--log", help="an earlier run's log, read in place of a new simulation")
    parser.add_argument("--liberty", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--power", help="sign-off power folder, with its activity folder beside it")
    parser.add_argument("--period-ns", type=float, default=7.5)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Edges
    log = Path(args.log) if args.log else simulate(out)
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text()
    edges = collections.defaultdict(list)
    for match in re.finditer(r"^SRAM_EDGE \S*g_slice\[(\d+)\]\S* ([AB]) (\S+) ([01]) ([01]) ([01])$", text, re.M):
        edges[int(match[1]), match[2]].append((float(match[3]), match[4] == "1", match[5] == "1", match[6] == "1"))
    if "BENCH PASS" not in text:
        print("SRAM FAIL: the bench did not pass, so its activity is not the workload's")
    missing = [f"bank {bank} port {port}" for bank in range(BANKS) for port in "AB" if not edges[bank, port]]
    if missing:
        print(f"SRAM FAIL: no clock edge seen at {', '.join(missing)}")
    if "BENCH PASS" not in text or missing:
        sys.exit(1)
    ends = [float(value) for value in re.findall(r"^SRAM_END \S+ (\S+)$", text, re.M)]
    if not ends:
        fail(f"{log} does not say when the workload ended")
    length_ns = max(ends)
    offered = re.search(r"events offered from cycle (\d+)", text)

    # Sustained window
    #
    # The window is found from the enables: the longest run of edges one period apart that read on
    # port A, and the same for writes on port B, taken together over every bank.
    def longest_run(series, access):
        best, start, count, previous = (0, 0.0, 0.0), 0.0, 0, None
        for time, *values in series:
            if access(values):
                if count and previous is not None and abs(time - previous - args.period_ns) < 0.01:
                    count += 1
                else:
                    count, start = 1, time
                best = max(best, (count, start, time))
            else:
                count = 0
            previous = time
        return best

    runs = [longest_run(edges[bank, "A"], lambda values: values[0] and values[1]) for bank in range(BANKS)]
    runs += [longest_run(edges[bank, "B"], lambda values: values[0] and values[2]) for bank in range(BANKS)]
    window = (min(run[1] for run in runs), max(run[2] for run in runs))
    print(f"Workload {log}: {length_ns:.0f} ns" + (f", events offered from cycle {offered[1]}" if offered else ""))
    print(f"sustained window {window[0]:.2f} to {window[1]:.2f} ns, {round((window[1] - window[0]) / args.period_ns) + 1} "
          f"cycles; the longest unbroken runs are {min(run[0] for run in runs)} to {max(run[0] for run in runs)} edges")
    print()

    # Counts
    try:
        library = liberty_groups(Path(args.liberty).read_text())
    except ValueError as error:
        fail(f"{args.liberty} is not a whole Liberty file ({error})")
    cells = [cell for top in library["groups"] for cell in top["groups"] if cell["kind"] == "cell"]
    if not cells:
        fail(f"{args.liberty} holds no cell")
    cell = cells[0]
    tables = internal_power(cell)
    for clock in ("A_CLK", "B_CLK"):
        if clock not in tables:
            fail(f"{args.liberty} gives {clock} no internal power")
    conditions = {clock: [(parse_when(when), rise, fall, when) for when, rise, fall in tables[clock]] for clock in ("A_CLK", "B_CLK")}

    def edge_energy(port, values):
        state = dict(zip((f"{port}_MEN", f"{port}_REN", f"{port}_WEN"), values))
        return sum(rise for node, rise, fall, when in conditions[f"{port}_CLK"] if holds(node, state))

    print("Clock edges of each port, and those with a read (MEN & REN) or a write (MEN & WEN)")
    print(f"{'bank':5s} {'port':5s} {'edges':>7s} {'reads':>7s} {'writes':>7s} {'window edges':>13s} {'window reads':>13s} "
          f"{'window writes':>14s} {'energy nJ':>10s}")
    energy_nj = collections.defaultdict(float)
    for bank in range(BANKS):
        for port in "AB":
            series = edges[bank, port]
            inside = [edge for edge in series if window[0] <= edge[0] <= window[1]]

            def count(chosen, kind):
                index = 2 if kind == "read" else 3
                return sum(1 for edge in chosen if edge[1] and edge[index])

            energy = sum(edge_energy(port, edge[1:]) for edge in series) / 1e3
            energy_nj[bank] += energy
            print(f"{bank:<5d} {port:5s} {len(series):7d} {count(series, 'read'):7d} {count(series, 'write'):7d} "
                  f"{len(inside):13d} {count(inside, 'read'):13d} {count(inside, 'write'):14d} {energy:10.2f}")
    print()

    # Energy per access and power
    read = edge_energy("A", (True, True, False))
    write = edge_energy("B", (True, False, True))
    full_rate_mw = (read + write) / args.period_ns
    print(f"Energy at the clock pin in {Path(args.liberty).name}: read (MEN & REN & !WEN) {read:.4f} pJ, "
          f"write (MEN & WEN & !REN) {write:.4f} pJ")
    signoff = {}
    if args.power:
        for line in (Path(args.power) / "instances.tsv").read_text().splitlines()[1:]:
            fields = line.split("\t")
            if match := re.match(r"g_slice\[(\d+)\]\.u_slice\.u_bank\.u_ram\.u_macro$", fields[0]):
                signoff[int(match[1])] = float(fields[2]) * 1e3
    print(f"{'bank':5s} {'sign-off internal mW':>21s} {'workload from edges mW':>23s} {'full rate mW':>13s}")
    for bank in range(BANKS):
        print(f"{bank:<5d} {signoff.get(bank, float('nan')):21.4f} {energy_nj[bank] / length_ns * 1e3:23.4f} {full_rate_mw:13.4f}")
    print(f"{'eight':5s} {sum(signoff.values()) if signoff else float('nan'):21.4f} "
          f"{sum(energy_nj.values()) / length_ns * 1e3:23.4f} {BANKS * full_rate_mw:13.4f}")
    print(f"full rate is one read and one write a bank each {args.period_ns} ns cycle "
          f"({1e3 / args.period_ns:.2f} MHz); the clock pins alone, the other pins are in the next table")
    print()

    # The timer's reading of the same activity
    if not args.power:
        return
    activity = Path(args.power).parent / "activity" / "activity.tcl"
    if not activity.is_file():
        fail(f"{activity} is missing")
    pins = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\(g_slice\\\[(\d+)\\\]\.u_slice\.u_bank\.u_ram\.u_macro\.(.*)\)" \{(\S+) (\S+)\}$')
    with open(activity) as handle:
        for line in handle:
            if "u_macro." in line and (match := pattern.match(line)):
                pins[int(match[1])][match[2].replace("\\", "")] = (float(match[3]), float(match[4]))
    if len(pins) != BANKS:
        fail(f"{activity} sets the macro pins of {len(pins)} banks, not {BANKS}")
    print(f"Macro pins with internal power, the workload's activity on them ({activity}), and the timer's reading, "
          f"where every pin of a when condition is independent")
    print(f"{'pin':14s} {'conditions':>10s} {'density /s':>12s} {'duty':>7s} {'timer uW':>9s}   bank 0, buses summed over bits")
    duty = {bank: {pin: value[1] for pin, value in found.items()} for bank, found in pins.items()}
    per_bank = collections.defaultdict(float)
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for bank in range(BANKS):
        for pin, entries in tables.items():
            density, pin_duty = pins[bank].get(pin, (0.0, 0.0))
            watts = sum((rise + fall) / 2 * 1e-12 * duty_of(parse_when(when), duty[bank]) * density
                        for when, rise, fall in entries)
            per_bank[bank] += watts
            if bank == 0:
                row = rows[re.sub(r"\[\d+\]", "", pin)]
                row[0] = len(entries)
                row[1] += density
                row[2] += pin_duty
                row[3] += watts
                row[4] += 1
    for pin, (count, density, pin_duty, watts, bits) in sorted(rows.items(), key=lambda item: -item[1][3]):
        print(f"{pin:14s} {count:10d} {density:12.4g} {pin_duty / bits:7.4f} {watts * 1e6:9.3f}")
    print(f"{'bank':5s} {'timer reading mW':>19s} {'sign-off internal mW':>21s}")
    for bank in range(BANKS):
        print(f"{bank:<5d} {per_bank[bank] * 1e3:19.4f} {signoff.get(bank, float('nan')):21.4f}")


if __name__ == "__main__":
    main()
