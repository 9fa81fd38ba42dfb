Closure at the frozen outline, run k10
======================================

Run k10 closes the block at the frozen outline with the outline goal in the limits. Four
changes came before it.

- The limits hold a goal on ``die_area_um2`` (at most 105,990 um2, the 363.47 x
  291.60 um die of the frozen RTL at 63 % and 1.25:1).
- ``scan_clk`` is back on the south edge, at the west end of the scan pins, with a route
  of its own to both clock muxes: north on M7 over the south macro row to a port buffer
  at the band's south edge, west on M6 along the band to a buffer at its southwest
  corner, and north on M7 to the muxes. Both buffers are BUFx16f, placed and kept by the
  floorplan script, and the three nets take the trunk's wide rule and are routed with
  the trunk before any other signal net. The clock check holds ``func`` and ``bist`` to
  380 ps and 60 ps and reports ``shift`` without a bound.
- The bench gained directed cases for three of the four mutants that survived k9. The
  fourth cannot be seen at any port (Arnstadt-NAT specification, section Verification).
- The flow reads the timing tables as the sign-off does, and the routed repair has no
  port margins any more (record "Flow and sign-off timing").

One RTL change came with them: elaboration stops with a message at any ``LANES`` but 2.
Synthesis gives the same netlist as before, byte for byte.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` on a clean clone of
commit d1a4066, eight threads for the flow and twelve jobs for the sign-off command. The
flow from synthesis to GDS took 5 minutes and gave the same final DEF as run t16. The
sign-off command took 105 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 600 s
    PASS  bench        17 of 17 items passed, 1531 s
    PASS  lvs          7 of 7 items passed, 2029 s
    PASS  electrical   19 of 19 items passed, 2204 s
    PASS  slack        63 of 63 items passed, 2217 s
    PASS  mutants      2 of 2 items passed, 2507 s
    PASS  drc          3 of 3 items passed, 2530 s
    PASS  ir           2 of 2 items passed, 5710 s
    ERROR sdc          0 of 1 items passed, 5966 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples
            every time-out); see build/signoff/arnstadt_nat/timing/shift/SS/audit.log
    PASS  routing      6 of 6 items passed, 6304 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL arnstadt_nat (not signed off): 24 passed; failed: clocks, sdc,
            constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
            faults, record

The four failed checks share one timing audit per mode and corner. The audit of
``shift`` at SS ran for 58 minutes and had written 12.6 MB of its table when the
command stopped it at 60 minutes. In run k9 the same audit took 55 minutes and wrote
18.9 MB, so it was near the time-out already, and in k10 it shared the machine with our
own scripts and other work. The audits of ``func`` and ``bist`` at SS took 53 minutes,
as in k9. We raised the sign-off's patience from its default of 3 to 6 (commit ff7a4be)
and started the four checks again on k10's layout (``signoff run --only
clocks,sdc,constrained,exceptions -j 3``, its own output folder). It timed every mode and
corner in 26 minutes and then ran the audits one at a time, the functional one at SS
first. We stopped it 12 minutes into that audit, without a verdict, since the three audits
at SS would have taken about three hours in turn. A second rerun with twelve jobs ran the
three audits at SS side by side from 06:32. After 47 minutes the shift audit had written
12.5 MB of its table (18.9 MB in k9) and the functional ones 8.7 of 11.8 MB, growing by
well under 0.1 MB a minute, and we stopped it too, without a verdict. The four checks
stand in ``signoff/pending``.

The goals check held the die to the outline goal (``die_area_um2`` 105,989.0 um2
against at most 105,990). The mutants check caught 29 of 30 (96.7 %, and 20 of 20 in
control logic). The one survivor gives release slot 1 the port of another staging
entry and cannot be seen at any port (Arnstadt-NAT specification, section
Verification). Coverage is 99.66 % of lines and 99.42 % of branches. Static IR drop
with every memory active is 1.12 % on VDD and 0.74 % on VSS, and the workload draws
320.8 mW at TT. The worst slew is 0.248 ns at SS (``rebuffer25317/A``, limit 0.32 ns).

Worst paths
-----------

Worst setup paths at SS (``func``; ``bist`` is the same)::

    +7.6 ps   in_data[327] -> u_input.r0_data_reg[327]
    +12.1 ps  u_frag.u_window.state[9][0] -> u_frag.u_window.free_word[1][5]
    +19.5 ps  in_data[88] -> u_input.r0_data_reg[88]
    +19.9 ps  u_frag.u_window.state[10][0] -> u_frag.u_release.pushed_count[1]
    +21.7 ps  in_data[225] -> u_input.r0_data_reg[225]

Worst hold paths at FF (``func``)::

    +7.1 ps   apb_paddr[8] -> u_regs.u_slave.request_addr[6]
    +7.2 ps   u_frag.p3_bank[1] -> u_frag.u_window.history_bank[2][2]
    +7.2 ps   u_frag.u_release.list_fill[0] -> u_frag.p2_desc[429]
    +7.4 ps   u_frag.p1_row[15] -> u_frag.p1_row[11]
    +7.7 ps   apb_pwdata[10] -> u_regs.u_slave.request_wdata[10]

In ``shift`` the worst setup is +1,146.7 ps at SS (``core_rst_n`` to ``apb_pslverr``)
and the worst hold +7.2 ps at FF (``u_frag.p3_bank[1]``), +18.2 ps at SS
(``apb_pwdata[10]``). The descriptor inputs lead the setup list now that the routed
repair no longer tightens their budget. The flow read them no kinder than the sign-off
(flow setup +6.2 ps, hold +7.0 ps).

Own scripts
-----------

``make signoff`` ran our scripts after the command, on the same layout.

.. list-table::
   :header-rows: 1

   * - check
     - k10
     - k9
   * - insertion, ``func`` and ``bist``, SS / TT / FF
     - 379.7 / 292.3 / 244.7 ps
     - 377.5 ps at SS
   * - register skew, SS / TT / FF
     - 23.5 / 20.1 / 20.9 ps
     - 35.1 / 33.4 / 32.1 ps
   * - insertion in ``shift`` at SS (not bound)
     - 445.7 ps, 132.9 ps of it from ``scan_clk`` to the mux
     - 377.0 ps (``scan_clk`` at the northwest corner)
   * - trunk on M6 and M7
     - 244.0 of 244.4 um, first branch 7.5 um west of the core's middle
     - 214.0 of 215.4 um, 32 um west
   * - scan clock route on M6 and M7
     - 352.4 of 354.1 um
     - (none)
   * - SLVT share
     - 17.5 %
     - 15.6 %
   * - utilization, aspect
     - 62.99 %, 1.2501:1
     - 62.99 %, 1.2501:1
   * - collar depth
     - 1
     - 1
   * - chains
     - 16 of 1,755 and 1,756 flops
     - the same
   * - IR per BIST group, VDD / VSS
     - 1.43 to 1.45 % / 0.86 %; 1.49 % / 0.86 % with every memory active
     - 1.06 to 1.08 % / 0.92 to 0.94 %
   * - scan shift, netlist BIST (34 faults), reset check
     - pass: 16 chains shift; BIST passes clean and names each of the 34 planted faults; all three reset orders
     - pass

The insertion limit has 0.3 ps to spare. The latest sinks sit behind clock gates at the
east end of the band (output FIFO entries, ``u_regs.u_core``): the path at SS runs
through nine buffers, the mux and a clock gate, with three buffer levels below the gate, whose second
level drives 52 fF in 49 ps. The tree differs from k9's since placement changed with
the scan clock's buffers and the flow's new reading of the tables. We have not yet
tried to shorten the gated branches.

Scan clock route
----------------

``scan_clk`` enters on M7 at (139.5, 0) um. Its port buffer sits at (139.5, 89.1) um, at
the band's south edge, and the corner buffer at (5.1, 89.1) um. Both are BUFx16f. The
route takes 132.9 ps at SS, 105.2 ps at TT and 89.6 ps at FF from the pin to the core
clock mux, which is 60.8 ps more at SS than the core clock's path from its own pin.
Both clock muxes take the scan clock from one net, and shift hold is +7.2 ps at FF. The
route check allows the router's track-change jogs below M6, 0.3 to 0.5 um per net,
which it reports.

The drc check drew 222 windows of about 11 x 11 um. 203 of them hold standard cells,
and these hold at least 185.1 of the trunk's 244.4 um and 117.8 of the scan clock
route's 354.1 um (our reading of the windows' cell layer against the routed wires). The
19 windows over macros were not counted.

CI trials
---------

``.ci/run`` on clean clones with an empty HOME, four threads, passed all 12 items of its
gate on d1a4066 (ci-10, 17 minutes) and on 36c7f40 (ci-11, 12 minutes), with the same flow
figures as k10::

    ci: setup slack passed (6.2 ps)
    ci: hold slack passed (7.0 ps)
    ci: slew and load limits passed (0 pins over)
    ci: router DRC passed (0 markers)
    ci: equivalence passed (done)
    12 passed, 0 failed

Not checked
-----------

- The four checks that share the shift audit have no verdict from one whole run.
- The sign-off's DRC covers the windows that it drew, and its LVS traces metal to the
  cells' pins. Paths into and out of the memories are timed on their typical views.
- The fault entries added after d1a4066 were not part of this run.
