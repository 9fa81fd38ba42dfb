Mended RTL of release 1.1
=========================

Release 1.0 (commit ddbb7e3) has four defects in its RTL: split beats overflowed the
output FIFO during a stall of ``out_ready`` (D1), a list aged out by the scrubber was
released twice (D2), a descriptor accepted in the cycle after a stall left 14 cycles
after acceptance (D3), and an APB reset alone could tear a core register write (D4).
The design review's table "Defects of release 1.0" gives each case, mend and test.
This record holds the runs that showed each defect on release 1.0, the runs that pass
on the mended RTL, and the two layout runs of the mended RTL, t1 and t2.

Mends
-----

- 6a03fbc (D1, D3): the output FIFO's hold rises with the first stored beat, the
  next ``in_ready`` takes the FIFO's next hold, and the FIFO has 13 entries, counted
  in output beats.
- 5cb5640 (D2): a visit cancels on a scrub slot's own change of the row at S6 in the
  previous cycle, and a row that already waits for a revisit is not queued again.
- 3e54733 (D4): core register writes take their strobe from core flops alone, and the
  APB transfer logic takes a registered copy of the core's reset. The sign-off
  configuration's reset entries now name the flops that each reset may reach.
- 48c1bc6: clock tree step for layout run t2 (below).
- 3cbd7be: the bench's tests.

Tests on release 1.0 and on the mended RTL
------------------------------------------

Run b11 (commit 3cbd7be's testbench): the bench built by Verilator 5.046
(``--binary --timing``, the files of ``design.json`` with ``model/asap7_cells.v``, no
coverage), once with the RTL of ddbb7e3 (``git archive ddbb7e3 rtl``) and once with
the current RTL, runs ``backpressure`` (seed 7) and ``ageing`` (seed 6). The bench
prints the first 40 errors of a run.

On release 1.0's RTL both runs fail::

    backpressure
    FAIL: handle 000100aa latency 14 cycles (accepted 1180, out_ready high since)
    FAIL: handle 0001019c latency 14 cycles (accepted 1594, out_ready high since)
    FAIL: handle 0001028e latency 14 cycles (accepted 2008, out_ready high since)
    FAIL: handle 00010469 (accepted cycle 2838) expected to leave as XLAT_CONTEXT but missing or out of order
    BENCH FAIL: 1224 errors in test backpressure

    ageing
    ERROR at cycle 120001: watchdog: run still going after 120000 cycles
    FAIL: handle 000105e4 left again at cycle 43176 as DROP_AGED, after it left at cycle 42369 as DROP_AGED
    FAIL: handle 00010678 released before its first fragment 000106f1 left
    FAIL: handle 0001065a was released (list 81) but never left
    BENCH FAIL: 44293 errors in test ageing

The four latency misses of 14 cycles come from the one-cycle stalls at eight phases
(D3); the 24 missing descriptors of the first 40 lines come from the 14-cycle stall
of a stream of split beats (D1). In ``ageing`` an aged list leaves twice as
``DROP_AGED`` (D2), and a fragment parked later in the freed park entry is overwritten.

On the mended RTL all twelve runs of ``design.json`` pass (``BENCH PASS``, latency 13
in each), each in under 2 s of simulation without coverage.

D4 cannot be shown by a two-state simulation. Its test is the sign-off's crossing
check in ``shift``. Run x10: the current sign-off configuration copied into a tree of
release 1.0 (``make release-1.0 RELEASE_TARGET=floorplan``), then ``signoff run``
with ``-D layout=floorplan --only crossings`` on release 1.0's floorplan netlist::

    FAIL  crossings    11 of 13 items passed, 118 s
        fail unlisted/shift: 115 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_regs.u_core.scrub_enable (scan_clk), core_rst_n (asynchronous) to u_regs.u_slave.waiting (scan_clk).
            scheme = "?"; from = ["apb_rst_n"]; to = ["u_pool.g_entry[*].u_gate.u_icg.ENA", "u_regs.u_core.age_limit", "u_regs.u_core.bist_start", "u_regs.u_core.scrub_enable"]
        fail other/core_rst_n#2: u_regs.u_slave.core_ready_sampled: matches no crossing that an earlier entry has not taken

The first miss is the path of D4 into the write strobes and the pool entries' clock
gates; the second only says that release 1.0 has no ``core_ready_sampled``. The
``func`` entries pass on release 1.0 as well: the check stops at the handshake
synchronizers, which the other domain's reset clears asynchronously, and does not
follow their outputs into the write strobe. Only the ``shift`` entries, where test
mode drives the raw resets past the synchronizers, show the path. On the mended RTL
the crossing check passes in the sign-off runs below.

Layout runs t1 and t2
---------------------

Both are ``make gds THREADS=8`` from synthesis on, in a build folder of their own.

Run t1 (commit 3e54733, all four mends, release 1.0's flow): synthesis 108,704 cells
and 28,634 registers, placed area 68,707 um2 with the macros, flow setup +20.2 ps at
SS and hold +6.8 ps at FF, no router DRC. Our clock tree check (``make clock-tree``)
failed::

    func SS: insertion min 231.0 max 380.4 mean 357.7 ps over 28682 sinks, latest u_output.g_entry\[0\].beat\[122\]$_DFF_P_/CLK
    func SS: registers 348.5 to 380.4 ps, mean 357.9, skew 31.9 ps
      over the insertion limit: 380.4 > 380 ps
    FAIL clock_tree func: insertion at most 380 ps and skew at most 60 ps, 1 misses

The latest sink sits behind a clock gate of the output FIFO at the east end of the
band. Its path runs through a BUFx8 that drives 27.6 fF over four children (an edge of
48.6 ps at SS) and a BUFx4 leaf of three sinks that takes 30.2 ps from that slow edge:
the tree builder balances the gated branches with small buffers on long wires, and the
FIFO's thirteenth entry added one more gated branch there.

Fix (48c1bc6): after the tree, every buffer below a clock gate whose output edge is
slower than 40 ps at SS takes the next size, in two rounds. Memory clock pins hang on
no gate, so their planned offset stays.

Run t2 (commit 48c1bc6, RTL of 3e54733): the step found 740 buffers below clock gates
and made 22 upsizes. Synthesis 108,704 cells and 28,634 registers (release 1.0:
107,259 and 28,105), placed area 68,707 um2 with the macros (68,508). Flow setup
+18.3 ps at SS and hold +7.7 ps at FF, no router DRC. Insertion at SS 378.1 ps
(latest ``u_output.g_entry[12]``), register skew 33.7 ps. Later commits change only
the bench, documents, checks and the chain list, so the release run's flow rebuilt
t2's layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (k13)
     - t1
     - t2
   * - cells and registers after synthesis (flow)
     - 107,259 and 28,105
     - 108,704 and 28,634
     - 108,704 and 28,634
   * - placed area with the macros (um2)
     - 68,508
     - 68,707
     - 68,707
   * - flow setup at SS, hold at FF (ps)
     - +6.2, +7.0
     - +20.2, +6.8
     - +18.3, +7.7
   * - insertion at SS, ``func`` (ps, limit 380)
     - 379.7
     - 380.4 (fails)
     - 378.1
