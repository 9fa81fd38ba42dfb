Release run k13
===============

Run k13 is the third release run of the block and the one that gives release 1.0:
``make signoff`` with the sign-off command's ``--release`` on a clean clone of commit
ddbb7e3. That commit holds the mend of the two fault entries that failed in release run
k12 (47e34ba: they extract our SPEF before they plant), the guard that refuses a SPEF cut
short (c123e06), and an empty pending list.

The verdict is SIGNOFF PASS: 31 checks passed, none failed, and three are not
applicable (frozen, antenna, levels). The faults check caught all 17 entries, the five
that only a release plants among them. Our own scripts all passed after the command.
The block is signed off in ``func``, ``bist`` and ``shift`` at SS, TT and FF.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a clean clone under
the work folder, started at 18:20 and ended at 21:08 (exit status 0), 168 minutes in
all. The flow from synthesis to GDS took 4 minutes and gave the same final DEF and
netlist as runs k10, k11 and k12, byte for byte (final DEF md5 157c5d3e...). The command
took 130 minutes, 44 of them for the fault entries, and our own scripts 33 minutes.

::

    signoff 1.6d: arnstadt_nat (block, asap7); logs in build/signoff/arnstadt_nat
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  bench        17 of 17 items passed, 1317 s
    PASS  lvs          7 of 7 items passed, 1431 s
    PASS  coverage     4 of 4 items passed, 1578 s
    PASS  gatesim      24 of 24 items passed, 1724 s
    PASS  electrical   19 of 19 items passed, 1930 s
    PASS  slack        63 of 63 items passed, 1944 s
    PASS  corners      14 of 14 items passed, 1944 s
    PASS  power        5 of 5 items passed, 2148 s
    PASS  mutants      2 of 2 items passed, 2182 s
    PASS  drc          3 of 3 items passed, 2187 s
            note: the deck ran on 222 of the die's 1110 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2317 s
    PASS  exceptions   3 of 3 items passed, 5118 s
    PASS  constrained  26 of 26 items passed, 5120 s
    PASS  clocks       21 of 21 items passed, 5120 s
    PASS  sdc          31 of 31 items passed, 5121 s
    PASS  routing      6 of 6 items passed, 5193 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 2630 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS arnstadt_nat: 31 passed; not applicable: frozen, antenna, levels

The lines above are an excerpt of the command's output. The other passing checks are
size, placement, structure, design, grid, crossings, rtl, macros and parasitics. The
figures line of the run::

    bench_cycles=7929 bench_latency_cycles=13 bench_desc_per_cycle=2
    bench_frag_desc_per_cycle=1.683 bench_bist_cycles=10608 bench_bist_groups=4
    synth_cells=1.0722e+05 die_area_um2=1.0599e+05 core_area_um2=41698
    cell_area_um2=21152 wire_length_um=2.1459e+06 power_mw=320.83 period_ns=0.678
    setup_slack_ns=0.007566 hold_slack_ns=0.007134 timed_endpoints=2.1339e+05
    exceptions=13 excepted_endpoints=408 max_delays_ns=10.678

The record check passed 21 of 21 items: the 19 figures of ``runs/signoff.csv``, each
equal to k13's, and two items that find no figure missing on either side. A release run compares the record and does not write it, so that file held the
figures of run k10 and the four audit figures of rerun k11r, which k13 gave again (see
"Record run k13r" below). The SS timing audits ended 85 minutes into the command.

Fault entries
-------------

Each entry's text as the command gave it (``report.json``)::

    outline_wide_die            exited with 2 and printed 'FAIL outline:'
    floorplan_macro_turned      exited with 2 and printed 'in the north row faces south (R0)'
    vt_share_all_slvt           exited with 2 and printed 'FAIL vt_share: SLVT'
    clock_trunk_narrow          exited with 2 and printed 'FAIL clock_trunk:'
    clock_trunk_low             exited with 2 and printed 'FAIL clock_trunk:'
    out_valid_no_reset          exited with 2 and printed 'RESET CHECK FAIL:'
    scan_ends_on_synchronizer   exited with 2 and printed "ends on a synchronizer's first stage"
    scan_links_traded           exited with 2 and printed 'SCAN SHIFT FAIL: 2 of 16 chains'
    collar_depth_and_gates      exited with 2 and printed 'FAIL collar_depth: worst'
    chains_swapped              exited with 2 and printed 'FAIL chains:'
    netlist_bist_macros_traded  exited with 2 and printed 'NETLIST BIST FAIL: fail bits'
    bist_plan_overlap           caught by bench test=bist,seed=10 (bank 0 way 1, group 1,
                                enabled while group 0 runs)
    bist_without_drain          caught by bench test=bist,seed=10 (March started while
                                the output held and the flushed fragment had no beat)
    history_hidden              caught by bench test=workload,seed=1 (CNT_PARKED
                                reads 0x4b6, expected 0x865)
    window_claims_ignored       caught by bench test=hazards,seed=5 (CNT_PARKED reads
                                0x74, expected 0x71)
    clock_tree_slow_buffers     exited with 2 and printed 'FAIL clock_tree func: insertion
                                at most 380 ps and skew at most 60 ps'
    ir_bist_one_bump            exited with 2 and printed 'FAIL ir_bist:'

The last two are the entries that failed in their build step in k12. With the mend
they extracted our SPEF in the command's copy and were caught there.

Worst paths
-----------

The layout is k10's, and the worst paths are the same as in k12. From the command's
timing tables (``sta.tsv``) of k13.

Worst setup paths at SS (``func``; ``bist`` is the same)::

    +7.6 ps   in_data[327] -> u_input.r0_data_reg[327]
    +12.1 ps  u_frag.u_window.state[9][0] -> u_frag.u_window.free_word[1][5]
    +19.5 ps  in_data[88] -> u_input.r0_data_reg[88]
    +19.9 ps  u_frag.u_window.state[10][0] -> u_frag.u_release.pushed_count[1]
    +21.7 ps  in_data[225] -> u_input.r0_data_reg[225]

Worst hold paths at FF (``func``; ``bist`` is the same; the last four are scan inputs,
SI pins)::

    +7.1 ps   apb_paddr[8] -> u_regs.u_slave.request_addr[6]
    +7.2 ps   u_frag.u_release.list_fill[0] -> u_frag.p2_desc[429]
    +7.2 ps   u_frag.p3_bank[1] -> u_frag.u_window.history_bank[2][2]
    +7.4 ps   u_frag.p1_row[15] -> u_frag.p1_row[11]
    +7.7 ps   u_frag.u_release.list_fill[1] -> u_frag.p2_desc[481]

In ``shift`` the worst setup is +1,146.7 ps at SS (``core_rst_n`` to ``apb_pslverr``),
and the worst hold +7.2 ps at FF (``u_frag.u_release.list_fill[0]`` to
``u_frag.p2_desc[429]``) and +18.2 ps at SS. The worst slew is 0.248 ns at SS against
0.32 ns, static IR drop 1.12 % on VDD and 0.74 % on VSS, and power 320.8 mW at TT on the
workload test.

Own scripts
-----------

``make signoff`` ran our scripts after the command, on the same layout. All passed, with
the same figures as in k10, k11 and k12.

.. list-table::
   :header-rows: 1

   * - check
     - k13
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

The scan chain list that the run wrote (``build/flow/scan_chains.rpt``) equals the
committed ``handoff/scan_chains.rpt`` byte for byte.

Clock trunk in the DRC windows
------------------------------

The drc check drew the same 222 windows as in k12. ``scripts/drc_windows.py`` (a
reading that judges nothing) on k13's windows and final DEF::

    windows read: 222
    _032731_: 3.5 um routed, 0.0 um inside the windows, 0 windows
    clknet_0__032731_: 128.6 um routed, 90.2 um inside the windows, 11 windows
    clknet_2_0_0__032731_: 112.3 um routed, 94.5 um inside the windows, 9 windows
    scan_clk: 89.3 um routed, 2.3 um inside the windows, 1 windows
    scan_clock_band: 149.7 um routed, 73.6 um inside the windows, 7 windows
    scan_clock_roots: 115.2 um routed, 41.6 um inside the windows, 4 windows

The deck read 184.7 of the trunk's 244.4 um and 117.5 of the scan clock route's
354.1 um. The rest of both routes lies outside the windows and was not checked by it.

Record run k13r
---------------

A release run cannot write ``runs/signoff.csv``. To have that file written by a whole
run at the release commit, run k13r cloned ddbb7e3 afresh, built the flow to GDS
(4 minutes, final DEF md5 157c5d3e..., as k13) and ran ``signoff run
signoff/arnstadt_nat.toml -j 12 --record --out build/signoff_k13r``, from 21:25 to
23:01 (96 minutes, beside the views read-back of v13)::

    PASS  faults       10 of 10 items passed, 76 s
            note: 7 faults are planted only at a release
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS arnstadt_nat: 30 passed; not applicable: frozen, antenna, levels, record

The file it wrote equals the committed ``runs/signoff.csv`` byte for byte, so the
record that k13 compared is the one that a whole run at the release commit writes. The
other checks gave k13's figures. k13r is no release run: it planted only the ten
entries that are not kept for a release, and it compared no record.

CI trial
--------

``.ci/run`` on a clean clone of 3a47b9c (this record's first commit) with an empty HOME,
four threads, passed all 12 items of its gate in 12 minutes (ci-16), with the same flow
figures as before::

    ci: setup slack passed (6.2 ps)
    ci: hold slack passed (7.0 ps)
    ci: slew and load limits passed (0 pins over)
    ci: router DRC passed (0 markers)
    ci: equivalence passed (done)
    12 passed, 0 failed

Not checked
-----------

- The sign-off's DRC covers the 222 windows that it drew, not the whole die, and its
  LVS traces metal to the cells' pins and extracts no device.
- Paths into and out of the memories are timed on their typical views, so their slack,
  power and IR figures are estimates.
- Why k11's fault copy wrote a short SPEF is still not known. In k13 the guard of
  commit c123e06 passed in both entries that extract it.
- ``runs/signoff.csv`` was not written by this run (a release run only compares it); run
  k13r wrote it at the same commit, equal byte for byte to the committed file.
