Arnstadt-NAT release 1.0
========================

Release 1.0 is the first hand-off of Arnstadt-NAT, the fragment-aware address
rewriter of the carrier-grade NAT ASIC. The block is built flat in ASAP7 at
1.475 GHz (678 ps) with ``LANES`` = 2. It holds 34 SRAM macros (32 for the fragment
context table, two for the park buffer), memory BIST in four groups, 16 scan chains
and an APB3 register port.

**Release 1.0 is not given yet.** Its two release runs each failed the sign-off
command's faults check, which judges the project's own fault entries, not the design
(see Open items). Until a release run gives SIGNOFF PASS, the commits below are
candidates only.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - latest candidate
     - 0433ee0
   * - release run
     - k12, ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` on a clean
       clone of the candidate (record "Release run k12")
   * - verdict
     - SIGNOFF FAIL: 30 checks pass, record among them; faults fails (15 of 17 entries
       caught, two failed in their build step); our own scripts all pass
   * - run time
     - 5 minutes of flow, 127 minutes for the sign-off command, 37 minutes for our
       scripts
   * - earlier candidate
     - 1d52b20, release run k11: 29 checks pass, faults and record fail (record "Release
       run k11")
   * - die
     - 363.47 x 291.60 um (105,990 um2), core 359.15 x 287.28 um
   * - hand-off
     - the RTL, the flow, the routed GDS with the macros merged (``make gds``), the views
       (``make views``: LEF, Liberty and SPEF at SS, TT and FF, the netlist, an SDC for
       each mode), the scan chain list (``handoff/scan_chains.rpt``), the BIST group plan
       and the integration notes

Targets
-------

The figures are the sign-off command's in run k12 unless marked "own" (our scripts,
after the command in the same run). Run k11 gave the same figures on the same layout.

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

- The faults check caught 15 of its 17 entries in k12. ``clock_tree_slow_buffers`` and
  ``ir_bist_one_bump`` touched our SPEF in their build step, and a whole run makes that
  file only after the command. Commit 47e34ba makes both extract it first; run by hand in
  a copy without it (k12h), and planted by the command in a faults-only trial with their
  release flag taken out (k12t), both were caught. The command plants these entries only
  in a whole release run, so none has judged the mend.
- Insertion has 0.3 ps to spare, setup 7.6 ps and hold 7.1 ps.
- The hand-off SDC files source the sign-off command's SDC library for the mean clock
  arrival, and the timing models cover ``func`` only.
- The sign-off's DRC covers 222 of the die's 1,110 windows, its LVS traces metal to the
  cells' pins, and paths through the memories are timed on their typical views.
- ``LANES`` = 1 is not built, and elaboration stops at any value but 2.
- The clock trunk is 0.160 um wide, since the kit forbids the plan's double width.
