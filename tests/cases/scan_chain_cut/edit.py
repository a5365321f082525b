# The 300th scan flop of the netlist has its scan input tied low, which cuts its chain in two
import os
import re
import sys

statements = open(os.environ["CHECK_NETLIST"]).read().split(";")
flops = [index for index, statement in enumerate(statements) if re.match(r"\s*SDFH", statement)]
statements[flops[299]], count = re.subn(r"\.SI\(\s*[^)]*\)", ".SI(1'b0)", statements[flops[299]])
if count != 1:
    sys.exit("no scan input pin found")
open(os.path.join(sys.argv[1], "netlist.v"), "w").write(";".join(statements))
