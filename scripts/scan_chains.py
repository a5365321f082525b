#!/usr/bin/env python3
"""Traces each scan chain of a netlist from scan_in[i] to scan_out[i] and writes its length and polarity."""

import re
import sys
from collections import defaultdict

CHAIN_COUNT = 20
NET = r"(\\\S+|[^\s(),{}]+)"
PIN = re.compile(r"\.(\w+)\s*\(\s*" + NET + r"\s*\)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+" + NET + r"\s*=\s*" + NET + r"\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    followers = defaultdict(list)
    scan_inputs = defaultdict(list)
    scan_output = {}
    for statement in text.split(";"):
        assign = ASSIGN.match(statement)
        if assign:
            followers[assign.group(2).strip()].append((assign.group(1).strip(), 0))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        master, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            followers[pins["A"]].append((pins["Y"], 1 if INVERTER.match(master) else 0))
        elif master.startswith("SDFH") and "SI" in pins and "QN" in pins:
            scan_inputs[pins["SI"]].append(name.strip())
            scan_output[name.strip()] = pins["QN"]
    return followers, scan_inputs, scan_output


# Scan inputs and the chain's output port reached from a net, through buffers, inverters and assigns
def reach(net, followers, scan_inputs, port):
    flops, out_parity, seen = [], None, set()
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        flops += [(flop, parity) for flop in scan_inputs.get(net, [])]
        if net == port:
            out_parity = parity
        pending += [(follower, parity ^ inverts) for follower, inverts in followers.get(net, [])]
    return flops, out_parity


def trace(chain, followers, scan_inputs, scan_output):
    port = f"scan_out[{chain}]"
    net, length, inversions = f"scan_in[{chain}]", 0, 0
    while True:
        flops, out_parity = reach(net, followers, scan_inputs, port)
        if not flops and out_parity is not None:
            return length, (length + inversions + out_parity) % 2
        if len(flops) != 1 or length > 100000:
            raise ValueError(f"net {net} reaches {len(flops)} scan inputs after {length} flops"
                             + ("" if out_parity is None else f" and {port}"))
        flop, parity = flops[0]
        length += 1
        inversions += parity
        net = scan_output[flop]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST CHAINS_SVH")
    try:
        followers, scan_inputs, scan_output = read_netlist(sys.argv[1])
    except OSError as error:
        sys.exit(f"FAIL: not run: {error}\nScan chains traced: 0 passed, {CHAIN_COUNT} failed")
    lengths, inverts, failed = [], [], 0
    for chain in range(CHAIN_COUNT):
        try:
            length, parity = trace(chain, followers, scan_inputs, scan_output)
            print(f"Scan chain {chain:2d}: {length:4d} flops, {'inverting' if parity else 'not inverting'}")
        except ValueError as fault:
            length, parity = 0, 0
            failed += 1
            print(f"FAIL: scan chain {chain}: {fault}")
        lengths.append(length)
        inverts.append(parity)

    with open(sys.argv[2], "w") as header:
        header.write(f"// Written by scripts/scan_chains.py from {sys.argv[1]}\n")
        header.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")
    print(f"Scan chains traced: {CHAIN_COUNT - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
