# The free-count rule of the tag allocator checks again while the core reset is still unknown
import json
import os
import sys

files = [name for name in json.load(open("design.json"))["files"] if not name.startswith("models/")]
sources = []
for name in files:
    text = open(name).read()
    if name == "rtl/rvst_tag_alloc.sv":
        rule = "free_count_above_depth: assert property (@(posedge clk) disable iff ($isunknown(reset) || reset)"
        if rule not in text:
            sys.exit("the free-count rule is not in " + name)
        text = text.replace(rule, "free_count_above_depth: assert property (@(posedge clk) disable iff (reset)")
    sources.append(text)
open(os.path.join(sys.argv[1], "rtl.sv"), "w").write("\n".join(sources))
