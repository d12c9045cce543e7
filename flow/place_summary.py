"""Figures of a placement log, and with --strict the faults that stop CI."""
import os
import re
import sys

strict = "--strict" in sys.argv
log_path = [arg for arg in sys.argv[1:] if not arg.startswith("--")][0]
text = open(log_path).read()

# The forwarded clocks are clocks at their own ports, so check_setup lists them without a fault.
forwarded = set(os.environ.get("FORWARDED_CLOCKS", "").split())
faults = []
for match in re.finditer(r"^Warning: There (?:are|is) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.?\n"
                         r"((?:  \S.*\n)*)", text, re.M):
    names = [line.strip() for line in match.group(2).splitlines()]
    left = [name for name in names if name not in forwarded]
    if left:
        faults.append(f"{len(left)} {match.group(1)}: {' '.join(left[:5])}")
for line in re.findall(r"^\[WARNING STA-\d+\].*not found.*$", text, re.M):
    faults.append(f"constraint matches nothing: {line}")
for line in re.findall(r"^\[(?:ERROR|WARNING) (?:DPL|PSM)-\d+\].*$", text, re.M):
    faults.append(line)

figures = {
    "setup": re.findall(r"^worst slack max (-?[\d.]+)", text, re.M),
    "hold": re.findall(r"^worst slack min (-?[\d.]+)", text, re.M),
    "tns": re.findall(r"^tns max (-?[\d.]+)", text, re.M),
    "area": re.findall(r"^Design area (.*)$", text, re.M),
    "buffers": re.findall(r"^\[INFO RSZ-0038\] (.*)$", text, re.M),
    "displacement": re.findall(r"^max displacement\s+(.*)$", text, re.M),
}
for name, values in figures.items():
    print(f"{name:14s} {values[-1] if values else 'not found'}")
for fault in faults:
    print(f"fault: {fault}")
if strict and (faults or not figures["setup"]):
    sys.exit(1)
