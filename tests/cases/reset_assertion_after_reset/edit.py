# The tag allocator's free-count rule is made false once the reset ends: it wants every pool short of its depth
import json
import os
import sys

files = [name for name in json.load(open("design.json"))["files"] if not name.startswith("models/")]
sources = []
for name in files:
    text = open(name).read()
    if name == "rtl/rvst_tag_alloc.sv":
        if text.count("count[t] <= depth[t]);") != 1:
            sys.exit("the free-count rule is not in " + name)
        text = text.replace("count[t] <= depth[t]);", "count[t] < depth[t]);")
    sources.append(text)
open(os.path.join(sys.argv[1], "rtl.sv"), "w").write("\n".join(sources))
