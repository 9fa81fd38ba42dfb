"""Clock-to-output of each output in the hand-off timing models, one line per model.

A reading, not a check: for every output pin it takes the first entry (the smallest load)
of the rising clock-to-output table and prints out_valid's, the fastest and the slowest.
With one corner a session the three models differ as the corners do; a fast model with
the slow corner's figures would show here.

    python3 scripts/liberty_clock_to_output.py build/flow/views/arnstadt_nat_{SS,TT,FF}.lib
"""
import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\) \{\s*direction : output;(.*?)\n    \}\n', re.S)
ARC = re.compile(r'timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*'
                 r'values\("([^,"]+)')

if len(sys.argv) < 2:
    sys.exit(__doc__)
for path in sys.argv[1:]:
    figures = {}
    for pin in PIN.finditer(open(path).read()):
        arc = ARC.search(pin.group(2))
        if arc:
            figures[pin.group(1)] = float(arc.group(1))
    if "out_valid" not in figures:
        sys.exit(f"liberty_clock_to_output: no clock-to-output arc of out_valid in {path}")
    print(f"{path}: {len(figures)} outputs, clock-to-output at the smallest load: out_valid "
          f"{figures['out_valid']:.1f} ps, fastest {min(figures.values()):.1f} ps, "
          f"slowest {max(figures.values()):.1f} ps")
