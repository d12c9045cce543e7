"""Tabulates flat against model port slacks from scripts/model_compare.tcl and fails on a miss."""
import argparse
import os
import re
import sys

LIMIT_NS = 0.050

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--modes", nargs="+", default=["func_fast", "func_slow"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC files")
parser.add_argument("--table", help="file for the tables")
arguments = parser.parse_args()

errors = []
misses = []


def read_report(path):
    """Sections of one session's report, or None where it can't be read."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return None
    report = {"references": {}, "latencies": {}, "ports": {}, "end": None}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("session", "model", "constraints"):
            continue
        if kind == "reference" and len(words) == 7:
            report["references"][words[1]] = (float(words[4]), float(words[6]))
        elif kind == "latency" and len(words) >= 4 and len(words) % 2 == 0:
            report["latencies"][words[1]] = {words[i]: float(words[i + 1]) for i in range(2, len(words), 2)}
        elif (kind == "port" and len(words) == 7 and words[3] == "setup" and words[5] == "hold"
              and words[2] in ("input", "output")):
            slacks = [None if value == "none" else float(value) for value in (words[4], words[6])]
            report["ports"][words[1]] = (words[2], *slacks)
        elif kind == "end" and len(words) == 3 and words[2] == "ports":
            report["end"] = int(words[1])
        else:
            errors.append(f"{path}:{number}: can't parse '{line}'")
    if report["end"] is None:
        errors.append(f"{path}: no end line, the session stopped early")
    elif report["end"] != len(report["ports"]):
        errors.append(f"{path}: {len(report['ports'])} port lines, the end line says {report['end']}")
    if not report["ports"]:
        errors.append(f"{path}: no port section")
    for forwarded in ("fe_clk", "ser_clk"):
        if forwarded not in report["latencies"]:
            errors.append(f"{path}: no latency line for {forwarded}")
    return report


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def delayed_ports(mode):
    """Ports that the mode's hand-off SDC gives a port delay."""
    path = f"{arguments.sdc_dir}/trg_{mode}.sdc"
    try:
        text = open(path).read()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return set()
    return set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", text, flags=re.M))


def cause(direction, flat_slack, model_slack, delayed):
    """What the model leaves out, judged from the sign and the kind of port."""
    if model_slack is None:
        return "no arc in the model"
    if flat_slack is None:
        return "an arc in the model that the netlist does not time"
    if not delayed:
        return ("no port delay, only set_max_delay -ignore_clock_latency, "
                "but the model's setup value has the capture clock latency in it")
    if direction == "input" and model_slack > flat_slack:
        return ("nominal setup and hold values: the model leaves out the 5% derates on the clock latency "
                "and the data path, and times the input at an ideal slew")
    return "the model's arc differs from the netlist's path"


tables = []
for mode in arguments.modes:
    for corner in arguments.corners:
        flat = read_report(f"{arguments.dir}/flat_{mode}_{corner}.txt")
        model = read_report(f"{arguments.dir}/model_{mode}_{corner}.txt")
        if flat is None or model is None:
            continue
        delayed = delayed_ports(mode)
        if not flat["references"]:
            errors.append(f"flat_{mode}_{corner}.txt: no reference section")

        for port in sorted(set(flat["ports"]) ^ set(model["ports"])):
            errors.append(f"{mode} {corner}: {port} only in the {'flat' if port in flat['ports'] else 'model'} report")

        # Worst bit of each bus, for each check
        rows = {}
        for port in sorted(set(flat["ports"]) & set(model["ports"])):
            direction, flat_setup, flat_hold = flat["ports"][port]
            _, model_setup, model_hold = model["ports"][port]
            for check, flat_slack, model_slack in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
                if flat_slack is None and model_slack is None:
                    continue
                key = (bus_of(port), check)
                difference = None if None in (flat_slack, model_slack) else model_slack - flat_slack
                row = rows.setdefault(key, {"direction": direction, "bits": 0, "flat": None, "model": None,
                                            "difference": 0.0, "worst": port, "missing": []})
                row["bits"] += 1
                if flat_slack is not None and (row["flat"] is None or flat_slack < row["flat"]):
                    row["flat"] = flat_slack
                if model_slack is not None and (row["model"] is None or model_slack < row["model"]):
                    row["model"] = model_slack
                if difference is None:
                    row["missing"].append(port)
                    row["cause"] = cause(direction, flat_slack, model_slack, port in delayed)
                elif abs(difference) > abs(row["difference"]):
                    row["difference"] = difference
                    row["worst"] = port
                    row["worst_pair"] = (flat_slack, model_slack)
                    row["cause"] = cause(direction, flat_slack, model_slack, port in delayed)
                if difference is not None and abs(difference) > LIMIT_NS:
                    row["over"] = row.get("over", 0) + 1

        for (bus, check), row in sorted(rows.items()):
            if row["missing"]:
                misses.append(f"{mode} {corner} {check} {bus}: {len(row['missing'])} of {row['bits']} bits "
                              f"have a slack on one side only, e.g. {row['missing'][0]}, {row['cause']}")
            if row.get("over"):
                flat_slack, model_slack = row["worst_pair"]
                misses.append(f"{mode} {corner} {check} {bus}: {row['over']} of {row['bits']} bits over, worst "
                              f"{row['worst']} flat {flat_slack:.3f} model {model_slack:.3f} difference "
                              f"{row['difference']:+.3f} ns, {row['cause']}")

        # Forwarded clocks
        for forwarded in ("fe_clk", "ser_clk"):
            flat_latency = flat["latencies"].get(forwarded, {})
            model_latency = model["latencies"].get(forwarded, {})
            for key in sorted(set(flat_latency) | set(model_latency)):
                flat_value, model_value = flat_latency.get(key), model_latency.get(key)
                row = {"direction": "clock", "bits": 1, "flat": flat_value, "model": model_value,
                       "difference": 0.0, "worst": forwarded, "missing": []}
                if None in (flat_value, model_value):
                    row["missing"].append(forwarded)
                    misses.append(f"{mode} {corner} latency {forwarded} {key}: flat {flat_value} model {model_value}, "
                                  + ("the model drives this edge of the port from the opposite edge of the source "
                                     "clock, which the netlist never does" if flat_value is None else "no arc"))
                else:
                    row["difference"] = model_value - flat_value
                    if abs(row["difference"]) > LIMIT_NS:
                        misses.append(f"{mode} {corner} latency {forwarded} {key}: flat {flat_value:.3f} "
                                      f"model {model_value:.3f} difference {row['difference']:+.3f} ns, "
                                      "the model's arc for this edge of the forwarded clock differs from the netlist")
                rows[(forwarded, f"latency {key}")] = row
        tables.append((mode, corner, flat["references"], rows))


def figure(value):
    return "none" if value is None else f"{value:.3f}"


lines = []
for mode, corner, references, rows in tables:
    lines.append(f"{mode} at the {corner} corner")
    for clock, (late, early) in sorted(references.items()):
        lines.append(f"  {clock} reference arrival late {late:.3f} early {early:.3f} ns")
    lines.append(f"  {'port':<14} {'check':<22} {'bits':>4} {'flat':>8} {'model':>8} {'diff':>8}  worst bit")
    worst = 0.0
    for (port, check), row in sorted(rows.items()):
        if row["missing"]:
            difference = f"{len(row['missing'])} miss"
        else:
            difference = f"{row['difference']:+.3f}"
            worst = max(worst, abs(row["difference"]))
        flag = "  MISS" if row["missing"] or abs(row["difference"]) > LIMIT_NS else ""
        lines.append(f"  {port:<14} {check:<22} {row['bits']:>4} {figure(row['flat']):>8} {figure(row['model']):>8} "
                     f"{difference:>8}  {row['worst']}{flag}")
    lines.append(f"  worst difference {worst:.3f} ns")
    lines.append("")
text = "\n".join(lines)
print(text)
if arguments.table:
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as table:
        table.write(text + "\n")

for error in errors:
    print(f"ERROR {error}")
for miss in misses:
    print(f"MISS {miss}")
verdict = "FAIL" if errors or misses else "PASS"
print(f"model_compare: {verdict}, {len(misses)} misses over {LIMIT_NS * 1000:.0f} ps, {len(errors)} errors")
sys.exit(1 if errors or misses else 0)
