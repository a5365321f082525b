# One spare NAND's input A is cut from its cluster's tie net and left on no net, while its output stays open, as
# if a metal-only change had begun to use the spare and then left it unused
import os
import re
import sys

lines = open(os.environ["CHECK_DEF"]).readlines()
start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
if start is None:
    sys.exit("no NETS section in the layout")
for number in range(start + 1, len(lines)):
    if lines[number].startswith("END NETS"):
        sys.exit("no spare NAND on a tie net in the layout")
    match = re.search(r" \( (spare_\d+_nand) A \)", lines[number])
    if match:
        lines[number] = lines[number].replace(match.group(0), "", 1)
        break
open(os.path.join(sys.argv[1], "layout.def"), "w").writelines(lines)
print(f"{match.group(1)} A taken off its tie net")
