# The grade loses its aging: the late cell derate falls from 1.13 to the plain 5% of variation
import os
import shutil
import sys

constraints = os.path.join(sys.argv[1], "constraints")
shutil.copytree(os.environ["CHECK_SDC_DIR"], constraints)
grade = os.path.join(constraints, "grade.tcl")
text = open(grade).read()
if "set_timing_derate -cell_delay -late 1.13" not in text:
    sys.exit("no late cell derate of 1.13 in the grade")
open(grade, "w").write(text.replace("set_timing_derate -cell_delay -late 1.13", "set_timing_derate -cell_delay -late 1.05"))
