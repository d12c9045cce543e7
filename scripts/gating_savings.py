#!/usr/bin/env python3
"""Saving of each candidate clock gate from the measured load-enable shares and the kit's typical Liberty."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY = Path(os.environ["PLATFORM_DIR"]) / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
FLOP = "sg13g2_sdfrbpq_1"
GATE = "sg13g2_slgcp_1"
LEAF = "sg13g2_buf_8"
VOLTAGE = 1.2
CLOCK_SLEW_NS = 0.046
FANOUT = 8

# Release 1.2's sign-off power puts 11.9 mW in its 695 free-running buf_8 leaves on the workload at
# clk_core's 133.3 MHz, output net included. That measured figure sets the leaf's cost here, and
# the Liberty tables split it into the buffer's own energy and the net's.
LEAF_POWER_UW = 11.9e3 / 695
CORE_MHZ = 1e3 / 7.5

# Never gated: the port registers, the servo and slice 1's bank, whose branches hold the latest sinks
EXCLUDED = [
    (re.compile(r"^u_servo\b|u_servo_gate"), "servo"),
    (re.compile(r"g_slice\[1\]\.u_slice\.u_bank"), "slice 1 bank"),
]
# Reset synchronizers and crossings keep their own free clock
NEVER_GATED_MODULES = {"trg_reset_sync", "trg_sync", "trg_clock_mux"}


def block(text, header):
    """Body of the first group that starts with header, braces matched."""
    start = text.find(header)
    if start < 0:
        sys.exit(f"SAVINGS FAIL: {header} not in {LIBERTY}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[text.index("{", start) + 1:position]
    sys.exit(f"SAVINGS FAIL: {header} is not closed in {LIBERTY}")


def groups_of(text, name):
    """Bodies and headers of every group of that name at any depth."""
    found = []
    for match in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                found.append((match.group(1).strip().strip('"'), text[match.end():position]))
                break
    return found


def numbers(text, key):
    found = re.search(rf"{key}\s*\(\s*\"?([^;]*?)\"?\s*\)\s*;", text, re.DOTALL)
    if not found:
        return None
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", found.group(1))]


def table(text, kind, slew, load=None):
    """Energy in pJ of a rise_power or fall_power table at a slew and load."""
    body = next((body for header, body in groups_of(text, kind)), None)
    if body is None:
        return 0.0
    values = numbers(body, "values")
    slews = numbers(body, "index_1")
    if slews is None:
        return values[0]
    loads = numbers(body, "index_2")

    def between(axis, point):
        for index in range(len(axis) - 1):
            if point <= axis[index + 1] or index == len(axis) - 2:
                return index, (point - axis[index]) / (axis[index + 1] - axis[index])

    row, row_weight = between(slews, slew)
    if loads is None:
        return values[row] + row_weight * (values[row + 1] - values[row])
    column, column_weight = between(loads, load)
    width = len(loads)
    corner = [values[(row + i) * width + column + j] for i in (0, 1) for j in (0, 1)]
    top = corner[0] + column_weight * (corner[1] - corner[0])
    bottom = corner[2] + column_weight * (corner[3] - corner[2])
    return top + row_weight * (bottom - top)


def pin_energy(cell_text, pin, slew, load=None, when=None):
    """Rise plus fall energy in pJ of a pin's internal power, averaged over the matching conditions."""
    pin_text = block(cell_text, f"pin ({pin})")
    energies = []
    for _, body in groups_of(pin_text, "internal_power"):
        condition = re.search(r'when\s*:\s*"([^"]*)"', body)
        if when is not None and (not condition or not when(condition.group(1))):
            continue
        if when is None and condition:
            continue
        energies.append(table(body, "rise_power", slew, load) + table(body, "fall_power", slew, load))
    if not energies:
        sys.exit(f"SAVINGS FAIL: no internal power on {pin}")
    return sum(energies) / len(energies)


def capacitance(cell_text, pin):
    return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", block(cell_text, f"pin ({pin})")).group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="enable_activity.csv of the workload run")
    parser.add_argument("--out", required=True, help="file for the candidates and their savings")
    parser.add_argument("--least", type=float, default=15.0, help="least saving of a gate in uW")
    args = parser.parse_args()

    text = LIBERTY.read_text()
    flop = block(text, f"cell ({FLOP})")
    gate = block(text, f"cell ({GATE})")
    leaf = block(text, f"cell ({LEAF})")

    # A clock edge that leaves the flop's state alone: D equal to Q and scan off
    flop_pj = pin_energy(flop, "CLK", CLOCK_SLEW_NS, when=lambda c: "!SCE" in c and (
        ("D" in c.replace("!D", "") and "Q" in c.replace("!Q", "")) or ("!D" in c and "!Q" in c)))
    flop_pin_pf = capacitance(flop, "CLK")

    # The leaf's net from the measured leaf power less the buffer's own energy
    net_pf = FANOUT * flop_pin_pf
    for _ in range(3):
        leaf_internal_pj = pin_energy(leaf, "X", CLOCK_SLEW_NS, net_pf)
        net_pj = LEAF_POWER_UW / CORE_MHZ - leaf_internal_pj
        net_pf = net_pj / VOLTAGE ** 2
    gate_clock_pj = pin_energy(gate, "CLK", CLOCK_SLEW_NS)
    gate_output_pj = pin_energy(gate, "GCLK", CLOCK_SLEW_NS, net_pf)

    print(f"SAVINGS {FLOP} clock pin {flop_pj * 1e3:.1f} fJ a cycle, {flop_pj * CORE_MHZ:.2f} uW at {CORE_MHZ:.1f} MHz")
    print(f"SAVINGS {LEAF} leaf {LEAF_POWER_UW:.1f} uW: buffer {leaf_internal_pj * 1e3:.1f} fJ, "
          f"net {net_pj * 1e3:.1f} fJ ({net_pf * 1e3:.1f} fF) a cycle")
    print(f"SAVINGS {GATE} clock pin {gate_clock_pj * 1e3:.1f} fJ a cycle, output into the leaf net "
          f"{gate_output_pj * 1e3:.1f} fJ a cycle")
    gclk = block(gate, "pin (GCLK)")
    for kind in ("rise_transition", "fall_transition"):
        print(f"SAVINGS {GATE} GCLK {kind.replace('_', ' ')} {table(gclk, kind, CLOCK_SLEW_NS, net_pf) * 1e3:.0f} ps "
              f"into {net_pf * 1e3:.1f} fF, typical corner")

    rows = list(csv.DictReader(open(args.table)))
    chosen = []
    rejected = defaultdict(int)
    for row in rows:
        registers = f"{row['instance']}.{row['registers']}" if row["instance"] else row["registers"]
        flops = int(row["width"])
        reason = None
        root = row["root"].split(".")[-1]
        if row["kind"] != "enable":
            reason = "no load enable"
        elif row["port"]:
            reason = "port register"
        elif row["module"] in NEVER_GATED_MODULES:
            reason = "synchronizer or clock control"
        elif root != "clk_core":
            reason = f"clocked by {root}"
        else:
            reason = next((why for pattern, why in EXCLUDED if pattern.search(registers) or pattern.search(row["clock"])), None)
        if reason:
            rejected[reason] += flops
            continue
        megahertz = CORE_MHZ
        parent = float(row["clock_share"])
        share = float(row["share"])
        gates = math.ceil(flops / FANOUT)
        saving = 0.0
        for index in range(gates):
            members = min(FANOUT, flops - index * FANOUT)
            # A group smaller than a leaf leaves the leaf buffer in place for the other flops
            whole_leaf = leaf_internal_pj if members == FANOUT else 0.0
            free = parent * megahertz * (whole_leaf + net_pj * members / FANOUT + members * flop_pj)
            gated = parent * megahertz * gate_clock_pj + share * megahertz * (
                gate_output_pj + net_pj * members / FANOUT + members * flop_pj)
            saving += free - gated
        chosen.append({**row, "gates": gates, "saving_uw": saving, "per_gate_uw": saving / gates})

    chosen.sort(key=lambda row: -row["per_gate_uw"])
    with open(args.out, "w", newline="") as table_file:
        writer = csv.DictWriter(table_file, fieldnames=["group", "instance", "module", "registers", "width", "clock",
                                                        "share", "share_window", "gates", "saving_uw", "per_gate_uw"],
                                extrasaction="ignore")
        writer.writeheader()
        for row in chosen:
            writer.writerow({**row, "saving_uw": f"{row['saving_uw']:.1f}", "per_gate_uw": f"{row['per_gate_uw']:.1f}"})
    paying = [row for row in chosen if row["per_gate_uw"] >= args.least]
    print(f"SAVINGS {len(paying)} groups save {args.least:.0f} uW or more a gate: {sum(r['gates'] for r in paying)} gates, "
          f"{sum(r['saving_uw'] for r in paying) / 1e3:.2f} mW")
    for row in paying:
        print(f"SAVINGS {row['instance'] + '.' if row['instance'] else ''}{row['registers']}: {row['width']} flops, "
              f"share {float(row['share']):.4f}, {row['gates']} gates, {row['saving_uw']:.1f} uW")
    for reason, flops in sorted(rejected.items()):
        print(f"SAVINGS not gated ({reason}): {flops} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
