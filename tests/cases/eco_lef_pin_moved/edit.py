# An abstract written from release 1.4's table of pins, with the clock pin moved one track along the north edge
import os
import sys

lines = [line.rstrip("\n") for line in open("signoff/abstract_release_1.4.txt") if not line.startswith("#")]
lef = ["VERSION 5.8 ;"]
for line in lines:
    key, _, value = line.partition(" ")
    if key == "MACRO":
        lef.append(f"MACRO {value}")
    elif key in ("SIZE", "ORIGIN", "CLASS"):
        lef.append(f"  {key} {value};")
    elif key == "PIN":
        pin, _, body = value.partition(": ")
        lef.append(f"  PIN {pin}")
        lef.extend(f"    {part}" for part in body.split(" | "))
        lef.append(f"  END {pin}")
lef.append(f"END {lines[0].split()[1]}")
text = "\n".join(lef) + "\n"
moved = text.replace("RECT 144.128 192.17 144.16 192.24 ;", "RECT 144.208 192.17 144.24 192.24 ;", 1)
if moved == text:
    sys.exit("the clock pin's shape is not in the table")
open(os.path.join(sys.argv[1], "final.lef"), "w").write(moved)
