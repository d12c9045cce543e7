"""Sign-off power of trg by unit and by cell group."""
import argparse
import collections
import math
import re
import statistics
import subprocess
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("power", help="sign-off power folder (instances.tsv, clocks.log)")
parser.add_argument("database", help="final database of the same layout")
parser.add_argument("--activity", help="activity.tcl of the same run, for the clock pins' edge rates")
parser.add_argument("--liberty", help="typical cell Liberty, for the flip-flops' clock pin energy")
parser.add_argument("--clock-slew-ns", type=float, default=0.046)
parser.add_argument("--work", help="folder for the one-flop timer runs")
args = parser.parse_args()
power_dir = Path(args.power)


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


# Per-instance power
#
# The table is read whole before the database, so that a cut file stops the run early.
table_path = power_dir / "instances.tsv"
if not table_path.is_file():
    fail(f"{table_path} is missing")
lines = table_path.read_text().split("\n")
if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail(f"{table_path} does not start with the power check's header")
if lines[-1] != "":
    fail(f"{table_path} ends inside line {len(lines)} (truncated file)")
power = {}
for number, line in enumerate(lines[1:-1], 2):
    fields = line.split("\t")
    try:
        figures = [float(field) for field in fields[2:]]
    except ValueError:
        figures = []
    if len(fields) != 6 or len(figures) != 4 or not all(math.isfinite(value) for value in figures):
        fail(f"{table_path} line {number} is not an instance row: {line[:80]}")
    power[fields[0]] = (fields[1], *figures)

clocks_log = power_dir / "clocks.log"
if not clocks_log.is_file():
    fail(f"{clocks_log} is missing")
check_group = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", clocks_log.read_text(), re.M)}

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
if missing := sorted(power.keys() - insts.keys()):
    fail(f"{len(missing)} instances of {table_path} are not in the database, such as {missing[0]}")
if missing := sorted(insts.keys() - power.keys()):
    fail(f"{len(missing)} instances of the database have no row in {table_path}, such as {missing[0]}")
for name, inst in insts.items():
    if inst.getMaster().getName() != power[name][0]:
        fail(f"{name} is a {inst.getMaster().getName()} in the database and a {power[name][0]} in {table_path}")


# Cell kinds
def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_latch(cell):
    return cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate")


def is_tree_cell(leaf):
    return leaf.startswith("clock_") or leaf.startswith("u_cell_clock_buffer")


# Tree levels by name. The gates' own trees are named after the gate, the rest after the stage
# that built them.
TREE_LEVELS = [
    (r"clock_source_(clk_\w+)_\d+$", r"source buffer \1"),
    (r"clock_trunk(_centre)?_\d+$", "trunk"),
    (r"clock_branch_(\d+|west)$", "branch"),
    (r"clock_tap_(\d+|west)$", "tap"),
    (r"clock_tap_\w+_free_\d+_root$", "free root"),
    (r"clock_tap_\w+_free_\d+_root_level(\d+)_\d+$", r"free level \1"),
    (r"clock_pad_\d+$", "pad"),
    (r"clock_apb_root$", "pclk root"),
    (r"clock_apb_level(\d+)_\d+$", r"pclk level \1"),
    (r"u_cell_clock_buffer(_\d+)?$", "gated root"),
    (r"u_cell_clock_buffer(_\d+)?_level(\d+)_sram_\d+$", r"gated level \2 to SRAM"),
    (r"u_cell_clock_buffer(_\d+)?_level(\d+)_\d+$", r"gated level \2"),
]


def tree_level(leaf):
    for pattern, label in TREE_LEVELS:
        if match := re.match(pattern, leaf):
            return match.expand(label)
    return "other"


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Clock paths
#
# Each register's clock pin is followed back through the tree's buffers to a gate or to the
# clock multiplexer. traced[net] holds the gate, root or port found.
traced = {}


def trace(net):
    if net.getId() in traced:
        return traced[net.getId()]
    path = []
    origin = "tied"
    while net is not None and net.getId() not in traced:
        path.append(net)
        driver = driver_of(net)
        if driver is None:
            origin = "port " + net.getName() if net.getBTerms() else "tied"
            break
        cell = driver.getMaster().getName()
        if cell.startswith("sg13g2_slgcp"):
            origin = "gate " + driver.getName().replace("\\", "")
            break
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            origin = "root " + driver.getName().replace("\\", "")
            break
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()]
        net = inputs[0] if inputs else None
    else:
        if net is not None:
            origin = traced[net.getId()]
    for step in path:
        traced[step.getId()] = origin
    return origin


def domain(origin):
    if origin.startswith("gate "):
        return "behind a gate"
    if "u_apb_bypass" in origin:
        return "free-running on pclk"
    if "u_core_bypass" in origin:
        return "free-running on clk_core"
    if origin.startswith("port "):
        return "free-running on " + origin.split()[1]
    return "clock " + origin


# Cell groups
flop_origin = {}
leaf_flops = collections.defaultdict(list)
drives_sink = set()
for name, inst in insts.items():
    cell = inst.getMaster().getName()
    if is_flop(cell) or is_latch(cell) or inst.getMaster().isBlock() or cell.startswith("sg13g2_slgcp"):
        clock_names = ("GATE", "GATE_N") if is_latch(cell) else ("CLK", "A_CLK", "B_CLK")
        pins = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in clock_names and iterm.getNet() is not None]
        for iterm in pins:
            leaf = driver_of(iterm.getNet())
            if leaf is not None:
                drives_sink.add(leaf.getName().replace("\\", ""))
        if is_flop(cell) or is_latch(cell):
            origin = trace(pins[0].getNet()) if pins else "tied"
            flop_origin[name] = origin
            if pins and (leaf := driver_of(pins[0].getNet())) is not None:
                leaf_flops[leaf.getName().replace("\\", "")].append(name)

REPAIR = re.compile(r"(place|wire|input|output|fanout|rebuffer|load_slew|max_cap)\d+$")


def cell_group(name, inst):
    master = inst.getMaster()
    cell = master.getName()
    leaf = name.split(".")[-1]
    if master.isBlock():
        return "SRAMs"
    if master.getType() == "CORE_SPACER":
        return "fillers"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diodes"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if is_flop(cell) or is_latch(cell):
        kind = "latches" if is_latch(cell) else "flip-flops"
        if leaf.startswith("spare_"):
            return f"spare {kind}"
        return f"{kind}, {domain(flop_origin[name])}"
    if is_tree_cell(leaf):
        role = "leaf" if name in drives_sink else "inner"
        return f"tree {tree_level(leaf)} ({role})"
    if any(net.getSigType() == "CLOCK" for net in output_nets(inst)):
        return "clock multiplexer and forwarding"
    if cell.startswith("sg13g2_dlygate") or leaf.startswith("hold"):
        return "hold buffers"
    if REPAIR.match(leaf):
        return "repair buffers"
    if re.match(r"sram_\d+_a_dout_\d+_buffer$", leaf):
        return "SRAM output buffers"
    if leaf.startswith(("scan_in_buffer", "scan_out_buffer", "scan_out_gate")):
        return "scan port cells"
    if leaf.startswith("spare_"):
        return "spare logic"
    return "logic"


group = {name: cell_group(name, inst) for name, inst in insts.items()}


# Units
#
# A named cell belongs to its hierarchy, with the indices of slices and pixels dropped, so that
# u_bank stands for all eight banks. Unnamed cells (synthesis numbers its gates _N_, the flow
# names its buffers placeN, wireN, inputN, outputN, fanoutN, rebufferN, load_slewN, max_capN,
# holdN) go with the unit that holds most of the input pins their output reaches, worked back
# from the named cells. A cell whose output reaches only ports stays at the top level.
def named_unit(name):
    parts = [re.sub(r"\[\d+\]", "", part) for part in re.split(r"\.(?![^\[]*\])", name)[:-1]]
    if parts == ["g_slice", "u_slice"]:
        return "slice (own cells)"
    if parts[:2] == ["g_slice", "u_slice"]:
        parts = ["slice"] + parts[2:4]
    else:
        parts = parts[:2]
    return ".".join(parts) if parts else None


def unnamed(name):
    leaf = name.split(".")[-1]
    return "." not in name and (re.match(r"_\d+_$", leaf) or REPAIR.match(leaf) or leaf.startswith("hold")
                                or re.match(r"sram_\d+_a_dout_\d+_buffer$", leaf))


unit = {}
pending = []
for name, inst in insts.items():
    kind = group[name]
    if kind in ("fillers", "antenna diodes"):
        unit[name] = "(fillers and antenna diodes)"
    elif (found := named_unit(name)) is not None:
        unit[name] = found
    elif unnamed(name):
        pending.append(name)
    elif kind.startswith("tree ") or kind == "clock multiplexer and forwarding":
        unit[name] = "top: clock tree"
    elif kind.startswith("spare"):
        unit[name] = "top: spare cells"
    else:
        unit[name] = "top (own cells)"

loads = {}
for name in pending:
    found = []
    for net in output_nets(insts[name]):
        found += [iterm.getInst().getName().replace("\\", "") for iterm in net.getITerms()
                  if iterm.isInputSignal() and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        found += ["port"] * len(net.getBTerms())
    loads[name] = found
resolved_by_loads = set()
while pending:
    left = []
    for name in pending:
        targets = loads[name]
        if any(target != "port" and target not in unit for target in targets):
            left.append(name)
            continue
        votes = collections.Counter(unit[target] for target in targets if target != "port")
        unit[name] = votes.most_common(1)[0][0] if votes else "top (own cells)"
        resolved_by_loads.add(name)
    # A loop of unnamed cells (the clock multiplexer's cross-coupled enables) is broken by voting
    # with the loads that are known so far.
    if len(left) == len(pending):
        stuck = [name for name in left if any(target in unit for target in loads[name])]
        if not stuck:
            for name in left:
                unit[name] = "top (own cells)"
            break
        for name in stuck:
            votes = collections.Counter(unit[target] for target in loads[name] if target in unit)
            unit[name] = votes.most_common(1)[0][0]
            resolved_by_loads.add(name)
        left = [name for name in left if name not in unit]
    pending = left


# Tables
def mw(value):
    return value * 1e3


def totals(names):
    rows = [power[name] for name in names]
    return (len(rows), sum(row[1] for row in rows), sum(row[2] for row in rows), sum(row[3] for row in rows),
            sum(row[4] for row in rows))


def print_table(title, key, members, extra=None):
    print(title)
    print(f"{key:44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    grand = sum(row[4] for row in power.values())
    for label, names in members:
        count, internal, switching, leakage, total = totals(names)
        tail = f" {extra(label, names)}" if extra else ""
        print(f"{label:44s} {count:7d} {mw(internal):9.3f} {mw(switching):9.3f} {mw(leakage):8.4f} {mw(total):8.3f} "
              f"{100 * total / grand:5.1f}%{tail}")
    count, internal, switching, leakage, total = totals(power)
    print(f"{'total':44s} {count:7d} {mw(internal):9.3f} {mw(switching):9.3f} {mw(leakage):8.4f} {mw(total):8.3f}")
    print()


by_unit = collections.defaultdict(list)
for name in insts:
    by_unit[unit[name]].append(name)
print(f"Power of {table_path} on {args.database}, in mW")
print()
print_table("By unit (slice units summed over the eight slices)", "unit",
            sorted(by_unit.items(), key=lambda item: -totals(item[1])[4]),
            lambda label, names: f"{sum(name in resolved_by_loads for name in names):7d} by loads")

by_slice = collections.defaultdict(list)
for name in insts:
    if match := re.match(r"g_slice\[(\d+)\]\.", name):
        by_slice[f"slice {match[1]} (named cells)"].append(name)
print_table("By slice, cells named in the slice", "slice", sorted(by_slice.items()))

by_group = collections.defaultdict(list)
for name in insts:
    by_group[group[name]].append(name)
ORDER = ["tree", "clock gates", "clock multiplexer", "flip-flops", "latches", "SRAMs", "logic", "repair", "hold",
         "SRAM output", "scan", "spare", "ties", "antenna", "fillers"]


def group_rank(label):
    return next((index for index, prefix in enumerate(ORDER) if label.startswith(prefix)), len(ORDER)), label


# The check files macros by their master before anything else, and every cell it did not list as
# combinational.
def check_group_of(name):
    if insts[name].getMaster().isBlock():
        return "macro"
    return check_group.get(name, "combinational")


def check_groups(label, names):
    found = collections.Counter(check_group_of(name) for name in names)
    return ", ".join(f"{kind} {count}" for kind, count in found.most_common())


print_table("By cell group (last column: the power check's group of these cells)", "group",
            sorted(by_group.items(), key=lambda item: group_rank(item[0])), check_groups)

check_members = collections.defaultdict(list)
for name in insts:
    check_members[check_group_of(name)].append(name)
print_table("The power check's own groups, rebuilt from clocks.log", "check group", sorted(check_members.items()))


# Free-running leaves
#
# A leaf's switching column is its output net, which runs to the flip-flops' clock pins. The
# clock pin's own energy is taken from the kit's Liberty in a one-flop timer run with data,
# reset and scan held still, at the slew given.
HELD = {"RESET_B": 1, "SET_B": 1, "SCE": 0}


def clock_pin_energy(cells):
    if not (args.liberty and args.activity):
        return {}
    if not args.work:
        fail("the one-flop runs need --work")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    energy = {}
    for cell in sorted(cells):
        master = block.getDataBase().findMaster(cell)
        terms = [mterm for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")]
        pins = [mterm.getName() for mterm in terms]
        ports = ", ".join(f"{mterm.getIoType().lower()} p_{mterm.getName()}" for mterm in terms)
        connections = ", ".join(f".{pin}(p_{pin})" for pin in pins)
        (work / f"{cell}.v").write_text(f"module one_flop ({ports});\n  {cell} u_flop ({connections});\nendmodule\n")
        clock = next(pin for pin in pins if pin in ("CLK", "GATE", "GATE_N"))
        settings = " ".join(f"{pin} {2e8 if pin == clock else 0} {0.5 if pin == clock else HELD.get(pin, 0.5)}" for pin in pins)
        (work / f"{cell}.tcl").write_text(
            f"read_liberty {args.liberty}\nread_verilog {work / (cell + '.v')}\nlink_design one_flop\n"
            f"set_input_transition {args.clock_slew_ns} [all_inputs]\n"
            f"foreach {{pin density duty}} {{{settings}}} {{\n"
            "  sta::set_power_pin_activity [get_pins u_flop/$pin] $density $duty\n}\n"
            "puts \"ENERGY [expr {[lindex [sta::instance_power [get_cells u_flop] [sta::cmd_scene]] 0] / 1e8}]\"\n")
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(work / f"{cell}.tcl")],
                             capture_output=True, text=True)
        if match := re.search(r"^ENERGY (\S+)$", run.stdout, re.M):
            energy[cell] = float(match[1])
        else:
            fail(f"the one-flop run of {cell} gave no energy, see {work / (cell + '.tcl')}")
    return energy


clock_rate = {}
if args.activity:
    pattern = re.compile(r'^set "::so::activity\((.*)\.(CLK|GATE|GATE_N)\)" \{(\S+) (\S+)\}$')
    with open(args.activity) as handle:
        for line in handle:
            if (".CLK)" in line or ".GATE" in line) and (match := pattern.match(line)):
                clock_rate[match[1].replace("\\", "")] = float(match[3]) / 2

free_leaves = [leaf for leaf, flops in leaf_flops.items()
               if group[leaf].startswith("tree ") and all(domain(flop_origin[flop]) == "free-running on clk_core" for flop in flops)]
energy = clock_pin_energy({insts[flop].getMaster().getName() for leaf in free_leaves for flop in leaf_flops[leaf]})
rows = []
for leaf in free_leaves:
    flops = leaf_flops[leaf]
    pin_power = (sum(energy[insts[flop].getMaster().getName()] * clock_rate[flop] for flop in flops)
                 if energy and all(flop in clock_rate for flop in flops) else math.nan)
    rows.append((power[leaf][1], power[leaf][2], len(flops), sum(power[flop][1] for flop in flops), pin_power,
                 sum(power[flop][2] for flop in flops)))
print(f"Free-running leaves of clk_core: {len(rows)} tree buffers that drive only free-running flip-flops, in uW")
LEAF_COLUMNS = ["leaf internal", "leaf net switching", "flip-flops", "flip-flop internal", "of it at the clock pin",
                "flip-flop switching"]
print(f"{'':24s} " + " ".join(f"{column:>22s}" for column in LEAF_COLUMNS))
if rows:
    eight = [row for row in rows if row[2] == 8]
    for label, chosen in (("median, all leaves", rows), ("median, leaves of eight", eight)):
        if chosen:
            print(f"{label:24s} " + " ".join(f"{statistics.median(row[index] for row in chosen) * (1 if index == 2 else 1e6):22.3f}"
                                             for index in range(6)))
    print(f"{'sum, mW (count)':24s} " + " ".join(f"{sum(row[index] for row in rows) * (1 if index == 2 else 1e3):22.3f}"
                                               for index in range(6)))
if energy:
    print(f"clock pin energy at {args.clock_slew_ns} ns slew, data still: "
          + ", ".join(f"{cell} {value * 1e12:.4f} pJ a cycle" for cell, value in sorted(energy.items())))
else:
    print("clock pin share not measured (no --liberty and --activity)")
