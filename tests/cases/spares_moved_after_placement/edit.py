# One spare stands one placement site east of where placement put it, as if a later legalization had moved it
import os
import re
import sys

lines = open(os.environ["CHECK_DEF"]).readlines()
for number, line in enumerate(lines):
    match = re.match(r"(\s*- \S+ \S+ .*\+ SOURCE USER .*\+ FIXED \( )(-?\d+)( -?\d+ \).*)", line, re.S)
    if match and " TIELO" not in line:
        lines[number] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"
        break
else:
    sys.exit("no fixed spare cell in the layout")
open(os.path.join(sys.argv[1], "layout.def"), "w").writelines(lines)
