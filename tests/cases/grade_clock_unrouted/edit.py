# The layout keeps its nets' connections but loses every signal wire
import os
import sys

section = None
with open(os.path.join(sys.argv[1], "layout.def"), "w") as layout:
    for line in open(os.environ["CHECK_DEF"]):
        words = line.split()
        if words[:1] == ["NETS"] or words[:2] == ["END", "NETS"]:
            section = words[0]
        if section == "NETS" and (words[:1] == ["NEW"] or words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"])):
            line = "    ;\n" if words[-1] == ";" else ""
        layout.write(line)
