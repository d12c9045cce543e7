#!/usr/bin/env python3
"""Flow wire estimate against extraction: per-layer fit, SPEF differences and worst paths."""

import argparse
import math
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
GRT_LAYERS = LAYERS[1:]
PATH_COLUMNS = ["endpoint", "startpoint", "slack", "arrival", "required", "launch", "wire", "cell",
                "setup", "capture", "points"]
NET_COLUMNS = ["net", "wire_ff", "pin_ff"]
NAME_COLUMNS = {"endpoint", "startpoint", "net"}


class InputError(Exception):
    pass


def fail(message):
    print(f"rc_compare: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Routed wires from DEF

def via_layers(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"Via(\d)", name)
    if match:
        level = int(match.group(1))
        return f"Metal{level}", f"Via{level}", f"Metal{level + 1}"
    if name.startswith("TopVia1"):
        return "Metal5", "TopVia1", "TopMetal1"
    if name.startswith("TopVia2"):
        return "TopMetal1", "TopVia2", "TopMetal2"
    return None


def read_def(path):
    """Per net: use, non-default rule, wire length per layer (um) and via count per cut layer."""
    nets = {}
    defined = {}
    scale = None
    section = None
    statement = []
    saw_end_nets = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif re.match(r"VIAS \d+ ;", text):
                    section = "VIAS"
                elif re.match(r"NETS \d+ ;", text):
                    section = "NETS"
                continue
            if text.startswith("END VIAS") or text.startswith("END NETS"):
                if section == "NETS":
                    saw_end_nets = True
                    if statement:
                        raise InputError(f"{path}:{number}: net statement not closed before END NETS")
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if section == "VIAS":
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    defined[words[1]] = tuple(words[at + 1:at + 4])
                continue
            if not words or words[0] != "-":
                raise InputError(f"{path}:{number}: cannot parse net statement")
            nets[unescape(words[1])] = net_wires(words, defined, scale, path, number)
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not saw_end_nets:
        raise InputError(f"{path}: NETS section missing or not closed")
    return nets


def net_wires(words, defined, scale, path, number):
    use = "SIGNAL"
    rule = ""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    at = 0
    while at < len(words):
        word = words[at]
        if word == "+" and at + 1 < len(words):
            key = words[at + 1]
            if key == "USE":
                use = words[at + 2]
            elif key == "NONDEFAULTRULE":
                rule = words[at + 2]
            elif key == "ROUTED":
                at = route(words, at + 2, lengths, vias, defined, scale, path, number)
                continue
        at += 1
    return {"use": use, "rule": rule, "lengths": lengths, "vias": vias}


def route(words, at, lengths, vias, defined, scale, path, number):
    """Walks one ROUTED clause and its NEW segments; returns the index after it."""
    layer = words[at]
    at += 1
    last = None
    while at < len(words):
        word = words[at]
        if word == "NEW":
            layer = words[at + 1]
            last = None
            at += 2
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word in ("RECT", "VIRTUAL"):
            end = words.index(")", at)
            at = end + 1
        elif word == "(":
            end = words.index(")", at)
            coords = words[at + 1:end]
            if len(coords) not in (2, 3):
                raise InputError(f"{path}:{number}: cannot parse point {' '.join(words[at:end + 1])}")
            x = last[0] if coords[0] == "*" else int(coords[0])
            y = last[1] if coords[1] == "*" else int(coords[1])
            if last is not None and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
            at = end + 1
        elif word in ("+", ";"):
            return at
        else:
            layers = via_layers(word, defined)
            if layers is None:
                raise InputError(f"{path}:{number}: unknown via or keyword {word}")
            bottom, cut, top = layers
            if cut in vias:
                vias[cut] += 1
            layer = top if layer == bottom else bottom
            at += 1
    return at


# Extracted parasitics from SPEF

def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF) and summed segment resistance (ohm)."""
    header = {}
    names = {}
    nets = {}
    current = None
    section = None
    units = {"F": 1e15, "PF": 1e3, "FF": 1.0}
    resistance_units = {"OHM": 1.0, "KOHM": 1e3}
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if current is None:
                if text.startswith("*D_NET"):
                    if "*C_UNIT" not in header or "*R_UNIT" not in header:
                        raise InputError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                    words = text.split()
                    if len(words) != 3:
                        raise InputError(f"{path}:{number}: cannot parse {text}")
                    name = names.get(words[1], words[1])
                    current = {"total": float(words[2]) * header["cap"], "ground": 0.0,
                               "coupling": 0.0, "res": 0.0, "name": unescape(name)}
                    section = None
                    in_map = False
                    continue
                if text == "*NAME_MAP":
                    in_map = True
                    continue
                if in_map and text.startswith("*") and re.match(r"\*\d+\s", text):
                    key, value = text.split(None, 1)
                    names[key] = value
                    continue
                words = text.split()
                keyword = words[0]
                header[keyword] = words[1:]
                if keyword == "*C_UNIT":
                    unit = words[2].upper()
                    if len(words) != 3 or unit not in units:
                        raise InputError(f"{path}:{number}: cannot parse {text}")
                    header["cap"] = float(words[1]) * units[unit]
                elif keyword == "*R_UNIT":
                    unit = words[2].upper()
                    if len(words) != 3 or unit not in resistance_units:
                        raise InputError(f"{path}:{number}: cannot parse {text}")
                    header["res"] = float(words[1]) * resistance_units[unit]
                continue
            if text == "*END":
                nets[current["name"]] = current
                current = None
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
                continue
            words = text.split()
            if section == "*CONN":
                if words[0] not in ("*I", "*P"):
                    raise InputError(f"{path}:{number}: cannot parse {text}")
            elif section == "*CAP":
                try:
                    value = float(words[-1]) * header["cap"]
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse {text}") from None
                if len(words) == 3:
                    current["ground"] += value
                elif len(words) == 4:
                    current["coupling"] += value
                else:
                    raise InputError(f"{path}:{number}: cannot parse {text}")
            elif section == "*RES":
                if len(words) != 4:
                    raise InputError(f"{path}:{number}: cannot parse {text}")
                try:
                    current["res"] += float(words[3]) * header["res"]
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse {text}") from None
            else:
                raise InputError(f"{path}:{number}: {text} outside *CONN, *CAP or *RES")
    if current is not None:
        raise InputError(f"{path}: net {current['name']} has no *END (truncated file)")
    for keyword in ("*SPEF", "*DESIGN", "*C_UNIT", "*R_UNIT"):
        if keyword not in header:
            raise InputError(f"{path}: header has no {keyword}")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")
    return nets


# Flow RC from set_layer_rc and set_wire_rc

def read_rc(paths):
    """Per layer and cut: resistance (ohm/um or ohm) and capacitance (fF/um), as the flow sets them."""
    layers = {}
    wires = {}
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            flags = set()
            at = 1
            while at < len(words):
                if at + 1 < len(words) and not words[at + 1].startswith("-"):
                    options[words[at]] = words[at + 1]
                    at += 2
                else:
                    flags.add(words[at])
                    at += 1
            try:
                res = float(options["-resistance"]) * 1e3 if "-resistance" in options else None
                cap = float(options["-capacitance"]) * 1e3 if "-capacitance" in options else None
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()}") from None
            if words[0] == "set_layer_rc":
                name = options.get("-layer") or options.get("-via")
                if name is None:
                    raise InputError(f"{path}:{number}: set_layer_rc without -layer or -via")
                entry = layers.setdefault(name, {})
                if res is not None:
                    entry["res"] = res
                if cap is not None:
                    entry["cap"] = cap
            else:
                kind = "clock" if "-clock" in flags else "signal"
                if "-layer" in options:
                    wires[kind] = dict(layers.get(options["-layer"], {}))
                else:
                    wires[kind] = {"res": res, "cap": cap}
    return layers, wires


# Tables

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}: header is {header}, expected {columns}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(columns):
                raise InputError(f"{path}:{number}: {len(words)} fields, expected {len(columns)}")
            row = dict(zip(columns, words))
            for key in columns:
                if key in NAME_COLUMNS:
                    continue
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise InputError(f"{path}:{number}: {key} is not a number") from None
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# Per-layer fit

def net_class(net):
    if net["use"] == "CLOCK":
        return "clock (trunk rule)" if net["rule"] else "clock"
    if net["use"] in ("SIGNAL", ""):
        return "signal"
    return None


def fit(routed, extracted, names, layers):
    """Least squares of extracted cap on routed length per layer, and of resistance with vias."""
    length = numpy.array([[routed[name]["lengths"][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[routed[name]["vias"][cut] for cut in CUTS] for name in names], dtype=float)
    cap = numpy.array([extracted[name]["total"] for name in names])
    res = numpy.array([extracted[name]["res"] for name in names])
    # A layer with under 0.1% of the wire gets no value of its own
    used = length.sum(axis=0) > 0.001 * length.sum()
    cap_fit = numpy.zeros(len(LAYERS))
    solution, *_ = numpy.linalg.lstsq(length[:, used], cap, rcond=None)
    cap_fit[used] = solution
    matrix = numpy.hstack([length[:, used], vias[:, vias.sum(axis=0) > 0]])
    solution, *_ = numpy.linalg.lstsq(matrix, res, rcond=None)
    res_fit = numpy.zeros(len(LAYERS))
    res_fit[used] = solution[:used.sum()]
    via_fit = dict(zip([cut for cut, count in zip(CUTS, vias.sum(axis=0)) if count > 0],
                       solution[used.sum():]))
    estimate_cap = length @ numpy.array([layers.get(layer, {}).get("cap", 0.0) for layer in LAYERS])
    residual = cap - length @ cap_fit
    return {
        "count": len(names), "length": length.sum(axis=0), "cap": cap_fit, "res": res_fit,
        "vias": via_fit, "via_count": dict(zip(CUTS, vias.sum(axis=0))),
        "total_ratio": cap.sum() / estimate_cap.sum() if estimate_cap.sum() > 0 else math.nan,
        "rms": math.sqrt(float(numpy.mean(residual ** 2))), "mean_cap": float(cap.mean()),
        "cap_per_um": cap.sum() / length.sum(), "res_per_um": res.sum() / length.sum(),
    }


def ratio(measured, flow):
    return f"{measured / flow:.2f}" if flow else "-"


def nets_report(args):
    layers, _ = read_rc(args.rc)
    routed = read_def(args.def_file)
    extracted = read_spef(args.spef)
    lines = [f"Routed nets {len(routed)}, extracted nets {len(extracted)} ({args.spef})", ""]

    # Flow RC per layer
    rows = []
    for layer in LAYERS + CUTS:
        entry = layers.get(layer, {})
        rows.append([layer, f"{entry['res']:.3f}" if "res" in entry else "unset",
                     f"{entry['cap']:.4f}" if "cap" in entry else "unset"])
    lines += ["Flow RC (ohm/um or ohm per cut, fF/um)", table(["layer", "R", "C"], rows), ""]

    # Coupling
    ground = sum(net["ground"] for net in extracted.values())
    coupling = sum(net["coupling"] for net in extracted.values())
    lines.append(f"Extracted capacitance: ground {ground / 1e3:.1f} pF, coupling {coupling / 1e3:.1f} pF "
                 f"({100 * coupling / (ground + coupling):.1f}% of the total)")
    lines.append("")

    # Fit by class
    fits = {}
    for kind in ("signal", "clock", "clock (trunk rule)"):
        names = [name for name, net in routed.items()
                 if net_class(net) == kind and name in extracted and sum(net["lengths"].values()) > 0]
        if len(names) < 100:
            continue
        result = fit(routed, extracted, names, layers)
        fits[kind] = result
        rows = []
        for index, layer in enumerate(LAYERS):
            entry = layers.get(layer, {})
            if result["cap"][index] == 0:
                rows.append([layer, f"{result['length'][index] / 1e3:.1f}", "-", "-", "-", "-"])
                continue
            rows.append([layer, f"{result['length'][index] / 1e3:.1f}",
                         f"{result['cap'][index]:.4f}", ratio(result['cap'][index], entry.get("cap")),
                         f"{result['res'][index]:.3f}", ratio(result['res'][index], entry.get("res"))])
        for cut, value in result["vias"].items():
            entry = layers.get(cut, {})
            rows.append([cut, f"{int(result['via_count'][cut])} cuts", "", "", f"{value:.2f}",
                         ratio(value, entry.get("res"))])
        lines += [f"Fit over {result['count']} {kind} nets: extracted total cap / flow estimate "
                  f"{result['total_ratio']:.3f}, residual {result['rms']:.2f} fF rms "
                  f"(mean net {result['mean_cap']:.2f} fF). Per um of routed wire, vias included: "
                  f"{result['cap_per_um']:.4f} fF and {result['res_per_um']:.3f} ohm",
                  table(["layer", "length mm", "C fF/um", "C ratio", "R ohm/um", "R ratio"], rows), ""]

    # Second extraction
    if args.spef_other:
        other = read_spef(args.spef_other)
        common = [name for name in extracted if name in other]
        only_first = len(extracted) - len(common)
        only_other = len(other) - len(common)
        cap_ratio = numpy.array([other[name]["total"] / extracted[name]["total"]
                                 for name in common if extracted[name]["total"] > 0])
        res_ratio = numpy.array([other[name]["res"] / extracted[name]["res"]
                                 for name in common if extracted[name]["res"] > 0])
        lines += [f"{args.spef_other} against {args.spef}: {len(common)} nets in both, "
                  f"{only_first} only in the first, {only_other} only in the second",
                  table(["quantity", "median ratio", "5%", "95%", "sum ratio"], [
                      ["total C", f"{numpy.median(cap_ratio):.3f}", f"{numpy.percentile(cap_ratio, 5):.3f}",
                       f"{numpy.percentile(cap_ratio, 95):.3f}",
                       f"{sum(other[n]['total'] for n in common) / sum(extracted[n]['total'] for n in common):.3f}"],
                      ["R", f"{numpy.median(res_ratio):.3f}", f"{numpy.percentile(res_ratio, 5):.3f}",
                       f"{numpy.percentile(res_ratio, 95):.3f}",
                       f"{sum(other[n]['res'] for n in common) / sum(extracted[n]['res'] for n in common):.3f}"],
                  ]), ""]

    # Global-route estimate net by net
    if args.estimated:
        estimated = {row["net"]: row for row in read_tsv(args.estimated, NET_COLUMNS)}
        rows = []
        for kind in ("signal", "clock", "clock (trunk rule)"):
            names = [name for name, net in routed.items()
                     if net_class(net) == kind and name in extracted and name in estimated]
            if not names:
                continue
            wire_estimate = sum(estimated[name]["wire_ff"] for name in names)
            wire_extracted = sum(extracted[name]["total"] for name in names)
            per_net = numpy.array([extracted[name]["total"] / estimated[name]["wire_ff"] for name in names
                                   if estimated[name]["wire_ff"] > 0.5])
            rows.append([kind, len(names), f"{wire_estimate / 1e3:.1f}", f"{wire_extracted / 1e3:.1f}",
                         f"{wire_extracted / wire_estimate:.3f}", f"{numpy.median(per_net):.3f}"])
        lines += [f"Global-route estimate ({args.estimated}) against extraction, wire capacitance",
                  table(["nets", "count", "estimate pF", "extracted pF", "sum ratio", "median ratio"], rows), ""]

    # Global-route length per layer
    if args.grt_lengths:
        grt = read_lengths(args.grt_lengths)
        for kind in ("signal", "clock"):
            names = [name for name, net in routed.items()
                     if net_class(net) == kind and name in extracted and name in grt]
            if len(names) < 100:
                continue
            lengths = numpy.array([[grt[name][layer] for layer in GRT_LAYERS] for name in names])
            wires = numpy.array([[routed[name]["lengths"][layer] for layer in GRT_LAYERS] for name in names])
            cap = numpy.array([extracted[name]["total"] for name in names])
            used = lengths.sum(axis=0) > 0
            solution, *_ = numpy.linalg.lstsq(lengths[:, used], cap, rcond=None)
            effective = numpy.zeros(len(GRT_LAYERS))
            effective[used] = solution
            rows = []
            for index, layer in enumerate(GRT_LAYERS):
                rows.append([layer, f"{lengths[:, index].sum() / 1e3:.1f}", f"{wires[:, index].sum() / 1e3:.1f}",
                             ratio(lengths[:, index].sum(), wires[:, index].sum()), f"{effective[index]:.4f}"])
            lines += [f"Global-route length against routed length, {len(names)} {kind} nets, and extracted "
                      f"capacitance fitted on the global-route length",
                      table(["layer", "global mm", "routed mm", "ratio", "C fF/um"], rows), ""]
            total_grt = lengths.sum(axis=1)
            total_routed = wires.sum(axis=1)
            rows = []
            for low, high in ((0, 10), (10, 30), (30, 100), (100, 300), (300, math.inf)):
                inside = (total_routed >= low) & (total_routed < high)
                if inside.any():
                    rows.append([f"{low} to {high} um", int(inside.sum()),
                                 ratio(total_grt[inside].sum(), total_routed[inside].sum())])
            lines += [table(["routed length", "nets", "global / routed"], rows), ""]

    text = "\n".join(lines)
    Path(args.out).write_text(text + "\n")
    print(text)


def read_lengths(path):
    columns = ["net"] + GRT_LAYERS
    lengths = {}
    for row in read_tsv(path, columns):
        lengths[row["net"]] = row
    return lengths


# Worst paths

def endpoints(args):
    rows = sorted(read_tsv(args.paths, PATH_COLUMNS), key=lambda row: row["slack"])
    print("\n".join(row["endpoint"] for row in rows[:args.count]))


def compare_paths(extracted, estimated, label):
    rows = []
    deltas = []
    missing = []
    for row in extracted:
        other = estimated.get(row["endpoint"])
        if other is None:
            missing.append(row["endpoint"])
            continue
        launch = row["launch"] - other["launch"]
        capture = (row["required"] + row["setup"]) - (other["required"] + other["setup"])
        delta = {
            "slack": other["slack"] - row["slack"],
            "wire": row["wire"] - other["wire"],
            "cell": row["cell"] - other["cell"],
            "clock": launch - capture,
            "setup": row["setup"] - other["setup"],
            "estimated": other["slack"],
            "extracted": row["slack"],
        }
        deltas.append(delta)
        same = "" if row["startpoint"] == other["startpoint"] else " *"
        rows.append([row["endpoint"] + same, f"{other['slack']:.3f}", f"{row['slack']:.3f}",
                     f"{delta['slack']:+.3f}", f"{delta['wire']:+.3f}", f"{delta['cell']:+.3f}",
                     f"{delta['clock']:+.3f}", f"{delta['setup']:+.3f}"])
    if len(missing) > len(extracted) // 10:
        raise InputError(f"{len(missing)} of {len(extracted)} endpoints are missing from the {label} paths")
    return rows, deltas, missing


def paths_report(args):
    extracted = sorted(read_tsv(args.extracted, PATH_COLUMNS), key=lambda row: row["slack"])
    if len(extracted) < args.count:
        raise InputError(f"{args.extracted}: {len(extracted)} paths, expected {args.count}")
    extracted = extracted[:args.count]
    views = []
    for entry in args.estimated:
        label, separator, path = entry.partition("=")
        if not separator:
            raise InputError(f"--estimated {entry}: expected LABEL=FILE")
        estimated = {row["endpoint"]: row for row in read_tsv(path, PATH_COLUMNS)}
        views.append((label, *compare_paths(extracted, estimated, label)))

    lines = []
    for label, rows, deltas, missing in views:
        lines += [f"Estimate {label} against extraction, worst {len(extracted)} extracted endpoints (ns)",
                  table(["endpoint", "estimated", "extracted", "difference", "wire", "cell", "clock", "setup"],
                        rows), ""]
        if missing:
            lines += [f"Not timed in the estimate: {', '.join(missing)}", ""]
    lines += ["A difference is the estimated slack less the extracted one. Wire and cell are the extra data-path "
              "delay at extraction, clock the extra launch latency less the extra capture latency, setup the "
              "extra setup time. A star marks a different startpoint.", ""]

    summary = []
    for label, rows, deltas, missing in views:
        for first in sorted({20, 50, len(deltas)}):
            if first > len(deltas):
                continue
            part = deltas[:first]
            difference = numpy.array([delta["slack"] for delta in part])
            summary.append([label, first, f"{min(d['estimated'] for d in part):.3f}",
                            f"{min(d['extracted'] for d in part):.3f}", f"{difference.mean():+.3f}",
                            f"{numpy.abs(difference).mean():.3f}", f"{difference.min():+.3f}",
                            f"{difference.max():+.3f}", f"{(numpy.abs(difference) <= 0.1).mean():.0%}",
                            f"{numpy.mean([d['wire'] for d in part]):+.3f}",
                            f"{numpy.mean([d['cell'] for d in part]):+.3f}",
                            f"{numpy.mean([d['clock'] for d in part]):+.3f}",
                            f"{numpy.mean([d['setup'] for d in part]):+.3f}"])
    lines += ["Summary over the worst extracted endpoints (ns)",
              table(["estimate", "paths", "worst est.", "worst extr.", "mean diff", "mean abs", "min", "max",
                     "within 0.1", "wire", "cell", "clock", "setup"], summary)]
    text = "\n".join(lines)
    Path(args.out).write_text(text + "\n")
    print("\n".join(lines[-2:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check-spef", help="parse a SPEF and count its nets")
    command.add_argument("spef")

    command = commands.add_parser("nets", help="per-layer fit of extraction against the flow RC")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--spef-other")
    command.add_argument("--rc", action="append", required=True)
    command.add_argument("--estimated")
    command.add_argument("--grt-lengths")
    command.add_argument("--out", required=True)

    command = commands.add_parser("endpoints", help="the worst endpoints of a path table")
    command.add_argument("paths")
    command.add_argument("--count", type=int, default=200)

    command = commands.add_parser("paths", help="worst paths, estimate against extraction")
    command.add_argument("--extracted", required=True)
    command.add_argument("--estimated", action="append", required=True, metavar="LABEL=FILE")
    command.add_argument("--count", type=int, default=200)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "check-spef":
            print(f"{args.spef}: {len(read_spef(args.spef))} nets")
        elif args.command == "nets":
            nets_report(args)
        elif args.command == "endpoints":
            endpoints(args)
        else:
            paths_report(args)
    except (InputError, OSError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
