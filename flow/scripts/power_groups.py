#!/usr/bin/env python3
import argparse
import csv
import re
import tomllib

parser = argparse.ArgumentParser(description="sign-off power by cell group")
parser.add_argument("instances", help="instances.tsv of the sign-off power run")
parser.add_argument("clock_cells", help="clock-network instance names, one a line")
parser.add_argument("--limits", help="sign-off limits whose [power] macro_mw is added to each sram, as sign-off adds it")
args = parser.parse_args()

macro_mw = {}
if args.limits:
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

with open(args.clock_cells) as handle:
    clock_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}

register = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
groups = ["clock network", "registers", "hold buffers", "other logic", "srams"]
cells = {group: 0 for group in groups}
power = {group: [0.0, 0.0, 0.0] for group in groups}
added = 0.0
found_clock = set()

with open(args.instances, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["instance"]
        cell = row["cell"]
        if cell.startswith(("FILLER", "TAPCELL")):
            continue
        if name in clock_cells:
            group = "clock network"
            found_clock.add(name)
        elif cell.startswith("fakeram"):
            group = "srams"
            added += macro_mw.get(cell, 0.0) * 1e-3
        elif register.match(cell):
            group = "registers"
        elif name.startswith("hold"):
            group = "hold buffers"
        else:
            group = "other logic"
        cells[group] += 1
        parts = power[group]
        parts[0] += float(row["internal_w"])
        parts[1] += float(row["switching_w"])
        parts[2] += float(row["leakage_w"])

total = (sum(sum(parts) for parts in power.values()) + added) * 1e3
print(f"{'group':<15} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'added':>9} {'total mW':>9}"
      f" {'share':>6}")
for group in groups:
    internal, switching, leakage = (value * 1e3 for value in power[group])
    extra = added * 1e3 if group == "srams" else 0.0
    group_total = internal + switching + leakage + extra
    print(f"{group:<15} {cells[group]:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {extra:>9.3f}"
          f" {group_total:>9.3f} {100 * group_total / total:>5.1f}%")
all_parts = [sum(power[group][index] for group in groups) * 1e3 for index in range(3)]
print(f"{'total':<15} {sum(cells.values()):>7} {all_parts[0]:>9.3f} {all_parts[1]:>9.3f} {all_parts[2]:>9.3f}"
      f" {added * 1e3:>9.3f} {total:>9.3f}")

# a clock cell that the power run did not list was renamed or removed after the list was written
missing = clock_cells - found_clock
if missing:
    print(f"{len(missing)} clock cells of the list are not in the power table, for example {sorted(missing)[0]}")
