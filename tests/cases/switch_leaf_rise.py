#!/usr/bin/env python3
"""Copy of an SDF in which the clock buffer of slice 3's probed leaf rises 0.6 ns late."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_switch  # noqa: E402

SLICE = 3
STRETCH_NS = 0.6


def main():
    netlist, sdf, output = sys.argv[1:4]
    _, cells = check_switch.read_netlist(netlist)
    leaf, _ = check_switch.clock_leaves(cells)[SLICE]
    outputs = check_switch.cell_outputs()
    clock = next(pins["CLK"] for _, name, pins in cells if name == leaf)
    driver = next(name for cell, name, pins in cells
                  if any(pins.get(pin) == clock for pin in outputs.get(cell, ())))

    # The IOPATH's first triple is the output's rise
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", driver)
    lines = Path(sdf).read_text().splitlines()
    start = lines.index(f"  (INSTANCE {escaped})")
    stretched = 0
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("  (INSTANCE"):
            break
        match = re.match(r"(\s*\(IOPATH \S+ \S+ \()([-\d.:]+)(\).*)", lines[index])
        if match:
            rise = ":".join(f"{float(value) + STRETCH_NS:.4f}" for value in match.group(2).split(":"))
            lines[index] = match.group(1) + rise + match.group(3)
            stretched += 1
    if not stretched:
        sys.exit(f"no IOPATH of {driver} found in {sdf}")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{driver}, which clocks {leaf}: {stretched} rise delays {STRETCH_NS} ns longer")


if __name__ == "__main__":
    main()
