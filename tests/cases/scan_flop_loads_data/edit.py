# The 300th scan flop of the netlist has its scan enable tied low, so it loads functional data while shifting
import os
import re
import sys

statements = open(os.environ["CHECK_NETLIST"]).read().split(";")
flops = [index for index, statement in enumerate(statements) if re.match(r"\s*SDFH", statement)]
statements[flops[299]], count = re.subn(r"\.SE\(\s*[^)]*\)", ".SE(1'b0)", statements[flops[299]])
if count != 1:
    sys.exit("no scan enable pin found")
open(os.path.join(sys.argv[1], "netlist.v"), "w").write(";".join(statements))
