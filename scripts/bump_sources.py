#!/usr/bin/env python3
import re
import sys

BUMP_PITCH = 40.0       # per rail, in x and y
PAD = 16.0              # pad width over the straps
STRAP = 1.6             # M9 strap width
POINTS = (-6.0, 0.0, 6.0)

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
straps = {"VDD": set(), "VSS": set()}
section = re.search(r"SPECIALNETS.*?END SPECIALNETS", text, re.S).group(0)
for net_text in section.split("\n    - ")[1:]:
    net = net_text.split()[0]
    if net not in straps:
        continue
    for width, x0, y0, x1, y1 in re.findall(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net_text):
        straps[net].add(float(x0) / units)

# One bump column per rail every BUMP_PITCH, on the first strap from its place on, whatever
# the strap pitch. VSS columns start a quarter pitch after VDD's, and VSS rows half a pitch.
def bump_columns(columns, start):
    chosen = []
    target = start
    while True:
        ahead = [column for column in columns if column >= target - 1e-6]
        if not ahead:
            return chosen
        chosen.append(ahead[0])
        target = ahead[0] + BUMP_PITCH

first = min(straps["VDD"])
print("[power.sources]")
for index, net in enumerate(("VDD", "VSS")):
    columns = sorted(straps[net])
    offset = index * BUMP_PITCH / 2
    print(f"{net} = [")
    for column in bump_columns(columns, first + index * BUMP_PITCH / 4):
        y = BUMP_PITCH / 2 + offset
        while y < die[3] - PAD / 2:
            # The pad is centred between this strap and the next one when both fit under it.
            following = [other for other in columns if column < other <= column + PAD - STRAP]
            centre = (column + following[0]) / 2 if following else column
            under = [other for other in columns if abs(other - centre) <= (PAD - STRAP) / 2]
            for strap in under:
                bump = ", ".join(f'["M9", {strap:.3f}, {y + step:.3f}]' for step in POINTS)
                print(f"    {bump},")
            y += BUMP_PITCH
    print("]")
