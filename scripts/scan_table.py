#!/usr/bin/env python3
"""Writes the test table of the netlist's scan chains: ports, clock, length, polarity, first and last flop."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

CLOCK_PORTS = ("clk", "reg_clk")
# Cells that pass a clock from an input pin to an output pin
CLOCK_PASS = {"BUF": ("A", "Y"), "CKINV": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "ICG": ("CLK", "GCLK")}

SHIFT_SETUP = """\
Shift mode: scan_en held at 1, which opens every clock gate and holds the macros' chip enables low.
rst_n and reg_rst_n held at 1 (inactive). clk and reg_clk run at 10 ns (100 MHz).
Apply scan_in on the falling edge and sample scan_out before the next rising edge; a chain's first bit appears at
scan_out after as many rising edges as the chain has flops, inverted where the table says so.
"""


def clock_sources(path):
    drivers, flop_clocks = {}, {}
    for statement in open(path).read().split(";"):
        instance = scan_chains.INSTANCE.match(statement)
        if not instance or instance.group(1) in scan_chains.KEYWORDS:
            continue
        master, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in scan_chains.PIN.findall(body)}
        for prefix, (input_pin, output_pin) in CLOCK_PASS.items():
            if master.startswith(prefix) and input_pin in pins and output_pin in pins:
                drivers[pins[output_pin]] = pins[input_pin]
        if master.startswith("SDFH") and "CLK" in pins:
            flop_clocks[name.strip()] = pins["CLK"]
    return drivers, flop_clocks


def clock_of(flop, drivers, flop_clocks):
    net, seen = flop_clocks.get(flop), set()
    while net is not None and net not in CLOCK_PORTS and net not in seen:
        seen.add(net)
        net = drivers.get(net)
    return net if net in CLOCK_PORTS else "unknown"


def trace(chain, followers, scan_inputs, scan_output):
    port = f"scan_out[{chain}]"
    net, flops, inversions = f"scan_in[{chain}]", [], 0
    while True:
        reached, out_parity = scan_chains.reach(net, followers, scan_inputs, port)
        if not reached and out_parity is not None:
            return flops, (len(flops) + inversions + out_parity) % 2
        if len(reached) != 1 or len(flops) > 100000:
            raise ValueError(f"net {net} reaches {len(reached)} scan inputs after {len(flops)} flops")
        flop, parity = reached[0]
        flops.append(flop)
        inversions += parity
        net = scan_output[flop]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_table.py NETLIST TABLE")
    netlist, table_path = sys.argv[1:]
    try:
        followers, scan_inputs, scan_output = scan_chains.read_netlist(netlist)
        drivers, flop_clocks = clock_sources(netlist)
    except OSError as error:
        sys.exit(f"FAIL: not run: {error}")

    rows, faults = [], []
    for chain in range(scan_chains.CHAIN_COUNT):
        try:
            flops, parity = trace(chain, followers, scan_inputs, scan_output)
        except ValueError as fault:
            faults.append(f"scan chain {chain}: {fault}")
            continue
        clocks = sorted({clock_of(flop, drivers, flop_clocks) for flop in flops})
        if len(clocks) != 1 or clocks[0] == "unknown":
            faults.append(f"scan chain {chain}: its flops take the clocks {', '.join(clocks)}")
        if not flops:
            faults.append(f"scan chain {chain}: no flop")
            continue
        rows.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", "/".join(clocks), len(flops),
                     "inverting" if parity else "not inverting", flops[0].lstrip("\\"), flops[-1].lstrip("\\")))

    with open(table_path, "w") as table:
        table.write(f"# Scan chains of {netlist}, written by scripts/scan_table.py\n")
        table.write("".join(f"# {line}\n" for line in SHIFT_SETUP.splitlines()))
        table.write("# chain scan_in scan_out clock length polarity first_flop last_flop\n")
        for row in rows:
            table.write(" ".join(str(value) for value in row[:5]) + f" {row[5].replace(' ', '_')} {row[6]} {row[7]}\n")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"Scan table: {len(rows)} chains, {sum(row[4] for row in rows)} flops, longest "
          f"{max((row[4] for row in rows), default=0)}, {len(faults)} faults")
    sys.exit(1 if faults or len(rows) != scan_chains.CHAIN_COUNT else 0)


if __name__ == "__main__":
    main()
