Arnstadt-NAT release 1.0
========================

Release 1.0 is the first hand-off of Arnstadt-NAT, the fragment-aware address
rewriter of the carrier-grade NAT ASIC. The block is built flat in ASAP7 at
1.475 GHz (678 ps) with ``LANES`` = 2. It holds 34 SRAM macros (32 for the fragment
context table, two for the park buffer), memory BIST in four groups, 16 scan chains
and an APB3 register port.

Release 1.0 is given at commit ddbb7e3. Release run k13, ``make signoff`` with the
sign-off command's ``--release`` on a clean clone of that commit, gave SIGNOFF PASS in
``func``, ``bist`` and ``shift`` at SS, TT and FF, and every one of the project's own
checks passed after it.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - ddbb7e3
   * - release run
     - k13, ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` on a clean
       clone of the release commit (record "Release run k13")
   * - verdict
     - SIGNOFF PASS: 31 checks pass, none fails, three do not apply (frozen, antenna,
       levels); faults catches 17 of 17 entries, record finds all 19 figures equal (21 of 21 items);
       our own scripts all pass
   * - run time
     - 168 minutes: 4 of flow, 130 for the sign-off command (44 of them for the fault
       entries), 33 for our scripts
   * - earlier candidates
     - 1d52b20 (release run k11: faults and record fail) and 0433ee0 (release run k12:
       faults fails on two entries of ours, mended in 47e34ba); records "Release run
       k11" and "Release run k12"
   * - die
     - 363.47 x 291.60 um (105,990 um2), core 359.15 x 287.28 um
   * - hand-off
     - the RTL, the flow, the routed GDS with the macros merged (``make gds``), the views
       (``make views``: LEF, Liberty and SPEF at SS, TT and FF, the netlist, an SDC for
       each mode), the scan chain list (``handoff/scan_chains.rpt``), the BIST group plan
       and the integration notes

Targets
-------

The figures are the sign-off command's in release run k13 unless marked "own" (our
scripts, after the command in the same run). Runs k10 to k12 gave the same figures on
the same layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - descriptors per cycle, unfragmented and all fragments
     - at least 2.0 and 1.5
     - 2.000 and 1.683
   * - latency of a descriptor that does not park
     - at most 13 cycles
     - 13
   * - BIST of all 34 macros
     - under 12,000 cycles, at most 4 groups
     - 10,608 cycles, 4 groups
   * - die area
     - at most 105,990 um2
     - 105,989 um2
   * - setup and hold slack, every mode and corner
     - 0 ps
     - setup +7.6 ps at SS, hold +7.1 ps at FF; in ``shift`` +1,146.7 and +7.2 ps
   * - slew
     - 0.32 ns
     - 0.248 ns at SS
   * - static IR drop, ``func``
     - at most 3 %
     - 1.12 % on VDD, 0.74 % on VSS
   * - static IR drop, each BIST group (own)
     - at most 3 %
     - 1.43 to 1.45 % on VDD, 0.86 % on VSS; 0.10 % and 0.06 % in ``shift``
   * - core clock insertion and skew, ``func`` and ``bist`` (own)
     - at most 380 and 60 ps
     - 379.7 and 23.5 ps at SS
   * - SLVT share of cells (own)
     - at most 25 %
     - 17.5 %
   * - scan chains (own)
     - 16, within 10 %
     - 16 of 1,755 and 1,756 flops, shifting in the routed netlist
   * - coverage, lines and branches
     - at least 90 %
     - 99.66 % and 99.42 %
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 20 of 20
   * - power at TT, sustained workload
     - (reported)
     - 320.8 mW
   * - size
     - about 82,000 cells
     - 107,225 cells, 31 % over the estimate

Open items
----------

- A release run compares ``runs/signoff.csv`` and cannot write it. Run k13r, a whole
  sign-off run with ``--record`` at the release commit, wrote it equal byte for byte to
  the committed file, and k13 found all 19 figures equal.
- Insertion has 0.3 ps to spare, setup 7.6 ps and hold 7.1 ps.
- The hand-off SDC files source the sign-off command's SDC library for the mean clock
  arrival, and the timing models cover ``func`` only.
- The sign-off's DRC covers 222 of the die's 1,110 windows, its LVS traces metal to the
  cells' pins, and paths through the memories are timed on their typical views.
- ``LANES`` = 1 is not built, and elaboration stops at any value but 2.
- The clock trunk is 0.160 um wide, since the kit forbids the plan's double width.
