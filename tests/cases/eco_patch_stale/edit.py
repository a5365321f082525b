# A patch of the request decoder whose context line reads as it might after an edit of the sources, which
# patch must refuse
import difflib
import os
import sys

path = "rtl/rvst_req_decoder.sv"
lines = open(path).read().splitlines(keepends=True)
target = "  logic [7:0]   opcode;\n"
if target not in lines:
    sys.exit("the opcode declaration is not in the decoder")
index = lines.index(target)
changed = list(lines)
changed[index + 1] = changed[index + 1].rstrip("\n") + "  // changed\n"
patch = "".join(difflib.unified_diff(lines, changed, "a/" + path, "b/" + path))
stale = patch.replace(" " + target, " " + target.replace("opcode", "operation_code"), 1)
if stale == patch:
    sys.exit("the context line is not in the patch")
open(os.path.join(sys.argv[1], "01-stale.patch"), "w").write(stale)
