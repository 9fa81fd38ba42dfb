"""Clock trunk check: the routed trunk of the core clock against the plan.

Reads the final DEF and the list of trunk nets that the clock tree stage writes. It fails
unless
- each trunk net carries the trunk's routing rule, clock_trunk;
- that rule gives M6 and M7 at least double the minimum width and spacing, 0.064 um each
  (the kit's next legal width above the minimum is 0.160 um);
- below M6 the trunk has wire only where it reaches its pins: each net has at most JOG_UM
  (default 1 um) of wire below M6 that ends farther than PIN_REACH_UM (default 8 um) from
  the placement point of a cell or the pin of a port on its net. The router makes such
  jogs of a few tenths of a micron where it changes tracks.
It prints the rule, the length on each layer net by net, the share on M6 and M7 and a PASS
or FAIL line, and exits non-zero on a miss and on any input that it cannot read.

The scan clock's route from its south pin to the clock muxes takes the same rule and is
checked the same way, with its own list and NAME.

usage: python3 scripts/clock_trunk.py FINAL_DEF TRUNK_NETS [NAME]
"""

import os
import re
import sys

RULE = "clock_trunk"
TRUNK_LAYERS = ("M6", "M7")
MIN_WIDTH_UM = 0.064  # double the minimum width of M6 and M7
MIN_SPACING_UM = 0.064  # double the minimum spacing of M6 and M7


NAME = sys.argv[3] if len(sys.argv) == 4 else "clock_trunk"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def read_def(path):
    """(units per micron, rules {name: {layer: (width, spacing)}}, nets {name: text},
    places {instance: (x, y)}, ports {pin: (x, y)})."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section(text, "NONDEFAULTRULES", path), re.M | re.S):
        rules[name] = {layer: (int(width), int(spacing or 0)) for layer, width, spacing in
                       re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", body)}
    nets = {match.group(1): match.group(2) for match in
            re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS", path), re.M | re.S)}
    places = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in
              re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                          section(text, "COMPONENTS", path), re.M)}
    ports = {match.group(1): (int(match.group(2)), int(match.group(3))) for match in
             re.finditer(r"^\s*- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                         section(text, "PINS", path), re.M | re.S)}
    return int(units.group(1)), rules, nets, places, ports


def wires(body):
    """(layer, x0, y0, x1, y1) for each routed wire of a net; vias and patches are left out."""
    found = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
        words = statement.split()
        if not words or "RECT" in words:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        if len(points) < 2:
            continue
        x0, y0 = (int(value) for value in points[0])
        for x, y in points[1:]:
            x1 = x0 if x == "*" else int(x)
            y1 = y0 if y == "*" else int(y)
            found.append((words[0], x0, y0, x1, y1))
            x0, y0 = x1, y1
    return found


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: clock_trunk.py FINAL_DEF TRUNK_NETS [NAME]")
    reach_um = float(os.environ.get("PIN_REACH_UM", "8"))
    jog_um = float(os.environ.get("JOG_UM", "1"))
    try:
        names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    except OSError as error:
        fail(f"cannot read {sys.argv[2]}: {error}")
    if not names:
        fail(f"{sys.argv[2]} lists no trunk net")
    units, rules, nets, places, ports = read_def(sys.argv[1])
    reach = reach_um * units

    misses = []
    rule = rules.get(RULE)
    if rule is None:
        misses.append(f"the DEF defines no rule {RULE}")
    else:
        for layer in TRUNK_LAYERS:
            width, spacing = rule.get(layer, (0, 0))
            print(f"rule {RULE} {layer}: width {width / units:.3f} um, spacing {spacing / units:.3f} um")
            if width < MIN_WIDTH_UM * units:
                misses.append(f"{layer} width {width / units:.3f} um is under {MIN_WIDTH_UM:.3f} um")
            if spacing < MIN_SPACING_UM * units:
                misses.append(f"{layer} spacing {spacing / units:.3f} um is under {MIN_SPACING_UM:.3f} um")

    total = {}
    for name in names:
        body = nets.get(name, nets.get(name.replace("[", "\\[").replace("]", "\\]")))
        if body is None:
            misses.append(f"net {name} is not in the DEF")
            continue
        found = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        if not found or found.group(1) != RULE:
            misses.append(f"net {name} has rule {found.group(1) if found else 'none'}, not {RULE}")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        cells = [cell for cell, pin in terminals if cell != "PIN"]
        points = [places[cell] for cell in cells if cell in places]
        if len(points) != len(cells):
            misses.append(f"net {name}: {len(cells) - len(points)} of its cells have no placement")
        for cell, pin in terminals:
            if cell == "PIN":
                if pin not in ports:
                    misses.append(f"net {name}: port {pin} has no placement")
                else:
                    points.append(ports[pin])
        lengths = {}
        far = 0
        for layer, x0, y0, x1, y1 in wires(body):
            length = abs(x1 - x0) + abs(y1 - y0)
            lengths[layer] = lengths.get(layer, 0) + length
            if layer not in TRUNK_LAYERS:
                distance = max(min(abs(x - px) + abs(y - py) for px, py in points) for x, y in ((x0, y0), (x1, y1)))
                if distance > reach:
                    far += length
        if not lengths:
            misses.append(f"net {name} has no routed wire")
        for layer, length in lengths.items():
            total[layer] = total.get(layer, 0) + length
        print(f"net {name}: " + ", ".join(f"{layer} {length / units:.1f} um" for layer, length in sorted(lengths.items()))
              + (f", {far / units:.1f} um of jogs below M6 away from its pins" if far else ""))
        if far > jog_um * units:
            misses.append(f"net {name} has {far / units:.1f} um below M6 farther than {reach_um:g} um from its cells")

    length = sum(total.values())
    upper = sum(total.get(layer, 0) for layer in TRUNK_LAYERS)
    print(f"{NAME}: {len(names)} nets, {length / units:.1f} um routed, "
          f"{upper / units:.1f} um on M6 and M7 ({100 * upper / max(length, 1):.1f} %)")
    if misses:
        for miss in misses:
            print(f"  miss: {miss}")
        fail(f"{len(misses)} misses")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
