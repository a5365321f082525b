#!/usr/bin/env python3
"""Takes the changed nets' wiring, and the vias it uses, from the ECO's routing session into the patched layout."""
import re
import sys


def fail(message):
    sys.exit(f"FAIL: {message}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no complete {name} section")
    return match


def statements(body):
    """Statements of a section, each from its dash to the line that ends in a semicolon, by name"""
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                fail(f"cannot read the line '{line.strip()[:60]}'")
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            if name in found:
                fail(f"{name} is given twice")
            found[name] = "".join(current)
            order.append(name)
            current = None
    if current is not None:
        fail("a statement runs to the end of its section")
    return found, order


def main():
    patched_path, routed_path, changed_path, output_path = sys.argv[1:5]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    changed = [name for name in open(changed_path).read().split() if name]

    patched_nets = section(patched, "NETS", patched_path)
    routed_nets = section(routed, "NETS", routed_path)
    nets, order = statements(patched_nets.group(2))
    new_nets, _ = statements(routed_nets.group(2))
    names = {name.replace("\\", ""): name for name in nets}
    routed_names = {name.replace("\\", ""): name for name in new_nets}
    for name in changed:
        if name not in names or name not in routed_names:
            fail(f"changed net {name} is missing from {patched_path if name not in names else routed_path}")
        statement = new_nets[routed_names[name]]
        if "ROUTED" not in statement:
            fail(f"changed net {name} has no wiring in {routed_path}")
        nets[names[name]] = statement
    body = "".join(nets[name] for name in order)
    text = patched[:patched_nets.start(2)] + body + patched[patched_nets.end(2):]

    # Vias that the router made for the changed nets join the layout's own
    routed_vias = section(routed, "VIAS", routed_path)
    patched_vias = section(text, "VIAS", patched_path)
    vias, via_order = statements(patched_vias.group(2))
    new_vias, new_order = statements(routed_vias.group(2))
    added = 0
    for name in new_order:
        if name in vias and vias[name] != new_vias[name]:
            fail(f"via {name} differs between the two layouts")
        if name not in vias:
            vias[name] = new_vias[name]
            via_order.append(name)
            added += 1
    via_body = "".join(vias[name] for name in via_order)
    text = (text[:patched_vias.start(1)] + str(len(via_order)) + text[patched_vias.end(1):patched_vias.start(2)]
            + via_body + text[patched_vias.end(2):])
    open(output_path, "w").write(text)
    print(f"ECO splice: {len(changed)} nets rewired and routed, {added} vias added")

if __name__ == "__main__":
    main()
