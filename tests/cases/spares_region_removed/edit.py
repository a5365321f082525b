# The spare clusters in the middle of the die are taken out with their tie cells and their pins on nets, as if that
# region had been left without spares
import os
import re
import sys

# Half the side of the emptied square, in um, well above the reach
HALF_SIDE = 30.0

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

# Clusters whose cells lie, on average, inside the square
removed, removed_nets = set(), {}
for net, (first, last, members) in clusters.items():
    x = sum(user[name][0] for name in members) / len(members)
    y = sum(user[name][1] for name in members) / len(members)
    if abs(x - centre[0]) <= HALF_SIDE and abs(y - centre[1]) <= HALF_SIDE:
        removed |= members
        removed_nets[net] = (first, last)
if not removed:
    sys.exit(f"no spare cluster within {HALF_SIDE} um of the die centre")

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
print(f"{len(removed)} spare and tie cells of {len(removed_nets)} clusters taken out within {HALF_SIDE} um of "
      f"({centre[0]:.1f}, {centre[1]:.1f})")
