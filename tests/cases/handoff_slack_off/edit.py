# The fresh session's worst hold slack at the fast corner in functional mode reads 8 ps more than it did
import os
import re
import shutil
import sys

reports = os.path.join(os.environ["HANDOFF_DIR"], "reports")
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        name = f"timing_{mode}_{corner}.log"
        shutil.copy(os.path.join(reports, name), os.path.join(sys.argv[1], name))
path = os.path.join(sys.argv[1], "timing_func_fast.log")
text, count = re.subn(r"^Worst hold slack: (-?[0-9.]+) ps",
                      lambda match: f"Worst hold slack: {float(match.group(1)) + 8.0:.2f} ps",
                      open(path).read(), flags=re.M)
if count != 1:
    sys.exit("no worst hold slack in the functional fast session")
open(path, "w").write(text)
