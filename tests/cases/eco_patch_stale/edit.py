# The decoder patch with one context line as it might read after an edit of the frozen RTL, which patch must refuse
import os
import sys

text = open("eco/01-sata-six-byte-decode.patch").read()
stale = text.replace("   logic [7:0]   opcode;\n", "   logic [7:0]   operation_code;\n", 1)
if stale == text:
    sys.exit("the context line is not in the patch")
open(os.path.join(sys.argv[1], "01-stale.patch"), "w").write(stale)
