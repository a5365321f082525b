# The shift constraints at SS hold the test enable of one clock gate at 1 again, so its registers see no rising edge
import os
import shutil
import sys

handoff = os.environ["HANDOFF_DIR"]
for session in ("func_slow", "func_fast", "shift_fast"):
    name = f"timing_{session}.log"
    shutil.copy(os.path.join(handoff, "reports", name), os.path.join(sys.argv[1], name))

lines = open(os.path.join(handoff, "rundu_vst_shift_slow.sdc")).read().splitlines()
released = [number for number, line in enumerate(lines) if line.startswith("set_logic_dc ") and "/SE}" in line]
if not released:
    sys.exit("the shift constraints at SS leave no clock gate's test enable unknown")
del lines[released[0]]
open(os.path.join(sys.argv[1], "rundu_vst_shift_slow.sdc"), "w").write("\n".join(lines) + "\n")
