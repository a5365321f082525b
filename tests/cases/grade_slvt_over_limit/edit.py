# Every third RVT cell of the layout becomes its SLVT twin, which lifts SLVT to about a third of the cells
import os
import re
import sys

count = 0
with open(os.path.join(sys.argv[1], "layout.def"), "w") as layout:
    for line in open(os.environ["CHECK_DEF"]):
        if re.match(r"\s+- \S+ \S+_ASAP7_75t_R ", line):
            count += 1
            if count % 3 == 0:
                line = line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ", 1)
        layout.write(line)
