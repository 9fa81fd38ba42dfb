Power grid, clock pins and tree, runs t1 to t4 and k7
=====================================================

Run k5 missed static IR drop (9.3 % on VDD), DRC (8,031 markers of M5.W.3), clock
insertion delay (464 ps at SS, 804 ps in shift) and some port and shift timing. Runs t1
to t4 took the frozen RTL through the whole flow with the fixes below, each at eight
threads from a working tree after commit 70f4a64, and run k7 is ``make signoff`` on
commit 5fda945, which holds the flow of t4.

Static IR drop
--------------

We reran the sign-off's own drop analysis of k5 (its powers per cell, its layer
resistances and feed points) on k5's placed and routed cells with only the grid
replaced. The old grid gave the sign-off's figures exactly, so the method is sound. The
worst cells sat at rail ends: a rail piece from a macro halo to the core edge reached a
single M7 strap, 18 um from a clock buffer, through one V5 cut of 11.8 ohm. The
sign-off's M8 and M9 have the same sheet resistance as M7 (0.4 ohm a square), so the top
straps spread a bump's current poorly as well.

.. list-table::
   :header-rows: 1

   * - grid (straps, width at pitch)
     - worst VDD drop
     - worst VSS drop
   * - k5: M7 0.544 at 20 um, M8 and M9 1.6 at 20 um
     - 9.30 %
     - 5.04 %
   * - M7 0.544 at 10 um
     - 4.73 %
     - 3.33 %
   * - M7 0.544 at 10 um, M8 and M9 1.6 at 8 um
     - 2.35 %
     - 2.72 %
   * - M7 0.288 at 10 um, M8 and M9 1.6 at 8 um
     - 2.47 %
     - 2.56 %
   * - M7 0.288 at 7 um, M8 and M9 1.6 at 8 um
     - 2.35 %
     - 0.90 %
   * - M7 0.288 at 5 um, M8 and M9 1.6 at 8 um (adopted)
     - 0.96 %
     - 1.12 %

At an 8 um pitch every 16 um pad covers two M9 straps of its rail, and
``scripts/bump_sources.py`` now puts feed points on both. The M7 straps at 0.288 um also
clear the DRC miss: pdngen made the M5 pads of the old via stacks 0.48 um wide, an even
multiple of M5's 24 nm, which M5.W.3 forbids, and the new pads are 0.252 um. The sign-off
read its ``ir`` and ``drc`` checks on t1: both passed but for their open rows::

    FAIL  ir           2 of 3 items passed, 1765 s
            fail pending/*: nothing fails under the pending row arnstadt_nat:ir: remove the row
    FAIL  drc          3 of 4 items passed, 2830 s
            fail pending/*: nothing fails under the pending row arnstadt_nat:drc: remove the row
            note: the deck ran on 222 of the die's 1110 windows; --seed draws others

Our drop per BIST group on t1 (``make ir-bist``) is 1.22 to 1.24 % on VDD and 0.89 % on
VSS, and 1.28 % with every memory active. The straps take 11.5 % of M7, against 5.4 %
before, and routing stayed free of router DRC.

Clock pins and tree
-------------------

``scan_clk`` now enters on the north edge beside ``core_clk``, and the APB clock mux
stands beside the core one at the northwest corner of the band. On the south edge
``scan_clk`` had taken 415 ps to reach the core mux. The tree is built of SLVT buffers
(BUFx4 to BUFx16f) and both muxes are swapped to SLVT. The tree builder estimated
437 to 504 ps of latency in k5 and 337 to 393 ps in t1.

In t3 the port buffer of ``scan_clk``, placed beside the muxes, was a BUFx2 of 46 ps,
which repair had sized down since ``scan_clk`` is no clock in functional mode. Run t4
sizes it to BUFx16f and keeps it.

.. list-table::
   :header-rows: 1

   * - run
     - insertion at SS, ``func``
     - insertion at SS, ``shift``
     - register skew
   * - k5
     - 463.8 ps
     - 803.8 ps
     - 24.1 ps
   * - t1
     - 372.9 ps
     - 386.2 ps
     - 35.0 ps
   * - t3
     - 373.8 ps
     - 387.1 ps
     - 34.9 ps
   * - t4
     - 370.9 ps
     - 370.5 ps
     - 32.8 ps

The memory clock pins now run 17 ps (FF) to 30 ps (SS) ahead of the register mean,
against 24 to 44 ps in k5, since the offset was set as a latency before the faster
buffers.

Shift timing and port margins
-----------------------------

The APB tree delay is now matched from each tree's mux, which is what counts in shift,
where both muxes take ``scan_clk`` at the same point. Seven BUFx2 at the APB root left the
APB registers 4.5 ps ahead of the core's, and in t1 APB to core data still missed hold by
6 ps at FF in shift. The routed repair therefore keeps at least 60 ps between registers of
the two domains, in both directions (t3, 135 hold buffers). It also sees the descriptor
input budget 30 ps tighter and the APB input hold 15 ps tighter, the amounts by which the
flow read kinder than the sign-off in k5. The flow's routed figures below are read with
those tighter budgets. Read with the real constraints at SS alone, t4's worst setup
endpoint has +6.3 ps and the worst descriptor input +16.7 ps.

The sign-off's slack check on t3 (``--only slack``)::

    OPEN  slack        61 of 63 items passed, 1450 s
            fail setup/func/SS: -0.000335 ns (at least 0), u_frag.u_window.state[11][0]$_SDFF_PP0_/QN to u_frag.u_window.mask_reg[1][3]$_DFF_P_/D; 1 of 61154 endpoints miss
    figures: period_ns=0.678 setup_slack_ns=-0.000335 hold_slack_ns=0.006739

Every shift item passed on t3. Run t2 also let repair spend more area on period; it
placed worse and routed at -33 ps with the tighter budgets, so that setting was dropped.

.. list-table::
   :header-rows: 1

   * - run
     - flow WNS, tighter budgets
     - flow TNS
     - flow hold
     - router DRC
   * - t1
     - -12.0 ps
     - -31.5 ps
     - +7.1 ps
     - 0
   * - t2
     - -33.1 ps
     - -1,224.5 ps
     - +6.6 ps
     - 0
   * - t3
     - -13.1 ps
     - -171.6 ps
     - +7.2 ps
     - 0
   * - t4
     - -30.1 ps
     - -681.5 ps
     - +7.1 ps
     - 0

Run t5 redid t4's routed repair with a script whose reports read the constraints again
first, and wrote the same final DEF. Its reports read +1.5 ps of setup, no TNS and
+7.1 ps of hold on the constraints as written.

Sign-off run k7
---------------

Run k7 is ``make signoff`` on a clean clone of commit 5fda945 with t4's layout stages,
at twelve cores for the sign-off command.

Checks that had ended when the record was written::

    PASS  equiv        6 of 6 items passed, 465 s
    PASS  crossings    11 of 11 items passed, 753 s
    PASS  coverage     4 of 4 items passed, 1086 s
    PASS  bench        17 of 17 items passed, 1103 s
    PASS  lvs          7 of 7 items passed, 1204 s
    PASS  macros       11 of 11 items passed, 1672 s
    PASS  rtl          6 of 6 items passed, 1831 s
    PASS  gatesim      24 of 24 items passed, 1918 s
    PASS  drc          3 of 3 items passed, 2529 s
    PASS  mutants      2 of 2 items passed, 2529 s
    FAIL  electrical   16 of 19 items passed, 2722 s
            fail slew/func/SS: 2 pins over; worst hold36511/Y 0.3358 ns (at most 0.32), hold31957/Y 0.3235 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2729 s
    PASS  slack        63 of 63 items passed, 2743 s
    PASS  corners      14 of 14 items passed, 2744 s
    PASS  power        5 of 5 items passed, 2985 s

The checks ``lock``, ``size``, ``placement``, ``structure``, ``design`` and ``grid``
passed too. The worst setup slack is +0.3 ps at SS in ``func`` and ``bist``, and the
worst hold slack +5.6 ps at FF in ``shift`` and +13.2 ps at FF in ``func``. The mutant
check caught 26 of 30 over all modules and every mutant in control logic, with the bench's
new BIST plan check. Its four survivors are those of k5 less the bank strip one.

The two pins over the slew limit are outputs of hold buffers that the routed repair added
after its slew repair. They are listed in ``signoff/pending``, and the next pass repairs
slew again after the hold buffers, as a scripted stage on the routed database.

The checks ``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``levels``, ``goals``, ``faults`` and ``record`` had not ended, and neither had our own
scripts that ``make signoff`` runs after the command, when the run was stopped after
78 minutes, so k7 gave no verdict.
