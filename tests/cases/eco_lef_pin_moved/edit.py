# The clock pin of the ECO'd abstract moved one track along the north edge
import os
import sys

folder = os.environ.get("ECO_FLOW_DIR", "build/eco/flow")
text = open(os.path.join(folder, "final.lef")).read()
moved = text.replace("RECT  144.128 192.17 144.16 192.24 ;", "RECT  144.208 192.17 144.24 192.24 ;", 1)
if moved == text:
    sys.exit("the clock pin's shape is not in the abstract")
open(os.path.join(sys.argv[1], "final.lef"), "w").write(moved)
