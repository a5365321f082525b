# The LEF drops the obstruction of the first second strap on M8, so that the chip could route over it
import os
import re
import sys

lef = open(os.path.join(os.environ["HANDOFF_DIR"], "rundu_vst.lef")).read()
obstruction = re.search(r"  OBS\n.*?\n  END\n", lef, re.S)
if not obstruction:
    sys.exit("no obstructions in the LEF")
strap = re.search(r"    LAYER M8 ;\n(     RECT [^\n]*\n)", obstruction.group(0))
if not strap:
    sys.exit("no obstruction on M8 in the LEF")
opened = obstruction.group(0).replace(strap.group(1), "", 1)
open(os.path.join(sys.argv[1], "rundu_vst.lef"), "w").write(lef.replace(obstruction.group(0), opened))
print(f"taken out: {strap.group(1).strip()}")
