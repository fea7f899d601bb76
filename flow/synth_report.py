#!/usr/bin/env python3
# ============================================================================
# synth_report.py : cell counts by unit and by level
# ============================================================================

import json
import re
import sys

units_file, level_file, design = sys.argv[1:4]
units = json.load(open(units_file))["modules"]
level = json.load(open(level_file))["design"]

cell_pattern = re.compile(r"_ASAP7_75t_(L|R|SL)$")
flop_pattern = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def count_types(types, key):
    cells = flops = macros = 0
    macro_area = 0.0
    for name, entry in types.items():
        count = int(entry[key]) if isinstance(entry, dict) else int(entry)
        if cell_pattern.search(name):
            cells += count
            if flop_pattern.match(name):
                flops += count
        else:
            macros += count
            if isinstance(entry, dict):
                macro_area += float(entry["area"])
    return cells, flops, macros, macro_area


# Units: the level's own instances, named MODULE$DESIGN.INSTANCE by the reader
rows = []
for name, entry in sorted(units.items()):
    match = re.fullmatch(r"\\?(\w+)\$" + design + r"\.(\w+)", name)
    if not match:
        continue
    module, instance = match.groups()
    cells, flops, macros, macro_area = count_types(entry["num_cells_by_type"], "count")
    area = float(entry["num_cells"]["area"]) - macro_area
    rows.append((instance, module, cells, flops, area, macros))

top = units["\\" + design]
own = {name: value["local_count"] for name, value in top["num_cells_by_type"].items()}
cells, flops, macros, _ = count_types(own, None)
own_area = float(top["num_cells"]["local_area"])
rows.append(("(own logic)", design, cells, flops, own_area, macros))

print(f"Cells of {design} by unit, hierarchical netlist before flattening")
print()
print(f"{'Instance':<24} {'Module':<24} {'Cells':>8} {'Flops':>7} {'Area um2':>10} {'Macros':>7}")
print("-" * 85)
for instance, module, cells, flops, area, macros in rows:
    print(f"{instance:<24} {module:<24} {cells:>8} {flops:>7} {area:>10.1f} {macros:>7}")
print("-" * 85)
total_cells = sum(row[2] for row in rows)
total_flops = sum(row[3] for row in rows)
total_area = sum(row[4] for row in rows)
total_macros = sum(row[5] for row in rows)
print(f"{'Sum':<24} {'':<24} {total_cells:>8} {total_flops:>7} {total_area:>10.1f} {total_macros:>7}")
print()

# Level: the flat netlist
types = level["num_cells_by_type"]
cells, flops, macros, _ = count_types(types, None)
_, _, _, macro_area = count_types(top["num_cells_by_type"], "count")
by_vt = {"L": 0, "R": 0, "SL": 0}
for name, count in types.items():
    match = cell_pattern.search(name)
    if match:
        by_vt[match.group(1)] += count
buffers = sum(count for name, count in types.items() if re.match(r"(BUF|HB)", name))
ties = sum(count for name, count in types.items() if name.startswith("TIE"))
cell_area = float(level["area"]) - macro_area

print(f"Level {design}, flat netlist")
print()
print(f"{'Figure':<36} {'Value':>12}")
print("-" * 49)
print(f"{'Standard cells':<36} {cells:>12}")
print(f"{'  of which flip-flops':<36} {flops:>12}")
print(f"{'  of which buffers':<36} {buffers:>12}")
print(f"{'  of which ties':<36} {ties:>12}")
print(f"{'Logic cells (no buffers or ties)':<36} {cells - buffers - ties:>12}")
print(f"{'Macros':<36} {macros:>12}")
print(f"{'Standard cell area, um2':<36} {cell_area:>12.1f}")
print(f"{'Macro area, um2':<36} {macro_area:>12.1f}")
for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * by_vt[vt] / cells if cells else 0.0
    print(f"{name + ' cells':<36} {by_vt[vt]:>12} ({share:.1f}%)")
