CI run ci-1
===========

Run ci-1 is ``.ci/run`` on a clean clone of commit f8b8c86, with CI set, an empty HOME
and four threads. It is the run that the README's figures come from.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - lock, design, bench (ten runs)
     - pass, 15 of 15 bench items
     - 6.5 min
   * - mutants
     - open, 23 of 30 caught over all modules, control draw passing
     - 11 min
   * - synthesis
     - 106,094 cells, 27,785 flops, 63,778 um2 with macros
     - under 1 min
   * - floorplan
     - core 358.5 x 287.0 um, 62.9 % utilization
     - 
   * - scan
     - 16 chains of 1,735 to 1,736 flops
     - 
   * - placement
     - WNS -238.7 ps, TNS -27.4 ns, hold -40.8 ps
     - 
   * - clock tree
     - WNS -281.8 ps, TNS -708.6 ns, hold -16.9 ps
     - 
   * - routing and fill
     - WNS -308.1 ps, TNS -583.9 ns, hold -29.7 ps, no router marker, no wiring fault
     - about 25 min for the whole layout
   * - floorplan and scan check
     - pass
     - 
   * - early sign-off on the placed DEF
     - PARTIAL, with lock, placement (taps), exceptions, constrained and sdc passing
     - 7 min
   * - equivalence of the routed netlist
     - inconclusive at the budget, see below
     - one hour
   * - gate
     - failed, see below
     - 
   * - whole run
     - exit 2
     - 68 min

The routed design has 176,705 cells without fill and taps, 29.5 % of them SLVT. Most of
the growth over synthesis is hold buffers and the clock tree.

Route-stage check
-----------------

The route stage's own setup check first reported 28,098 unconstrained endpoints, all of
them clock-gate SE and scan SI pins, because the flow leaves ``scan_en`` free so that
hold repair sees the shift paths. The stage now holds ``scan_en`` low for that check, as
the functional mode does, and the same check on this run's database reports none
(commit 98c9e22).

The CI gate was first run on the routed design of the first route, before
``signoff/pending`` existed, and failed as it must:

::

    ci: setup slack FAILED (-425.6 ps)
    ci: hold slack FAILED (-43.9 ps)
    ci: unrouted nets passed (0 wiring faults)
    ci: router DRC passed (0 markers)
    ci: constrained endpoints FAILED (no timing setup report)
    ci: early FAILED (not run)
    ci: equivalence FAILED (not run)
    2 passed, 5 failed

Gate
----

The gate failed the run on three lines:

::

    ci: constrained endpoints FAILED (28099 report lines)
    ci: early FAILED (not run)
    ci: equivalence FAILED (not run)

The first is the route-stage check above. The other two were a fault of the Makefile,
whose status files also caught the output of the early sign-off and the equivalence
check, so that the gate found no single word in them. The early sign-off had passed
and the equivalence check had failed. Both faults are mended (commits 98c9e22 and the
Makefile change after d287b0d). Run on this run's reports with the mended status files
and the route-stage check of commit 98c9e22, the gate passes with the open items of
``signoff/pending``:

::

    ci: setup slack open, listed as arnstadt_nat:slack (-308.1 ps)
    ci: hold slack open, listed as arnstadt_nat:slack (-29.7 ps)
    ci: unrouted nets passed (0 wiring faults)
    ci: router DRC passed (0 markers)
    ci: constrained endpoints passed (0 report lines)
    ci: early passed (done)
    ci: equivalence open, listed as equivalence (see its log)
    7 passed, 0 failed

Equivalence
-----------

The proof of the routed netlist against the RTL did not finish in the first route's run
(inconclusive after 43 minutes, 528 registers without a partner, APB read data
undecided). That run's RTL had changed under the flow, so we ran the same job on the
netlists of this run, whose RTL matches:

.. list-table::
   :header-rows: 1

   * - netlist
     - clock gates
     - result
   * - synthesis
     - 105
     - equivalent, 25 s
   * - placement (scan stitched, repaired)
     - 105
     - equivalent, under 1 min
   * - clock tree
     - 323
     - not finished after 5 min, stopped
   * - routing
     - 323
     - inconclusive after one hour, 730 registers without a partner

The clock tree step clones clock gates next to their registers, which took 105 gates to
323, and the proof slows down from that step on. Not tried yet: building the tree
without cloning, or giving the check the cloned gates' pairing.

Run ci-2
--------

Run ci-2 is the same on commit 74daa6c. It passed its gate in 29 minutes: bench (eleven
runs) and lock passed, mutants stayed open at 25 of 30, the early sign-off passed, and
the routed design had no router marker and no wiring fault. Setup was worse than in
ci-1 after routing (-629 ps, TNS -1,998 ns, hold -89 ps) although placement was better (-207 ps). The
worst routed path runs from a park request register to the park macro's write data:

::

    u_frag.u_park.g_request[1].data_reg[243] -> u_frag.u_park.u_ram[1].u_ram/wd_in[243]
    slack -638.8

The equivalence check did not run: the early sign-off and the equivalence check ran
side by side and both restamped the synthesis stage, and one stamp's rename failed
(``mv: cannot stat 'build/flow/synth.hash.new'``). The gate took the failure for the
listed open item. The two now run one after the other. Not yet run: a CI run of that
change.
