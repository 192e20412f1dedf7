#!/usr/bin/env python3
"""Power tables by cell class and by unit"""

import csv
import re
import sys

CLASSES = [
    "Scan flip-flops",
    "Lockup latches",
    "Clock tree buffers",
    "Clock gates",
    "Logic",
    "Repair buffers",
    "Hold buffers",
    "Tie cells",
    "SRAMs",
    "Fill, decap and antenna cells",
]

CLOCK_PREFIXES = ("clkbuf_", "clk_core_", "clk_axi_", "clk_conv_", "clock_split_", "clock_delay_")
REPAIR_PREFIXES = ("place", "fanout", "input", "output", "wire", "rebuffer", "split", "max_length", "eco_")


def cell_class(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "Fill, decap and antenna cells"
    if cell.startswith(("sg13g2_sdf", "sg13g2_dfr")):
        return "Scan flip-flops"
    if cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dly"):
        return "Lockup latches"
    if "lgcp" in cell:
        return "Clock gates"
    if cell.startswith("sg13g2_tie"):
        return "Tie cells"
    if instance.startswith(CLOCK_PREFIXES):
        return "Clock tree buffers"
    if instance.startswith("hold"):
        return "Hold buffers"
    if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dly")) and instance.startswith(REPAIR_PREFIXES):
        return "Repair buffers"
    return "Logic"


def unit(instance, cls):
    if cls == "Clock tree buffers":
        return "clock tree"
    parts = instance.split(".")
    if len(parts) == 1:
        return "logic without a unit name"
    if parts[0] == "u_datapath" and len(parts) > 2:
        name = parts[1]
        return "tap windows" if re.match(r"g_window|u_window", name) else name
    return parts[0]


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        fields = reader.fieldnames or []
        name = next((f for f in fields if f in ("instance", "name", "inst")), None)
        cell = next((f for f in fields if f in ("cell", "master", "ref", "lib_cell")), None)
        total = next((f for f in fields if f.startswith("total")), None)
        if not (name and cell and total):
            sys.exit(f"power tables: FAIL unknown columns in {path}: {fields}")
        scale = 1e3 if total.endswith(("_w", "W")) or total == "total" else 1.0
        for row in reader:
            yield row[name].replace("\\", ""), row[cell], float(row[total]) * scale


def table(title, rows):
    width = max(len(key) for key, _, _ in rows)
    rule = "=" * width + "  ======  ========"
    print(title)
    print()
    print(rule)
    print(f"{'':<{width}}  {'cells':>6}  {'mW':>8}")
    print(rule)
    for key, count, power in rows:
        print(f"{key:<{width}}  {count:>6}  {power:>8.2f}")
    print(rule)
    print()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_tables.py instances.tsv")
    by_class = {name: [0, 0.0] for name in CLASSES}
    by_unit = {}
    flops = {}
    total = 0.0
    for instance, cell, power in read_rows(sys.argv[1]):
        cls = cell_class(instance, cell)
        by_class[cls][0] += 1
        by_class[cls][1] += power
        owner = unit(instance, cls)
        by_unit.setdefault(owner, [0, 0.0])
        by_unit[owner][0] += 1
        by_unit[owner][1] += power
        if cls == "Scan flip-flops":
            flops.setdefault(owner, [0, 0.0])
            flops[owner][0] += 1
            flops[owner][1] += power
        total += power
    table(f"Power by cell class (total {total:.2f} mW)",
          [(name, *by_class[name]) for name in CLASSES])
    table("Power by unit", sorted(((k, *v) for k, v in by_unit.items()), key=lambda r: -r[2]))
    table("Flip-flop power by unit", sorted(((k, *v) for k, v in flops.items()), key=lambda r: -r[2]))


main()
