# The segment store's clock gate moved one site to the right, and the layout streamed to GDS again
import os
import re
import subprocess
import sys

flow = os.environ["FLOW_DIR"]
reference = os.path.join(sys.argv[1], "reference")
layout = os.path.join(sys.argv[1], "layout")
os.makedirs(reference)
os.makedirs(layout)
os.symlink(os.path.join(flow, "final.gds"), os.path.join(reference, "final.gds"))

text = open(os.path.join(flow, "final.def")).read()
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
if not row:
    sys.exit("no row with a site step in the layout")
step = int(row.group(1))
cell = re.compile(r"^(\s*- u_store\.u_segment_even_gate\.u_cell \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+ \) \S+ ;)$",
                  re.M)
moved, count = cell.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + step} {match.group(3)}", text)
if count != 1:
    sys.exit(f"u_store.u_segment_even_gate.u_cell is placed {count} times in the layout, not once")
open(os.path.join(layout, "final.def"), "w").write(moved)

subprocess.run([os.environ["PYTHON_EXE"], "flow/gds.py", os.path.join(flow, "final.stream.json"),
                os.path.join(layout, "final.def"), os.path.join(layout, "final.gds")], check=True)
