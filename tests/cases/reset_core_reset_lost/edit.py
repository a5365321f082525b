# The core reset port reaches no cell: every pin that rst_n drove is tied high
import os
import re
import sys

netlist = open(os.environ["CHECK_SYNTH"]).read()
netlist, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", netlist)
if count == 0:
    sys.exit("rst_n drives no pin")
open(os.path.join(sys.argv[1], "synthesized.v"), "w").write(netlist)
