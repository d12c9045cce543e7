"""Strict antenna check of a GDS, with the metal and gates inside the macros.

The kit's KLayout antenna deck counts a gate as protected on every layer as soon as any diode or
driver diffusion is joined to its net at all, even where only a higher metal joins it. This check
runs a copy of that deck, made at run time in the output folder, in which a diode or driver counts
only from the metal that joins it: each layer's metal area is counted unless the net, as joined
up to that layer, reaches a diffusion of over 0.16 um2, and the Ant.b limit (cumulative metal
over gate area, without a diode) then applies to every net. The copy is made by three edits of
the deck's text; each must match, or the check fails. The kit's files are read, never copied into
the repository.

It reads the KLayout report and passes only when the deck ran to its end and wrote no marker in
any category. Each marker is listed with its category, its place and, where the report holds
them, the ratios that the deck computed.

    python3 scripts/check_antenna_strict.py --gds build/trg/8_final.gds --top trg \
        --out build/checks/antenna_strict [--threads 4]
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# The edits, as regular expressions on the kit deck's text, and how many times each must match
EDITS = [
    # the diode flag is never set, so the limit without a diode (Ant.b) holds for every net
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's evaluation also sees the diffusion joined up to that layer ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and counts that layer's metal only where none is joined yet
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def make_deck(source, target):
    text = open(source).read()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, replacement, text)
        if found != count:
            fail(f"the kit deck has {found} matches of /{pattern}/, {count} expected; deck not made")
    rule_dir = os.path.dirname(os.path.abspath(source))
    text, found = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{rule_dir}'", text, flags=re.M)
    if found != 1:
        fail(f"the kit deck has {found} script_dir lines, 1 expected; deck not made")
    with open(target, "w") as handle:
        handle.write(text)


# The property that holds the ratio which each category judges
RATIO_OF = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
            "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
            "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
            "TopVia2": "sum_v1_tv2"}


def read_report(path):
    """Categories with their marker counts, and each marker as (category, place, ratio or None)."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} not read: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name.strip("'")] = 0
    markers = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = "at an unknown place"
        properties = {}
        for value in values:
            kind, _, body = value.partition(":")
            if kind in ("polygon", "box", "edge", "edge-pair") and place.startswith("at an"):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", body)]
                if len(numbers) >= 2:
                    place = f"at ({min(numbers[0::2]):.3f}, {min(numbers[1::2]):.3f}) um"
            found = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", value)
            if found:
                properties[found.group(1)] = float(found.group(2))
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = properties.get(RATIO_OF.get(layer, ""))
        markers.append((category, place, ratio))
        categories[category] = categories.get(category, 0) + 1
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    if not os.path.isfile(args.deck):
        fail(f"no kit deck {args.deck}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    make_deck(args.deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out)
    if result.returncode != 0:
        fail(f"klayout ended with exit code {result.returncode} (see {log})")
    text = open(log, errors="replace").read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck did not reach its last rule (see {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    categories, markers = read_report(report)
    if not any(name.startswith("Ant.b_") for name in categories):
        fail("the report has no Ant.b category; the deck's cumulative metal rules did not run")
    print(f"antenna_strict: {args.gds} (top {args.top}), {len(categories)} categories, {len(markers)} markers")
    for category, place, ratio in markers:
        figure = f"ratio {ratio:.1f}" if ratio is not None else "ratio not in the report"
        print(f"MARKER {category} {place} {figure}")
    for name, count in sorted(categories.items()):
        if count:
            print(f"  {name}: {count} markers")
    if markers:
        ratios = [ratio for _, _, ratio in markers if ratio is not None]
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
        print(f"FAIL antenna_strict: {len(markers)} markers{worst}")
        sys.exit(1)
    print("PASS antenna_strict: no marker")


if __name__ == "__main__":
    main()
