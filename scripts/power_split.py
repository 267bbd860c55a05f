#!/usr/bin/env python3
# Power split by part and by unit from sign-off's per-instance lists

import argparse
import csv
import re
import sys
from collections import defaultdict

PARTS = ["SRAMs, their Liberty power", "clock network with its gates", "flip-flops", "other logic"]


# Name the part of an instance by its cell
def part_of(cell):
    if cell.startswith("sky130_sram"):
        return PARTS[0]
    kind = cell.replace("sky130_fd_sc_hd__", "")
    if re.match(r"(clkbuf|clkinv|sdlclkp|dlclkp)_", kind):
        return PARTS[1]
    if re.match(r"(s?df|s?dfr|s?dfs|s?dfx|edf)", kind):
        return PARTS[2]
    return PARTS[3]


# Name the unit of an instance by its name
def unit_of(name, cell):
    name = name.replace("\\", "")
    if cell.startswith("sky130_sram"):
        return name.rsplit(".u_sram", 1)[0] + " (macro)"
    match = re.match(r"u_fft\.line\[(\d)\]\.u_delay", name)
    if match:
        return f"u_fft delay line of {256 >> int(match.group(1))} words"
    match = re.match(r"(u_[a-z_]+)\.(u_[a-z0-9]+)\.", name)
    if match and match.group(2) in ("u_hopbuf", "u_pre", "u_spec", "u_hist0", "u_hist1", "u_map0", "u_map1",
                                    "u_dly128", "u_dly64"):
        return f"{match.group(1)}.{match.group(2)} port registers"
    if re.match(r"(clk|clknet|clkbuf|gate_|room_leaf|ring_clk)", name) or "_clock_" in name:
        return "clock tree"
    match = re.match(r"(u_[a-z_]+)", name)
    if match:
        return match.group(1)
    return "other"


# Sum one list by part and by unit, in mW
def read_list(path):
    parts = defaultdict(float)
    units = defaultdict(float)
    flops = 0
    gates = 0
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            if row.get("instance") is None or row.get("total_w") is None:
                sys.exit(f"power_split: {path} has no instance or total_w column")
            watts = float(row["total_w"]) * 1e3
            part = part_of(row["cell"])
            parts[part] += watts
            units[unit_of(row["instance"], row["cell"])] += watts
            if part == PARTS[2]:
                flops += 1
            if "dlclkp" in row["cell"]:
                gates += 1
    if not units:
        sys.exit(f"power_split: {path} lists no instance")
    return parts, units, flops, gates


parser = argparse.ArgumentParser()
parser.add_argument("before", help="per-instance list of the earlier layout")
parser.add_argument("after", help="per-instance list of the new layout")
parser.add_argument("--least", type=float, default=0.3, help="units below this many mW in both go into one line")
arguments = parser.parse_args()

before_parts, before_units, before_flops, before_gates = read_list(arguments.before)
after_parts, after_units, after_flops, after_gates = read_list(arguments.after)

print(f"{'part':36s} {'before':>8s} {'after':>8s} {'change':>8s}")
for part in PARTS:
    print(f"{part:36s} {before_parts[part]:8.2f} {after_parts[part]:8.2f} {after_parts[part] - before_parts[part]:8.2f}")
print(f"{'sum of the lists':36s} {sum(before_parts.values()):8.2f} {sum(after_parts.values()):8.2f}")
print(f"{'flip-flops, clock gates':36s} {before_flops:5d}/{before_gates:<3d} {after_flops:5d}/{after_gates:<3d}")
print()
print(f"{'unit':44s} {'before':>8s} {'after':>8s} {'change':>8s}")
rest_before = 0.0
rest_after = 0.0
for unit in sorted(set(before_units) | set(after_units), key=lambda name: -before_units.get(name, 0.0)):
    old = before_units.get(unit, 0.0)
    new = after_units.get(unit, 0.0)
    if old < arguments.least and new < arguments.least:
        rest_before += old
        rest_after += new
        continue
    print(f"{unit:44s} {old:8.2f} {new:8.2f} {new - old:8.2f}")
print(f"{'other units together':44s} {rest_before:8.2f} {rest_after:8.2f} {rest_after - rest_before:8.2f}")
