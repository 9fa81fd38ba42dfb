Release run k11
===============

Run k11 is the first release run of the block: ``make signoff`` with the sign-off
command's ``--release`` on a clean clone of commit 1d52b20. It judged every check of the
command, planted all 17 fault entries (seven of them only in a release run), and
compared the main figures with ``runs/signoff.csv``. The commit adds two things to run
k10's head: the scan chain list as a committed hand-off file, which the rebuilt check
compares with the one that the run traces, and an empty pending list.

The verdict is SIGNOFF FAIL. 29 checks passed, the four that had no verdict in k10
among them, and two failed: faults (16 of 17 entries caught) and record (four figures
missing from ``runs/signoff.csv``). The block is therefore not released, and the closure
still lacks one whole run with SIGNOFF PASS.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a clean clone,
started at 08:37 and ended at 12:22. The flow from synthesis to GDS took 5 minutes
and gave the same final DEF and netlist as runs t16 and k10, byte for byte. The command
took 172 minutes, the last 59 of them for the fault entries, and our own scripts 49
minutes, beside the rerun of four checks for the record (below).
A first start with ``--release --record`` stopped at once: a release compares the
figures with the record and cannot write it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 1500 s
    PASS  equiv        6 of 6 items passed, 1543 s
    PASS  lvs          7 of 7 items passed, 2143 s
    PASS  electrical   19 of 19 items passed, 2197 s
    PASS  slack        63 of 63 items passed, 2209 s
    PASS  drc          3 of 3 items passed, 2403 s
    PASS  mutants      2 of 2 items passed, 2498 s
    PASS  ir           2 of 2 items passed, 5977 s
    PASS  exceptions   3 of 3 items passed, 6342 s
    PASS  clocks       21 of 21 items passed, 6345 s
    PASS  constrained  26 of 26 items passed, 6345 s
    PASS  sdc          31 of 31 items passed, 6347 s
    PASS  routing      6 of 6 items passed, 6757 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  faults       16 of 17 items passed, 3529 s
            fail clock_tree_slow_buffers: the command exited with 2 and did not print
            'FAIL clock_tree func: insertion at most 380 ps and skew at most 60 ps'
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
            excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL arnstadt_nat (not signed off): 29 passed; failed: faults, record;
            not applicable: frozen, antenna, levels

The lines above are an excerpt. The other passing checks are size, placement,
structure, design, grid, crossings, coverage, gatesim, macros, parasitics, corners and
power.

The shift audit
---------------

With patience 6 the time-out of each timing audit is 120 minutes. The three audits at SS
started between 09:19 and 09:24 and ran side by side. Each first times every port
without the exceptions and then again with them. The shift audit had done 489 of its
1,152 ports after 31 minutes (the descriptor inputs are the slow ones), all of them after
about 40, and ended with the other two after 64 to 69 minutes, at 10:28. All four checks that read
the audits passed.

The two failures
----------------

**record.** The record of run k10 holds 15 figures. The four figures that come from the
timing audits (``timed_endpoints``, ``exceptions``, ``excepted_endpoints``,
``max_delays_ns``) were never written, since those checks had no verdict in k10. k11
gave them as 213,386 timed endpoints, 13 exceptions, 408 excepted endpoints and
10.678 ns. The other 15 figures agree with the record, the layout being the same.
From 11:39 a rerun of the four checks on k11's layout with ``--record`` (``signoff run
--only clocks,sdc,constrained,exceptions --record -j 12`` with its own output folder, run
k11r) passed all four again in 88 minutes and wrote the four figures, with the same
values, into ``runs/signoff.csv`` (commit f9af177). The record check has not compared
them in a whole run yet.

**faults.** The entry ``clock_tree_slow_buffers`` swaps the core tree's buffers for
HB1xp67 in a copy of the final DEF and expects the clock check to fail on insertion. In
the command's copy of the project, make found the DEF newer than our SPEF and extracted
it again. The new SPEF ended after 7,057,611 of the 11,123,149 lines that the built one
has, and the timer stopped on a syntax error there, so the check crashed instead of
failing. We did not find why the write stopped short. The 17 copies shared the disk at
the time, and the entry ``ir_bist_one_bump``, which extracted its SPEF again later, got
a whole one. Commit 46085f2 touches the SPEF after planting in both entries, so that
make keeps the built one. Run by hand on k11's files (the damaged DEF with the built
SPEF), the check prints its FAIL line: insertion 1,151.5 ps and skew 347.5 ps at TT. The
fault check itself has not run again.

*Correction, from the record "Release run k12":* the figures above were first given at
SS; they are TT's (1,705.6 ps and 525.0 ps at SS). The cause was not make finding the
DEF newer than our SPEF: in a whole run our SPEF does not exist yet when the faults are
planted, since our scripts run after the command, so make extracted it for the first
time, from the damaged DEF. The mend of 46085f2 then failed in k12, whose copy had no
SPEF to touch.

The other 16 entries were caught: the six other release entries (IR with one bump,
netlist BIST with two macros' fail bits traded, and the review hazards R1, R5 and R8 as
RTL patches, among them) and the ten that run in any whole run.

Worst paths
-----------

The layout is k10's, and the worst paths are the same.

Worst setup paths at SS (``func``; ``bist`` is the same)::

    +7.6 ps   in_data[327] -> u_input.r0_data_reg[327]
    +12.1 ps  u_frag.u_window.state[9][0] -> u_frag.u_window.free_word[1][5]
    +19.5 ps  in_data[88] -> u_input.r0_data_reg[88]
    +19.9 ps  u_frag.u_window.state[10][0] -> u_frag.u_release.pushed_count[1]
    +21.7 ps  in_data[225] -> u_input.r0_data_reg[225]

Worst hold paths at FF (``func``)::

    +7.1 ps   apb_paddr[8] -> u_regs.u_slave.request_addr[6]
    +7.7 ps   apb_pwdata[10] -> u_regs.u_slave.request_wdata[10]
    +7.7 ps   scan_in[15] -> u_regs.u_slave.request_addr[6]
    +7.8 ps   apb_paddr[11] -> u_regs.u_slave.request_addr[9]
    +8.1 ps   apb_pwdata[12] -> u_regs.u_slave.request_wdata[12]

In ``shift`` the worst setup is +1,146.7 ps at SS (``core_rst_n`` to ``apb_pslverr``),
and the worst hold +7.2 ps at FF (``u_frag.u_release.list_fill[0]`` to
``u_frag.p2_desc[429]``) and +18.2 ps at SS (``apb_pwdata[10]``).

Own scripts
-----------

``make signoff`` ran our scripts after the command, on the same layout. All passed, with
the same figures as in k10, and the IR script's ``shift`` case ran in a whole run for the
first time.

.. list-table::
   :header-rows: 1

   * - check
     - k11
   * - insertion, ``func`` and ``bist``, SS / TT / FF
     - 379.7 / 292.3 / 244.7 ps
   * - register skew, SS / TT / FF
     - 23.5 / 20.1 / 20.9 ps
   * - insertion in ``shift`` at SS (not bound)
     - 445.7 ps, 132.9 ps of it from ``scan_clk`` to the mux
   * - trunk and scan clock route on M6 and M7
     - 244.0 of 244.4 um, and 352.4 of 354.1 um
   * - SLVT share
     - 17.5 %
   * - utilization, aspect
     - 62.99 %, 1.2501:1
   * - collar depth
     - 1
   * - chains
     - 16 of 1,755 and 1,756 flops, traced as listed
   * - IR per BIST group, VDD / VSS
     - 1.43 to 1.45 % / 0.86 %; 1.49 % / 0.86 % with every memory active; 0.10 % / 0.06 %
       in ``shift``
   * - scan shift, netlist BIST (34 faults), reset check
     - pass: 16 chains shift; BIST passes clean and names each of the 34 planted faults;
       all three reset orders

CI trial
--------

``.ci/run`` on a clean clone of 46085f2 with an empty HOME, four threads, passed all 12
items of its gate in 14 minutes (ci-12), with the same flow figures as k11::

    ci: setup slack passed (6.2 ps)
    ci: hold slack passed (7.0 ps)
    ci: slew and load limits passed (0 pins over)
    ci: router DRC passed (0 markers)
    ci: equivalence passed (done)
    12 passed, 0 failed

Not checked
-----------

- The fault check has not run with the fixed entry, and no run has written the four
  audit figures into the record.
- The sign-off's DRC covers the 222 windows that it drew, and its LVS traces metal to the
  cells' pins. Paths into and out of the memories are timed on their typical views.
