# The spare cluster nearest the die centre is taken out with its tie cell and its pins on nets, as if the
# placement had made one cluster fewer than planned
import os
import re
import sys

lines = open(os.environ["CHECK_DEF"]).readlines()


def section(name):
    start = next((number for number, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"no {name} section in the layout")
    return start, end


units = float(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
die = [int(value) for value in re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         next(line for line in lines if line.startswith("DIEAREA"))).groups()]
centre = ((die[0] + die[2]) / 2 / units, (die[1] + die[3]) / 2 / units)

# Spares and their tie cells by source
components_start, components_end = section("COMPONENTS")
user = {}
for line in lines[components_start + 1:components_end]:
    match = re.match(r"\s*- (\S+) \S+ .*\+ SOURCE USER .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match:
        user[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
if not user:
    sys.exit("the layout holds no spare cells")

# A cluster is the cells on a net that joins spares alone, its tie net
nets_start, nets_end = section("NETS")
clusters = {}
number = nets_start + 1
while number < nets_end:
    first = number
    connections = []
    while True:
        head = lines[number].split(" + ")[0]
        connections += re.findall(r"\( (\S+) \S+ \)", head)
        if " + " in lines[number] or lines[number].rstrip().endswith(";"):
            break
        number += 1
    while not lines[number].rstrip().endswith(";"):
        number += 1
    if connections and all(name in user for name in connections):
        clusters[lines[first].split()[1]] = (first, number, set(connections))
    number += 1

# The cluster whose cells lie, on average, nearest the centre
def distance(members):
    x = sum(user[name][0] for name in members) / len(members)
    y = sum(user[name][1] for name in members) / len(members)
    return abs(x - centre[0]) + abs(y - centre[1])


if not clusters:
    sys.exit("no spare cluster in the layout")
net = min(clusters, key=lambda net: distance(clusters[net][2]))
first, last, removed = clusters[net]
removed_nets = {net: (first, last)}

# Components, tie nets and the spares' other pins, such as the flops' clocks, go; the counts follow
dropped = {number for first, last in removed_nets.values() for number in range(first, last + 1)}
output = []
for number, line in enumerate(lines):
    words = line.split()
    if number == components_start:
        line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
    elif number == nets_start:
        line = f"NETS {int(words[1]) - len(removed_nets)} ;\n"
    elif components_start < number < components_end and len(words) > 1 and words[1] in removed:
        continue
    elif number in dropped:
        continue
    elif nets_start < number < nets_end and "(" in line:
        line = re.sub(r" \( (\S+) \S+ \)", lambda match: "" if match.group(1) in removed else match.group(0), line)
    output.append(line)
open(os.path.join(sys.argv[1], "layout.def"), "w").writelines(output)
print(f"{len(removed)} spare and tie cells of the cluster on {net} taken out, "
      f"{distance(removed):.1f} um from ({centre[0]:.1f}, {centre[1]:.1f})")
