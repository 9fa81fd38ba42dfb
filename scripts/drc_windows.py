"""Length of the clock trunk and the scan clock route inside the sign-off's DRC windows.

A reading, not a check: it prints figures and judges nothing. The sign-off command's DRC
runs its deck on windows of the layout, one GDS each. Shapes that touch a window are kept
whole there and the boundary layer spans the die, so a window is taken as the extent of
its via layers, less 0.1 um on each side. Each routed segment of the named nets in the
final DEF is clipped to every window, and the covered length is summed without overlaps.

    $PYTHON_EXE scripts/drc_windows.py DRC_FOLDER FINAL_DEF NET...
"""
import glob
import re
import sys

import klayout.db as db

VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
SHRINK_UM = 0.1


def windows(folder):
    boxes = []
    files = glob.glob(folder + "/window*.gds")
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            print(f"window {path}: no vias, not counted")
            continue
        boxes.append((box.left + SHRINK_UM, box.bottom + SHRINK_UM,
                      box.right - SHRINK_UM, box.top - SHRINK_UM))
    return boxes


def segments(def_path, nets):
    found = {net: [] for net in nets}
    unit = None
    current = None
    in_nets = False
    route = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
                       r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            in_nets = line.startswith("NETS")
        if line.startswith("END NETS"):
            in_nets = False
        if not in_nets:
            continue
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            current = head.group(1) if head.group(1) in found else None
        if current is None:
            continue
        match = route.search(line)
        if match:
            _layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            found[current].append((x1 / unit, y1 / unit, x2 / unit, y2 / unit))
    if unit is None:
        sys.exit(f"drc_windows: no UNITS line in {def_path}")
    for net, segs in found.items():
        if not segs:
            sys.exit(f"drc_windows: no routed wire of {net} in {def_path}")
    return found


def clip(seg, box):
    x1, y1, x2, y2 = seg
    left, bottom, right, top = box
    if x1 == x2:
        if not left <= x1 <= right:
            return None
        low, high = sorted((y1, y2))
        start, end = max(low, bottom), min(high, top)
    else:
        if not bottom <= y1 <= top:
            return None
        low, high = sorted((x1, x2))
        start, end = max(low, left), min(high, right)
    return (start, end) if end > start else None


def covered(seg, boxes):
    total, start, end = 0.0, None, None
    for a, z in sorted(i for i in (clip(seg, box) for box in boxes) if i):
        if end is None or a > end:
            if end is not None:
                total += end - start
            start, end = a, z
        else:
            end = max(end, z)
    if end is not None:
        total += end - start
    return total


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    boxes = windows(sys.argv[1])
    nets = sys.argv[3:]
    found = segments(sys.argv[2], nets)
    print(f"windows read: {len(boxes)}")
    for net in nets:
        segs = found[net]
        length = sum(abs(s[2] - s[0]) + abs(s[3] - s[1]) for s in segs)
        inside = sum(covered(s, boxes) for s in segs)
        touched = sum(1 for box in boxes if any(clip(s, box) for s in segs))
        print(f"{net}: {length:.1f} um routed, {inside:.1f} um inside the windows, "
              f"{touched} windows")


main()
