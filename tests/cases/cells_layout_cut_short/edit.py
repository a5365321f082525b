# The layout stops halfway through its nets, as a copy cut short would
import os
import sys

lines = open(os.environ["CHECK_DEF"]).readlines()
start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
if start is None or end is None:
    sys.exit("no NETS section in the layout")
open(os.path.join(sys.argv[1], "layout.def"), "w").writelines(lines[:(start + end) // 2])
