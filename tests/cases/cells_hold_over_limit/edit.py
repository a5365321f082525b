# Two thousand five hundred and one delay cells join the layout under hold names, so it holds more hold cells than
# the limit
import os
import re
import sys

ADDED = 2501

text = open(os.environ["CHECK_DEF"]).read()
declared = re.search(r"^COMPONENTS (\d+) ;$", text, re.MULTILINE)
end = text.find("\nEND COMPONENTS")
if not declared or end < 0:
    sys.exit("no COMPONENTS section in the layout")
first = max([int(number) for number in re.findall(r"^\s+- hold(\d+) ", text, re.MULTILINE)] + [0]) + 1
cells = "".join(f"\n    - hold{first + index} HB1xp67_ASAP7_75t_R + PLACED ( {54 * (index % 1000)} {270 * (index // 1000)} ) N ;"
                for index in range(ADDED))
text = (text[:declared.start()] + f"COMPONENTS {int(declared.group(1)) + ADDED} ;" + text[declared.end():end]
        + cells + text[end:])
open(os.path.join(sys.argv[1], "layout.def"), "w").write(text)
