"""A power folder whose instances.tsv stops inside its third row."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
rows = [
    "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
    "clock_trunk_0\tsg13g2_buf_16\t2.1e-05\t4.7e-05\t2.3e-10\t6.8e-05",
    "u_servo_gate.u_cell\tsg13g2_slgcp_1\t1.4e-06\t5.9e-07\t4.1e-11\t2.0e-06",
]

# Cut off inside a row, as a full disk or a killed timer leaves it
(folder / "instances.tsv").write_text("\n".join(rows) + "\nclock_branch_0\tsg13g2_buf_16\t3.0e-")
(folder / "clocks.log").write_text("GROUP clock clock_trunk_0\nGROUP clock u_servo_gate.u_cell\n")
