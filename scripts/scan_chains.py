#!/usr/bin/env python3
# Scan chains of a stitched netlist

import argparse
import re
import sys
from collections import Counter

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(df|edf)\w+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p|probec_p)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)\w*")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK")
SPARE = re.compile(r"\\?spare_")

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    drivers = {}
    cells = Counter()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        # Count spare flip-flops apart: they stay out of the chains, so that a metal-only change can take one
        cells["spare " + cell if SPARE.match(name) else cell] += 1
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins)
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    return drivers, aliases, cells


def resolve(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


def clock_root(net, drivers, aliases, cache):
    """The port at the root of a clock net, through buffers, inverters and clock gates."""
    start = net
    path = []
    while True:
        net = resolve(net, aliases)
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            root = net
            break
        cell, _, pins = driver
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            net = pins.get("A", "")
        elif CLOCK_GATE.fullmatch(cell):
            net = pins.get("CLK", "")
        else:
            root = f"{cell} output"
            break
        if len(path) > 1000:
            root = f"a loop from {start}"
            break
    for item in path:
        cache[item] = root
    return root


def trace(chain, drivers, aliases, clock_cache, limit):
    """Follow scan_out[chain] back to a scan_in port, counting the scan flip-flops."""
    net = f"scan_out[{chain}]"
    flops = []
    clocks = Counter()
    inversions = 0
    while True:
        net = resolve(net, aliases)
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            return int(found.group(1)), flops, clocks, inversions, None
        driver = drivers.get(net)
        if driver is None:
            return None, flops, clocks, inversions, f"net {net} has no driver"
        cell, name, pins = driver
        if SCAN_FLOP.fullmatch(cell):
            flops.append(name)
            clocks[clock_root(pins.get("CLK", ""), drivers, aliases, clock_cache)] += 1
            net = pins.get("SCD", "")
        elif BUFFER.fullmatch(cell):
            net = pins.get("A", "")
        elif INVERTER.fullmatch(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            return None, flops, clocks, inversions, f"passes through {cell} {name}"
        if len(flops) > limit:
            return None, flops, clocks, inversions, "loops"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--clocks", default="clk,clk,clk,clk,clk,clk,clk,clk,ring_clk",
                        help="the clock port of each chain, in chain order")
    parser.add_argument("--lengths", help="write the chain lengths here, one a line")
    args = parser.parse_args()

    try:
        drivers, aliases, cells = read_netlist(args.netlist)
    except OSError as error:
        print(f"scan: FAIL: cannot read {args.netlist}: {error}")
        return 1
    scan_flops = sum(count for cell, count in cells.items() if SCAN_FLOP.fullmatch(cell))
    plain_flops = sum(count for cell, count in cells.items() if PLAIN_FLOP.fullmatch(cell))
    spare_flops = sum(count for cell, count in cells.items() if cell.startswith("spare ") and SCAN_FLOP.fullmatch(cell[6:]))
    print(f"scan: {args.netlist}: {sum(cells.values())} cells, {scan_flops} scan flip-flops, "
          f"{plain_flops} other flip-flops, {spare_flops} spare flip-flops out of the chains")
    if scan_flops == 0:
        print("scan: FAIL: no scan flip-flop found, the netlist was not parsed")
        return 1

    expected_clocks = args.clocks.split(",")
    errors = []
    lengths = []
    on_chains = Counter()
    clock_cache = {}
    for chain in range(args.chains):
        start, flops, clocks, inversions, problem = trace(chain, drivers, aliases, clock_cache, scan_flops)
        lengths.append(len(flops))
        on_chains.update(flops)
        clock_text = ", ".join(f"{count} on {root}" for root, count in clocks.most_common())
        print(f"scan: chain {chain}: scan_in[{start}] -> scan_out[{chain}], {len(flops)} flip-flops "
              f"({clock_text}), {inversions} inverters")
        if problem:
            errors.append(f"chain {chain}: {problem}")
        if start is not None and start != chain:
            errors.append(f"chain {chain} ends on scan_out[{chain}] but starts at scan_in[{start}]")
        if set(clocks) != {expected_clocks[chain]}:
            errors.append(f"chain {chain} is clocked by {clock_text}, expected {expected_clocks[chain]} alone")
        if inversions % 2:
            errors.append(f"chain {chain} inverts its data")

    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        errors.append(f"{len(twice)} flip-flops on more than one chain, {twice[0]} among them")
    if plain_flops:
        errors.append(f"{plain_flops} flip-flops without scan")
    if sum(lengths) != scan_flops:
        errors.append(f"the chains hold {sum(lengths)} of {scan_flops} scan flip-flops")
    print(f"scan: chains hold {sum(lengths)} flip-flops, {min(lengths)} to {max(lengths)} a chain")

    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write("".join(f"{length}\n" for length in lengths))
    for error in errors:
        print(f"scan: FAIL: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
