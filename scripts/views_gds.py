import re
import sys

import pya

misses = []


def judge(ok, text):
    print(("  ok    " if ok else "  MISS  ") + text)
    if not ok:
        misses.append(text)


# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL: {gds} cannot be read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"VIEW GDS {gds}, database unit {layout.dbu} um, top cells {tops}")
judge(tops == [top], f"the only top cell is {top}")
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL: {gds} has no cell {top}")
    sys.exit(1)

# CELLS
# Memories without a layout in the kit stay empty cells.
used = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    used[name] = used.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"VIEW {layout.cells()} cells, {len(used)} placed in {top}, {sum(used.values())} instances")
print(f"VIEW empty cells: {empty}")
for name in sorted(used):
    if re.fullmatch(empty_pattern, name):
        print(f"VIEW   {name}: {used[name]} instances, {'empty' if name in empty else 'with layout'}")
unexpected = [name for name in empty if not re.fullmatch(empty_pattern, name)]
judge(not unexpected, f"no empty cells beyond the memories ({unexpected})")
judge(len(used) > 10 and sum(used.values()) > 10000, "top cell places the standard cells and macros")

# LAYERS
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
print(f"VIEW {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
judge(len(layers) > 10, "GDS holds the kit's layers")

# BOUNDING BOX
box = top_cell.dbbox()
width, height = box.width(), box.height()
die_width, die_height = (float(value) for value in die.split())
print(f"VIEW bounding box ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}), {width:.3f} x {height:.3f} um")
judge(abs(box.left) < 0.005 and abs(box.bottom) < 0.005 and abs(width - die_width) < 0.005
      and abs(height - die_height) < 0.005, f"bounding box equals the die, {die_width:.3f} x {die_height:.3f} um")

if misses:
    print(f"FAIL: GDS {gds}: {', '.join(misses)}")
    sys.exit(1)
print(f"PASS: GDS {gds}")
