"""Worst output pin per SRAM from scripts/sram_outputs_report.tcl's log; fails on a log cut short."""
import re
import sys

loads = {}
pin = None
ended = False
for line in open(sys.argv[1]):
    if line.startswith("SRAM_PIN "):
        pin = line.split()[1]
    elif line.startswith("SRAM_END"):
        ended = True
    elif pin and (match := re.match(r"\s*Total capacitance:\s*([\d.]+)-?([\d.]*)", line)):
        loads[pin] = 1000 * float(match.group(2) or match.group(1))  # pF, max of min-max
        pin = None
if not ended or not loads:
    sys.exit("sram_outputs_report: the log has no end line or no load")
worst = {}
for name, load in loads.items():
    sram = name.rsplit("/", 1)[0]
    if sram not in worst or load > worst[sram][1]:
        worst[sram] = (name, load)
print(f"{'SRAM':60s} {'worst output pin':12s} load fF (limit 64)")
for sram, (name, load) in sorted(worst.items()):
    print(f"{sram:60s} {name.rsplit('/', 1)[1]:12s} {load:.3f}")
print(f"{len(loads)} output pins read")
