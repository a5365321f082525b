# The LEF puts pl_cmd_valid, an east pin in the DEF, on the west edge at the same height
import os
import re
import sys

lef = open(os.path.join(os.environ["HANDOFF_DIR"], "rundu_vst.lef")).read()
pin = re.search(r"  PIN pl_cmd_valid\n.*?  END pl_cmd_valid\n", lef, re.S)
if not pin:
    sys.exit("no pin pl_cmd_valid in the LEF")
moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                       lambda rect: f"RECT 0 {rect.group(2)} {float(rect.group(3)) - float(rect.group(1)):.3f} "
                                    f"{rect.group(4)}", pin.group(0))
if count != 1:
    sys.exit(f"pl_cmd_valid has {count} shapes, not one")
open(os.path.join(sys.argv[1], "rundu_vst.lef"), "w").write(lef.replace(pin.group(0), moved))
