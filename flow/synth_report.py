"""Cell count and area of the synthesized netlist, without buffers and ties."""
import json
import os
import re
import sys

AREA_NEEDED_MM2 = float(os.environ.get("AREA_NEEDED_MM2", "0.73"))
SCAN_SWAP = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def liberty_areas(paths):
    areas = {}
    pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)|^\s*area\s*:\s*([\d.]+)', re.M)
    for path in paths:
        cell = None
        with open(path) as file:
            for match in pattern.finditer(file.read()):
                if match.group(1):
                    cell = match.group(1)
                elif cell and cell not in areas:
                    areas[cell] = float(match.group(2))
    return areas


def main():
    with open(sys.argv[1]) as file:
        stat = json.load(file)
    top = stat["modules"][next(name for name in stat["modules"] if name.endswith(os.environ["DESIGN_TOP"]))]
    counts = top["num_cells_by_type"]
    areas = liberty_areas([os.environ["LIB_SLOW"], os.environ["SRAM_LIB_SLOW"]])

    def is_filler(cell):
        return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_tie")

    macros = {cell: n for cell, n in counts.items() if cell.startswith("RM_IHPSG13")}
    logic = {cell: n for cell, n in counts.items() if cell not in macros and not is_filler(cell)}
    flops = {cell: n for cell, n in logic.items() if cell in SCAN_SWAP}
    gates = {cell: n for cell, n in logic.items() if cell.startswith("sg13g2_slgcp")}

    logic_cells = sum(logic.values())
    logic_area = sum(areas[cell] * n for cell, n in logic.items())
    all_area = sum(areas[cell] * n for cell, n in counts.items() if cell not in macros)
    scan_area = logic_area + sum((areas[SCAN_SWAP[cell]] - areas[cell]) * n for cell, n in flops.items())
    macro_area = sum(areas[cell] * n for cell, n in macros.items())

    print(f"cells (no buffers, ties)      {logic_cells}")
    print(f"cells (all, no macros)        {sum(counts.values()) - sum(macros.values())}")
    print(f"flip-flops                    {sum(flops.values())}")
    print(f"clock gates                   {sum(gates.values())}")
    print(f"macros                        {sum(macros.values())}")
    print(f"cell area (no buffers, ties)  {logic_area / 1e6:.3f} mm2")
    print(f"cell area (all)               {all_area / 1e6:.3f} mm2")
    print(f"cell area with scan flops     {scan_area / 1e6:.3f} mm2")
    print(f"macro area                    {macro_area / 1e6:.3f} mm2")
    verdict = "meets" if scan_area / 1e6 >= AREA_NEEDED_MM2 else "is below"
    print(f"cell area with scan {verdict} the {AREA_NEEDED_MM2} mm2 that the floorplan needs")


if __name__ == "__main__":
    main()
