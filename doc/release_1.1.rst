Arnstadt-NAT release 1.1
========================

Release 1.1 mends four defects of release 1.0 in the RTL of Arnstadt-NAT and is laid
out again with the same floorplan, outline and flow. It adds no feature. The block is
built flat in ASAP7 at 1.475 GHz (678 ps) with ``LANES`` = 2, 34 SRAM macros, memory
BIST in four groups, 16 scan chains and an APB3 register port, as in release 1.0.

Release 1.1 is given at commit 5cc5ce3. Sign-off run k15, ``make signoff`` on a clean
clone of that commit, gave SIGNOFF PASS in ``func``, ``bist`` and ``shift`` at SS, TT
and FF, and every one of the project's own checks passed after it. Unlike release 1.0,
release 1.1 has no run with the sign-off command's ``--release``: release run k14 at
commit 0f21855 was killed by the machine's memory limit, and a second one did not fit
into the time left, so the seven fault entries that only a release plants and the
release bars were not run for it.

Changes from release 1.0
------------------------

The design review's table "Defects of release 1.0" gives each case, mend and test.

.. list-table::
   :header-rows: 1

   * - defect
     - change
     - seen by the user as
   * - D1: split beats overflowed the output FIFO during a stall of ``out_ready`` of 14
       cycles or more, and descriptors were lost without a trace
     - the FIFO has 13 entries, counted in output beats, and its hold rises with the
       first stored beat
     - ``in_ready`` is low in every cycle that begins with a beat stored in the output
       FIFO (integration notes, section Throughput)
   * - D2: a list aged out by the scrubber could be released twice, and a later parked
       fragment lost
     - a visit cancels on a scrub's own change of its row in the previous cycle, and a
       waiting row is not queued again
     - every aged fragment leaves once as ``DROP_AGED``
   * - D3: a descriptor accepted in the cycle after a stall could leave 14 cycles after
       acceptance
     - no beat is accepted in a cycle that begins with a stored beat
     - at most 13 cycles for every descriptor that does not park, with ``out_ready``
       high from its acceptance on
   * - D4: an APB reset alone could tear a core register write
     - core register writes take their strobe from core flops alone, and the APB
       transfer logic takes a registered copy of the core's reset
     - a write lands whole or not at all; an access set up while ``core_rst_n`` is low
       is carried out if it rises within one ``apb_clk`` cycle after the setup phase
       begins, and ends with ``apb_pslverr`` after four wait states if it rises more
       than two cycles after (interface, section Resets)

The clock tree step upsizes buffers below clock gates whose output edge is slower than
40 ps at SS (record "Mended RTL of release 1.1"). The sign-off configuration's reset
entries name the flops that each reset may reach, and the outline check judges
utilization at RTL freeze on release 1.0's floorplan.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - 5cc5ce3 (RTL of 3e54733, flow of 48c1bc6)
   * - release run
     - k15, ``make signoff THREADS=8 SIGNOFF_JOBS=12`` on a clean clone of the release
       commit (record "Sign-off runs k14 and k15")
   * - verdict
     - SIGNOFF PASS: 31 checks pass, none fails, three do not apply (frozen, antenna, levels); faults catches the 10 entries planted without ``--release``; record finds all 19 figures within the window (21 of 21 items)
   * - run time
     - 198 minutes for the whole ``make signoff``: the flow to GDS, 137 for the sign-off
       command (12 jobs), then our scripts
   * - figure record
     - ``runs/signoff.csv`` written by run f1 (``--record`` with ``--only`` on the
       checks whose figures moved) at commit 0f21855; k15 compared against it
   * - tests after run f1
     - d0dcf01 and 5cc5ce3 add revisit cases to the bench run ``ageing`` for a survivor
       of the mutant check (runs b12 and k15); the RTL, flow and constraints are f1's
   * - release 1.0
     - ``make release-1.0`` builds commit ddbb7e3 in ``build/release-1.0`` with its own
       RTL, flow and constraints
   * - die
     - 363.47 x 291.60 um (105,990 um2), core 359.15 x 287.28 um, as release 1.0
   * - hand-off
     - the RTL, the flow, the routed GDS with the macros merged (``make gds``), the views
       (``make views``), the scan chain list (``handoff/scan_chains.rpt``), the BIST
       group plan and the integration notes

Targets
-------

The figures are the sign-off command's in run k15 unless marked "own" (our
scripts, after the command in the same run).

Release 1.0's figures (run k13) stand beside them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 1.0
   * - descriptors per cycle, unfragmented and all fragments
     - at least 2.0 and 1.5
     - 2.000 and 1.683
     - 2.000 and 1.683
   * - latency of a descriptor that does not park
     - at most 13 cycles
     - 13, also straight after a stall
     - 13, judged only from a drained block
   * - BIST of all 34 macros
     - under 12,000 cycles, at most 4 groups
     - 10,608 cycles, 4 groups
     - 10,608 cycles, 4 groups
   * - die area
     - at most 105,990 um2
     - 105,989 um2
     - 105,989 um2
   * - setup and hold slack, every mode and corner
     - 0 ps
     - setup +22.8 ps at SS, hold +7.7 ps at FF
     - setup +7.6 ps, hold +7.1 ps
   * - slew
     - 0.32 ns
     - 0.243 ns at SS
     - 0.248 ns
   * - static IR drop, ``func``
     - at most 3 %
     - 0.93 % on VDD and 0.73 % on VSS
     - 1.12 % on VDD, 0.74 % on VSS
   * - static IR drop, each BIST group (own)
     - at most 3 %
     - 1.61 to 1.63 % on VDD, 1.04 % on VSS
     - 1.43 to 1.45 % on VDD, 0.86 % on VSS
   * - core clock insertion and skew, ``func`` and ``bist`` (own)
     - at most 380 and 60 ps
     - 378.1 and 33.7 ps at SS
     - 379.7 and 23.5 ps
   * - SLVT share of cells (own)
     - at most 25 %
     - 16.1 %
     - 17.5 %
   * - utilization at RTL freeze (own)
     - 63 %
     - 62.99 % (release 1.0's floorplan); the mended RTL's floorplan 63.19 %, reported
     - 62.99 %
   * - scan chains (own)
     - 16, within 10 %
     - 16 of 1,789 flops
     - 16 of 1,755 and 1,756 flops
   * - coverage, lines and branches
     - at least 90 %
     - 99.66 % and 99.61 %
     - 99.66 % and 99.42 %
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 27 of 30, 20 of 20 in control logic, one more proved equivalent (survivor 5
       open)
     - 29 of 30, 20 of 20
   * - power at TT, sustained workload
     - (reported)
     - 323.5 mW
     - 320.8 mW
   * - size
     - about 82,000 cells
     - 108,670 cells, 33 % over the estimate
     - 107,225 cells

Open items
----------

- No ``--release`` run: the seven fault entries that only a release plants, and the
  release bars, were last run for release 1.0 (k13).
- Mutant 5 of the sign-off's draw (the scrubber's third revisit place) survived k15.
  Commit b56e4bd extends the bench case that should catch it; no sign-off mutant check
  has judged that commit.
- ``runs/signoff.csv`` holds run f1's figures for the checks that it ran and release
  1.0's for the endpoint and exception figures.
- Insertion has 1.9 ps to spare, setup 22.8 ps and hold 7.7 ps.
- The mended RTL's floorplan holds 63.19 % utilization on the frozen outline; the 63 % of
  the specification holds at RTL freeze.
- The output FIFO has no guard against a push into a full FIFO; its depth is derived so
  that none arrives.
- The crossing check shows the reset path of D4 only in ``shift``.
- The hand-off SDC files source the sign-off command's SDC library for the mean clock
  arrival, and the timing models cover ``func`` only.
- The sign-off's DRC covers 222 of the die's 1,110 windows, its LVS traces metal to
  the cells' pins, and paths through the memories are timed on their typical views.
- ``LANES`` = 1 is not built, and elaboration stops at any value but 2.
- The clock trunk is 0.160 um wide, since the kit forbids the plan's double width.
