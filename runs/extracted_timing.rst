Extracted timing and slew after hold, runs t6, t7 and k8
========================================================

Run k7 failed the sign-off's electrical check on two hold buffers, ``hold36511/Y`` and
``hold31957/Y`` (HB1xp67 cells into memory write data), at 0.336 ns and 0.324 ns of slew
at SS against Liberty's 0.32 ns, in every mode. The routed repair had repaired slew before
its hold repair and reported no violator.

Cause
-----

The extraction of the routing stage and of the routed repair hands its parasitics to the
timer only when given ``-for_timing``; without it the router's log says that timing keeps
its estimates. The routed repair and the reports of both stages therefore timed the
routed nets on global-route estimates up to run t5 (and from run k3 on, whose flow figures
in the run table were said to be on extracted wires). We read t5's routed database
again with ``-for_timing``: the two hold buffers came out at 0.354 ns and 0.337 ns of slew
at SS, over the limit as the sign-off found, and setup at +9.6 ps and hold at +5.0 ps,
against +0.3 ps and +5.6 ps from the sign-off (run k7).

Runs t6 and t7
--------------

Both start from t5's routed database at eight threads; the routing stage, rerun only for
its reports, wrote the same database as t5.

.. list-table::
   :header-rows: 1

   * - run
     - routed repair
     - hold buffers added
     - flow setup / hold (ps)
     - pins over a limit (flow)
   * - t6 (commit 3fa436a)
     - on extracted wires, slew and load repaired again after hold with 20 % slew margin
     - 440
     - +19.3 / +4.6
     - 0
   * - t7 (working tree of 3fa436a with the first extraction as before)
     - on estimates, slew and load repaired again after hold
     - 117
     - +17.7 / +5.0
     - 1 (``hold36511/Y``, 0.356 ns)

Repair on estimates does not see the long wire behind ``hold36511``, so t7 keeps the
miss; t6 adopts repair on extracted wires. The flow reads setup about 9 ps kinder than
the sign-off on the same layout (t5 against k7). Both runs were routed with no router DRC
and no wiring fault; the placed area is that of t5 (68,499 um2).

The sign-off's slack and electrical checks on t6 (``signoff run --only
slack,electrical``, twelve jobs)::

    FAIL  electrical   19 of 20 items passed, 1324 s
            fail pending/*: nothing fails under the pending row arnstadt_nat:electrical: remove the row
    PASS  slack        63 of 63 items passed, 1330 s
    figures: period_ns=0.678 setup_slack_ns=0.001992 hold_slack_ns=0.004774

The worst slew at SS is now 0.249 ns (``hold29353/Y``). The only failing item was the
open row itself, which then left ``signoff/pending``.

CI gate
-------

The routed repair's reports now end with the violators of the slew, capacitance and
fanout limits, and the CI gate fails on any pin over a limit and on a log that lacks the
report. On a copy of t7's log with the end-of-report line added the gate failed with one
pin over; on t6's it passed; on the logs of t5 to t7 as written, without the report, it
failed with "no report in the log".

The CI run of commit 3fa436a on a clean clone with an empty HOME (``.ci/run``, four
threads) passed all 11 items of the gate.

Run k8
------

Run k8 is ``make signoff`` on a clean clone of commit ec90b13 (``THREADS=8``,
``SIGNOFF_JOBS=12``, ``SIGNOFF_ARGS=--record``). Its routed repair rebuilt exactly t6's
database, and the sign-off command signed the block off in all three modes at SS, TT
and FF after 6,847 s::

    PASS  electrical   19 of 19 items passed, 3059 s
    PASS  slack        63 of 63 items passed, 3072 s
    PASS  exceptions   3 of 3 items passed, 6424 s
    PASS  constrained  26 of 26 items passed, 6426 s
    PASS  clocks       21 of 21 items passed, 6426 s
    PASS  sdc          31 of 31 items passed, 6427 s
    PASS  routing      6 of 6 items passed, 6847 s
    figures: ... period_ns=0.678 setup_slack_ns=0.001992 hold_slack_ns=0.004774 ...
    SIGNOFF PASS arnstadt_nat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, placement, size, structure, design, grid,
crossings, equiv, lvs, bench, coverage, rtl, macros, gatesim, power, mutants, drc, ir,
parasitics, corners, goals). The checks marked not applicable have nothing to judge
here: no frozen database, no antenna rules in the kit, no rebuilt views, no hardened
macro, and no fault listed for this project. The record check had no file to compare
with; the run wrote ``runs/signoff.csv``, which is committed as written so that later
runs are compared with k8's figures. Notes that the command printed and that limit what
was judged:

- ``drc``: the deck ran on 222 of the die's 1,110 windows.
- ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The memories are black boxes.
- ``slack``: paths that touch the memories are estimates, since their timing views are
  typical only.
- ``equiv`` and ``rtl``: compared with ``scan_en`` and ``test_mode`` at 0, without the
  scan outputs.
- ``mutants``: survivors 0, 6, 19 and 29, as in run k7.

Our own scripts ran after the command in the same ``make signoff`` and all passed:

.. list-table::
   :header-rows: 1

   * - script
     - k8
   * - ``clock-tree``
     - insertion 371.4 ps at SS in ``func`` and ``bist``, 370.9 ps in ``shift``; skew
       33.6, 30.6 and 29.5 ps at SS, TT and FF
   * - ``vt-share``
     - SLVT 15.5 % of cells
   * - ``outline``
     - core 359.154 x 287.304 um, 1.2501:1, 62.99 % at the floorplan
   * - ``collar-depth``
     - one logic level at worst
   * - ``chains``, ``scan-check``
     - 16 chains of 1,755 and 1,756 flops traced as listed; every chain shifts in the
       routed netlist
   * - ``ir-bist``
     - 1.15 to 1.17 % on VDD and 0.94 to 0.96 % on VSS per BIST group; 1.21 % and 0.99 %
       in functional mode
   * - ``netlist-bist``
     - the clean run and 34 planted faults pass (10,516 cycles in the netlist run)
   * - ``reset-check``
     - passes for power-up, core reset and both resets
