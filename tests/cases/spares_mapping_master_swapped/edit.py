# Every AO22 spare is an OA22 in the layout while its name still says and_or, so the mapping's proof, which takes
# each spare's function from its master, must find the patched logic wrong
import os
import re
import sys

base = os.path.dirname(os.path.abspath(os.environ["CHECK_DEF"]))
out = sys.argv[1]
os.makedirs(os.path.join(out, "base"), exist_ok=True)
os.makedirs(os.path.join(out, "patch"), exist_ok=True)

text = open(os.environ["CHECK_DEF"]).read()
text, count = re.subn(r"^(\s*- spare_\d+_and_or )AO22x1_ASAP7_75t_L ", r"\1OA22x2_ASAP7_75t_L ", text, flags=re.M)
if count == 0:
    sys.exit("no AO22 spare in the layout")
open(os.path.join(out, "base", "final.def"), "w").write(text)
os.symlink(os.path.join(base, "final.v"), os.path.join(out, "base", "final.v"))

cone = os.path.join(os.path.dirname(base), "eco", "patch", "cone.json")
if not os.path.exists(cone):
    sys.exit(f"no cone report {cone}: run make eco-cone first")
open(os.path.join(out, "patch", "cone.json"), "w").write(open(cone).read())
print(f"{count} AO22 spares made OA22")
