# A buffer goes in right behind the clk port, and the port's net to it is routed on M3
import os
import sys

lines = open(os.environ["CHECK_DEF"]).read().split("\n")
output, statement, section, done = [], [], None, False
for line in lines:
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]):
        section = words[0]
        line = f"{words[0]} {int(words[1]) + 1} ;"
    elif words[:2] == ["END", "COMPONENTS"]:
        output.append("    - case_clock_buffer BUFx16f_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;")
    elif section == "NETS" and (statement or words[:1] == ["-"]):
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(statement)
            if "( PIN clk )" in text and not done:
                output.append("    - clk ( PIN clk ) ( case_clock_buffer A ) + USE CLOCK\n"
                              "      + ROUTED M3 ( 10000 10000 ) ( 30000 10000 ) ;")
                text = text.replace(" clk ( PIN clk )", " clk_behind_case_buffer ( case_clock_buffer Y )", 1)
                done = True
            output.append(text)
            statement = []
        continue
    output.append(line)
if not done:
    sys.exit("no net on the clk port")
open(os.path.join(sys.argv[1], "layout.def"), "w").write("\n".join(output))
