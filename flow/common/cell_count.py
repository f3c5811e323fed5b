"""Cell count and area of a level from the Yosys stat report."""
import re
import sys

text = open(sys.argv[1]).read()
# the last summary is the flattened top
cells = re.findall(r"^\s+(\d+)\s+[\d.E+-]*\s*cells$", text, re.M)
area = re.findall(r"Chip area for (?:top )?module '\\?\S+':\s+([\d.]+)", text)
if not cells or not area:
    sys.exit(f"cell_count: no cell count or area in {sys.argv[1]}")
types = dict()
for count, name in re.findall(r"^\s+(\d+)\s+[\d.E+-]*\s+(\w+_ASAP7_75t_\w+|fakeregfile_\w+|poe_slice)$", text, re.M):
    types[name] = types.get(name, 0) + int(count)
flops = sum(count for name, count in types.items() if name.startswith(("DFF", "SDF")))
gates = sum(count for name, count in types.items() if name.startswith("ICG"))
macros = sum(count for name, count in types.items() if name.startswith(("fakeregfile", "poe_slice")))
print(f"cells {cells[-1]}")
print(f"area_um2 {area[-1]}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
