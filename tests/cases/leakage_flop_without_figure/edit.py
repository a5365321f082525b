# The final layout as built, timed with a copy of the kit's SS Liberty of LVT flops in which the scan flop
# SDFHx2_ASAP7_75t_L has lost its leakage groups
import os
import sys

out = sys.argv[1]
flow = os.path.join(out, "flow")
os.makedirs(flow)
os.symlink(os.path.abspath(os.environ["CHECK_NETLIST"]), os.path.join(flow, "final.v"))
os.symlink(os.path.abspath(os.environ["CHECK_DEF"]), os.path.join(flow, "final.def"))

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
copy = os.path.join(out, "flow_home", "platforms", "asap7", "lib", "NLDM")
os.makedirs(copy)
edited = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
for name in os.listdir(kit):
    if name != edited:
        os.symlink(os.path.join(kit, name), os.path.join(copy, name))

lines, kept, cell, depth, removed = open(os.path.join(kit, edited)).readlines(), [], None, 0, 0
for line in lines:
    words = line.replace("(", " ( ").split()
    if words[:2] == ["cell", "("]:
        cell = line.split("(")[1].split(")")[0].strip().strip('"')
    if depth == 0 and cell == "SDFHx2_ASAP7_75t_L" and words[:1] in (["leakage_power"], ["cell_leakage_power"]):
        removed += 1
        depth = line.count("{") - line.count("}")
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)
if not removed:
    sys.exit("no leakage group of SDFHx2_ASAP7_75t_L found")
open(os.path.join(copy, edited), "w").writelines(kept)
