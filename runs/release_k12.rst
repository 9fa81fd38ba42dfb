Release run k12
===============

Run k12 is the second release run of the block: ``make signoff`` with the sign-off
command's ``--release`` on a clean clone of commit 0433ee0. The commit adds two mends to
the head of release run k11: the fault entries that read our SPEF touch it after planting
(46085f2), and ``runs/signoff.csv`` holds the four figures of the timing audits (f9af177,
from rerun k11r). Its pending list is empty.

The verdict is SIGNOFF FAIL. 30 checks passed, record among them, and one failed:
faults, with 15 of 17 entries caught and two entries whose build step failed. The block
is therefore not released, and the closure still lacks one whole run with SIGNOFF PASS.
Our own scripts all passed after the command.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release`` in a clean clone under
the work folder, started at 13:36 and ended at 16:26. The flow from synthesis to GDS
took 5 minutes and gave the same final DEF and netlist as runs t16, k10 and k11, byte
for byte. The command took 127 minutes, the last 25 of them for the fault entries, and
our own scripts 37 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 847 s
    PASS  bench        17 of 17 items passed, 1373 s
    PASS  lvs          7 of 7 items passed, 1914 s
    PASS  electrical   19 of 19 items passed, 2004 s
    PASS  slack        63 of 63 items passed, 2020 s
    PASS  mutants      2 of 2 items passed, 2512 s
    PASS  drc          3 of 3 items passed, 2521 s
    PASS  ir           2 of 2 items passed, 5561 s
    PASS  exceptions   3 of 3 items passed, 6027 s
    PASS  constrained  26 of 26 items passed, 6029 s
    PASS  clocks       21 of 21 items passed, 6029 s
    PASS  sdc          31 of 31 items passed, 6030 s
    PASS  routing      6 of 6 items passed, 6126 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR faults       15 of 17 items passed, 1496 s
            error clock_tree_slow_buffers: the fault's build failed, which is no catch
            (...): touch: cannot touch 'build/flow/own/final.spef': No such file or directory
            error ir_bist_one_bump: the fault's build failed, which is no catch
            (...): touch: cannot touch 'build/flow/own/final.spef': No such file or directory
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL arnstadt_nat (not signed off): 30 passed; failed: faults; not applicable:
            frozen, antenna, levels

The lines above are an excerpt. The other passing checks are size, placement,
structure, design, grid, crossings, macros, coverage, rtl, parasitics, corners, gatesim
and power. The figures line of the run::

    bench_cycles=7929 bench_latency_cycles=13 bench_desc_per_cycle=2
    bench_frag_desc_per_cycle=1.683 bench_bist_cycles=10608 bench_bist_groups=4
    synth_cells=1.0722e+05 die_area_um2=1.0599e+05 core_area_um2=41698
    cell_area_um2=21152 wire_length_um=2.1459e+06 power_mw=320.83 period_ns=0.678
    setup_slack_ns=0.007566 hold_slack_ns=0.007134 timed_endpoints=2.1339e+05
    exceptions=13 excepted_endpoints=408 max_delays_ns=10.678

The record check passed 21 of 21 items (19 figures compared with ``runs/signoff.csv``
and two items that find no figure missing), the four
figures that rerun k11r wrote among them. The timing audits at SS ran side by side and
ended between 5,561 and 6,030 seconds into the command, inside the 120-minute time-out
that patience 6 gives.

The failure
-----------

Our SPEF (``build/flow/own/final.spef``) is made by our own scripts, which ``make
signoff`` runs after the command. When a whole run plants the faults, that file does not
exist yet, so the command's copy of the project has none. The two fault entries that read
it, ``clock_tree_slow_buffers`` and ``ir_bist_one_bump``, end their build step with
``touch build/flow/own/final.spef`` (commit 46085f2), and ``touch`` without ``-c`` of a
missing file in a missing folder fails, so the build failed, which the command counts as
no catch.

This also corrects what the record "Release run k11" says of that run's crash. In k11
the entry had no touch, found no SPEF, and ``make clock-tree`` extracted one from the
damaged DEF. That SPEF ended after 7.1 of 11.1 million lines. The copy's file times were
not the cause, as the commit message of 46085f2 says; the SPEF was missing. Extracted on
its own (in k12h, four threads), the damaged DEF gives a whole SPEF of 11,552,432 lines,
so the damaged DEF does not explain the short file either, and why k11's copy wrote one
is still unknown. With the mend the extraction is part of the build step, where a failure
would show as a failed build rather than as a check that crashed. The check
by hand on k11's files had our SPEF from k11's own scripts at hand, so it did not see the
case of a whole run. Its figures were also given at the wrong corner there: 1,151.5 ps of
insertion and 347.5 ps of skew are TT's; at SS they are 1,705.6 ps and 525.0 ps.

The mend
--------

Commit 47e34ba makes both entries extract our SPEF from the built DEF first (``make
build/flow/own/final.spef``), then plant the fault, then touch the SPEF, so that make
does not extract it again from the damaged DEF. The sign-off command refuses
``--release`` together with ``--only`` ("a release runs every check: drop --only"), so the two release entries cannot be planted by
the command outside a whole run. We ran each entry's build step and command by hand in a
copy of the project and its build without ``build/flow/own`` (as a release run's copy
has it), run k12h:

- ``clock_tree_slow_buffers``: the build extracted the SPEF in about two minutes and
  planted the fault; ``make clock-tree`` exited with status 2 and printed ``FAIL
  clock_tree func: insertion at most 380 ps and skew at most 60 ps, 6 misses``
  (insertion 1,705.6 ps at SS, 1,151.5 ps at TT, 845.6 ps at FF).
- ``ir_bist_one_bump``: the build extracted the SPEF and put the one-bump table in place
  of the bump plan; ``make ir-bist`` exited with status 2 and printed ``FAIL ir_bist: 12
  rails over 3 %`` (172.7 % on VDD with every memory active, 7.07 % in ``shift``).

To see the entries planted by the command itself, trial k12t ran ``signoff run
signoff/arnstadt_nat.toml --only faults -j 12`` with its own output folder, at commit
c123e06 (the mend and the SPEF guard) in a clone holding k12's flow folder without our
SPEF, and with the two entries' ``release = true`` lines commented out in the working
copy of the configuration, since the command plants release entries only in a whole
release run. It took 48 minutes for 12 entries::

    FAIL  faults       12 of 14 items passed, 2859 s
            fail pending/clock_tree_slow_buffers: nothing fails under the pending row
            arnstadt_nat:faults:clock_tree_slow_buffers: remove the row
            fail pending/ir_bist_one_bump: nothing fails under the pending row
            arnstadt_nat:faults:ir_bist_one_bump: remove the row
            note: 5 faults are planted only at a release
            note: the project is over 3 GB, so its copies lack 45 built files of over 1 MB;
            a fault's needs = [paths] adds some

All 12 entries were caught, the two mended ones among them: in the command's copies the
build extracted our SPEF (which passed the new guard), and the checks printed ``FAIL
clock_tree func: insertion at most 380 ps and skew at most 60 ps, 6 misses`` and ``FAIL
ir_bist: 12 rails over 3 %``. The two failed items are the pending rows of k12, which
this trial made stale. The trial is no sign-off: its configuration was edited, and the
other five release entries were not planted. The pending rows stay until a whole release
run judges the committed entries.

Worst paths
-----------

The layout is k10's, and the worst paths are the same. From the command's timing tables
(``sta.tsv``) of k12.

Worst setup paths at SS (``func``; ``bist`` is the same)::

    +7.6 ps   in_data[327] -> u_input.r0_data_reg[327]
    +12.1 ps  u_frag.u_window.state[9][0] -> u_frag.u_window.free_word[1][5]
    +19.5 ps  in_data[88] -> u_input.r0_data_reg[88]
    +19.9 ps  u_frag.u_window.state[10][0] -> u_frag.u_release.pushed_count[1]
    +21.7 ps  in_data[225] -> u_input.r0_data_reg[225]

Worst hold paths at FF (``func``; the last four are scan inputs, SI pins)::

    +7.1 ps   apb_paddr[8] -> u_regs.u_slave.request_addr[6]
    +7.2 ps   u_frag.u_release.list_fill[0] -> u_frag.p2_desc[429]
    +7.2 ps   u_frag.p3_bank[1] -> u_frag.u_window.history_bank[2][2]
    +7.4 ps   u_frag.p1_row[15] -> u_frag.p1_row[11]
    +7.7 ps   u_frag.u_release.list_fill[1] -> u_frag.p2_desc[481]

In ``shift`` the worst setup is +1,146.7 ps at SS (``core_rst_n`` to ``apb_pslverr``),
and the worst hold +7.2 ps at FF (``u_frag.u_release.list_fill[0]`` to
``u_frag.p2_desc[429]``) and +18.2 ps at SS.

Own scripts
-----------

``make signoff`` ran our scripts after the command, on the same layout. All passed, with
the same figures as in k10 and k11.

.. list-table::
   :header-rows: 1

   * - check
     - k12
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

Clock trunk in the DRC windows
------------------------------

The drc check drew 222 windows of about 11 x 11 um, as in k10. ``scripts/drc_windows.py``
(a reading that judges nothing) takes each window as the extent of its via layers, less
0.1 um on each side, and clips the routed wires of the trunk and the scan clock route to
them::

    windows read: 222
    _032731_: 3.5 um routed, 0.0 um inside the windows, 0 windows
    clknet_0__032731_: 128.6 um routed, 90.2 um inside the windows, 11 windows
    clknet_2_0_0__032731_: 112.3 um routed, 94.5 um inside the windows, 9 windows
    scan_clk: 89.3 um routed, 2.3 um inside the windows, 1 windows
    scan_clock_band: 149.7 um routed, 73.6 um inside the windows, 7 windows
    scan_clock_roots: 115.2 um routed, 41.6 um inside the windows, 4 windows

So the deck read 184.7 of the trunk's 244.4 um and 117.5 of the scan clock route's
354.1 um (k10, read another way: 185.1 and 117.8), and the drc check passed with no
marker beyond the rules that stock blocks break. The rest of both routes lies outside
the windows and was not checked by the deck.

CI trial
--------

``.ci/run`` on a clean clone of b2f2816 (this record's first commit) with an empty HOME,
four threads, passed all 12 items of its gate in 13 minutes (ci-14), with the same flow
figures as k12::

    ci: setup slack passed (6.2 ps)
    ci: hold slack passed (7.0 ps)
    ci: slew and load limits passed (0 pins over)
    ci: router DRC passed (0 markers)
    ci: equivalence passed (done)
    12 passed, 0 failed

Not checked
-----------

- No whole release run has judged the mended entries. Run by hand (k12h) and planted by
  the command in a trial with their release flag taken out (k12t), both were caught.
- Why k11's copy wrote a short SPEF is not known. If that recurs in the extraction that
  the mended entries make, the guard of commit c123e06 stops their build, and the faults
  check fails again, now with a clear cause.
- The sign-off's DRC covers the 222 windows that it drew, and its LVS traces metal to the
  cells' pins. Paths into and out of the memories are timed on their typical views.
