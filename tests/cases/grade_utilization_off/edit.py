# The floorplan's outline grows by a tenth each way, which drops utilization to about 44%
import os
import re
import sys

with open(os.path.join(sys.argv[1], "floorplan.def"), "w") as floorplan:
    for line in open(os.environ["CHECK_FLOORPLAN_DEF"]):
        if line.startswith("DIEAREA"):
            line = re.sub(r"-?\d+", lambda number: str(int(number.group()) * 11 // 10), line)
        floorplan.write(line)
