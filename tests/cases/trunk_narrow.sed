/^    - clock_trunk/,/^    ;/s/+ LAYER M6 WIDTH [0-9]*/+ LAYER M6 WIDTH 32/
