# The model's clock-to-output for pl_cmd_valid comes out 3 ps faster than the flat timing's
import os
import sys

report = open(os.path.join(os.environ["HANDOFF_DIR"], "reports", "model_slow.txt")).read()
rows = report.split("# port direction")[1].splitlines()[1:]
flat, model = [], []
for row in rows:
    name, direction, flat_setup, model_setup, _, flat_hold, model_hold, _ = row.split()
    values = [value.replace("untimed", "inf") for value in (flat_setup, model_setup, flat_hold, model_hold)]
    if name == "pl_cmd_valid":
        values[1] = f"{float(values[0]) + 3.0:.6f}"
    flat.append(f"{name} {direction} {values[0]} {values[2]}")
    model.append(f"{name} {direction} {values[1]} {values[3]}")
if not any(row.startswith("pl_cmd_valid ") for row in flat):
    sys.exit("no port pl_cmd_valid in the comparison")
open(os.path.join(sys.argv[1], "ports_flat_slow.txt"), "w").write("\n".join(flat) + "\n")
open(os.path.join(sys.argv[1], "ports_model_slow.txt"), "w").write("\n".join(model) + "\n")
