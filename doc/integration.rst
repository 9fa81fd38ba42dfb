Arnstadt-NAT integration notes
==============================

Arnstadt-NAT is the fragment-aware address rewriter of one pipe, placed
once in each of the chip's four pipes between session lookup (west) and
the next stage (east). It is a flat ASAP7 block of about 363 x 291 um with
34 SRAM macros inside. These notes give what chip integration needs. The
meaning of every port, register and result is in the Arnstadt-NAT
interface, and the design is described in the Arnstadt-NAT specification.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``core_clk``
     - north edge, northwest corner, M7
     - 
     - from the pipe's clock tap
   * - ``scan_clk``
     - south edge, west end of the scan pins, M7
     - 
     - from the tester
   * - ``in_valid``, ``in_data[511:0]``, ``in_ready``
     - west, centred on the middle band
     - ``core_clk``
     - inputs 270 ps, output 305 ps
   * - ``out_valid``, ``out_data[511:0]``, ``out_ready``
     - east, centred on the middle band
     - ``core_clk``
     - outputs 305 ps, input 270 ps
   * - ``ts_now[15:0]``
     - south, near the middle
     - ``core_clk``
     - 300 ps
   * - ``core_rst_n``, ``apb_rst_n``
     - south, near the middle
     - asynchronous
     - 
   * - ``apb_clk``, ``apb_p*``
     - south, near the middle
     - ``apb_clk``
     - 5 ns each way
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, near the middle
     - ``scan_clk``
     - 4 ns each way in scan shift

A budget is the time that the chip may use outside the block, counted
from the mean clock arrival at the block's registers. The block's timing
assumes that every input is driven by a BUFx4_ASAP7_75t_L and that every
output drives 10 fF. Signal pins use M4 to M7. The ``core_clk`` pin is on
M7 at the north edge next to the northwest corner, and the ``scan_clk`` pin
on M7 at the south edge, 42.5 um west of its middle. The supply pins are the
M9 straps, and M8 and M9 over the block belong to its grid. Inside the
block the grid also has narrow M7 straps under the M9 straps.

Throughput
----------

The block meets its throughput goals (two descriptors a cycle on
unfragmented traffic, at least 1.5 on all-fragment traffic) with
``out_ready`` high. Behind its output register sit 13 beats of FIFO, and
``in_ready`` is low in every cycle that begins with a beat stored there, so
at full rate every stall of ``out_ready`` also stops the input until the
FIFO has drained. The next stage should therefore keep ``out_ready`` high
in normal operation. The counters read over APB lag the ports by two core cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 678 ps (1.475 GHz)
     - descriptors, context table, BIST
   * - ``apb_clk``
     - 10 ns
     - APB slave
   * - ``scan_clk``
     - 10 ns
     - scan shift, on both trees while ``test_mode`` is high

The three clocks are asynchronous to each other, and every crossing
between them is synchronized inside the block. ``ts_now`` must be
synchronous to ``core_clk``.

Inside the block the core clock has an insertion delay of at most 380 ps
and a skew of at most 60 ps over the registers at every corner, so the
neighbouring stages can balance against it. The figures of run k15,
from the core clock pin to every clock pin, are:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, latest sink
     - mean register arrival
     - register skew
     - memories ahead of the register mean
   * - SS
     - 378.1 ps
     - 357.8 ps
     - 33.7 ps
     - 20.6 to 46.3, mean 29.8 ps
   * - TT
     - 294.1 ps
     - 274.8 ps
     - 31.3 ps
     - 13.6 to 33.3, mean 23.2 ps
   * - FF
     - 247.7 ps
     - 228.6 ps
     - 30.8 ps
     - 9.9 to 29.3, mean 19.6 ps

They hold in ``func`` and ``bist``, which share the tree. The SRAM clock
pins are clocked ahead of the registers on purpose, for hold at the
memory inputs. Port budgets count from the mean register arrival. In
``shift``, ``scan_clk`` takes 134.1 ps at SS (90.0 ps at FF) from its
south pin to the tree root, so the scan clock's insertion is 443.7 ps at
SS. Nothing
outside the block needs to balance against it.

Resets
------

Both resets are active low, may be asserted at any time without a clock,
and are released inside the block through a synchronizer in their own
domain. Each must be held low for at least 8 ``apb_clk`` cycles (80 ns)
with both clocks running. At power-up we recommend this order:

1. Start ``core_clk`` and ``apb_clk`` with both resets low, and hold them
   low for at least 80 ns.
2. Release the resets, in either order.
3. Poll ``STATUS`` until bit 0 (ready) is set. It is set once the init
   sweep has cleared the context table, within 300 core cycles, and
   ``in_ready`` rises with it.
4. Write the pool table, ``AGE_LIMIT`` and ``CTRL``.

A core reset alone clears the pipeline and the beats in it, the context
table, the park buffer, the pool table, the counters and the BIST results.
Descriptors in flight are lost, so the neighbouring stages must be reset
with it. An APB reset alone clears only the APB slave and keeps all
traffic and every core-side register. Neither reset replays an earlier
APB write. While ``core_rst_n`` is low, ``in_ready`` and ``out_valid`` are
low. An access to a core-side register that is pending when ``core_rst_n``
falls ends with ``apb_pslverr``. One that starts while it is low is
carried out if ``core_rst_n`` rises within one ``apb_clk`` cycle after its
setup phase begins. If it rises more than two cycles after, the access ends
with ``apb_pslverr`` after four wait states. In between, either can happen.
If the access was set up within two cycles after ``apb_rst_n`` rose, these
cycles and wait states can count from up to two cycles later.

Supply and power
----------------

The block's supply pins are its M9 straps, 1.6 um wide every 8 um and
alternating between VDD and VSS. M8 and M9 over the block belong to its
grid. Our IR analysis and the sign-off's assume the chip's bump grid over
the block: per rail one bump every 40 um in x and y, the VSS bumps a
quarter pitch east and half a pitch north of the VDD bumps, each a 16 um
pad over two straps of its rail and fed at three points per strap, 6 um
apart (378 points per rail). ``scripts/bump_sources.py`` writes these points
from the final DEF. A bump plan with a wider pitch or smaller pads needs
the analysis again.

The sign-off's power check puts the block at 323.5 mW at TT in ``func``, on the
activity of the bench's sustained workload with every memory at the power that the
specification gives it (run k15). Our IR analysis uses vectorless logic power at TT,
which gives 246.5 mW with all 34 memories active, 169.5 to 172.0 mW for one BIST group
(the logic under the functional constraints, which overstates it), and 10.2 mW in scan
shift with the memories idle (run k15).

Memory BIST
-----------

BIST tests all 34 macros with March C- at core speed in four groups and is
run over APB:

1. Write 1 to ``BIST_START``. The block lowers ``in_ready``, lets the
   accepted beats leave, and releases every parked fragment as
   ``DROP_FLUSH``. Keep ``out_ready`` high so that the drain ends.
2. Poll ``STATUS`` until bit 2 (done) is set. A run takes 10,511 core
   cycles plus the drain (10,608 in the bench run ``bist``, about 7.2 us),
   and ``BIST_CYCLES`` gives the exact count.
3. Read bit 3 of ``STATUS`` (pass), and ``BIST_FAIL_LO`` and
   ``BIST_FAIL_HI`` for the failing macros.

The Arnstadt-NAT BIST group plan gives the groups, the cycle count, the
fail bits and the procedure in full.

Every context is gone after a run, so translations of fragments in
progress are lost. The pool table and the registers are kept. The block
accepts traffic again when ``in_ready`` rises. BIST is timed in its own
mode (``bist``), and its IR drop is judged for each group on its own. In
run k15 our analysis gave at most 1.63 % on VDD and
1.04 % on VSS for any group, within the 3 % limit.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - VDD drop (k15)
     - VSS drop (k15)
   * - 0
     - way 0 of every bank, park macro 0
     - 1.62 %
     - 1.04 %
   * - 1
     - way 1 of every bank, park macro 1
     - 1.61 %
     - 1.04 %
   * - 2
     - way 2 of every bank
     - 1.63 %
     - 1.04 %
   * - 3
     - way 3 of every bank
     - 1.62 %
     - 1.04 %

.. list-table::
   :header-rows: 1

   * - macros
     - instances
     - fail bit
   * - context macro of bank b, way w
     - ``u_frag.u_bank[b].u_way[w].u_ram``
     - ``BIST_FAIL_LO`` bit 4 * b + w
   * - park macro p
     - ``u_frag.u_park.u_ram[p].u_ram``
     - ``BIST_FAIL_HI`` bit p

Scan
----

With ``test_mode`` high, ``scan_clk`` clocks both the core and the APB
trees and the reset synchronizers are bypassed. With ``scan_en`` high the
16 chains shift from ``scan_in[i]`` to ``scan_out[i]``, and the SRAM chip
enables are held low, so the memories keep their contents and draw no
access power. The chains are balanced within 10% (1,789 flops in each in
run k15). ``make scan-chains`` writes the chain list, with the order and
polarity of the flops in each chain, as the Arnstadt-NAT scan chain list
describes. The hand-off copy is ``handoff/scan_chains.rpt``, traced from the
routed netlist that run k15 judged. Chain 15 begins with the APB flops and a lockup latch.
``test_mode`` and ``scan_en`` must be tied low in functional use.

Pool table rule for software
----------------------------

Later fragments take their translation from the context that their first
fragment wrote, and the context holds a pool index, not the address. If a
pool entry is rewritten while contexts that use it live, the fragments of
one datagram leave with two different source addresses. Software must
therefore not rewrite a pool entry while contexts that use it can live. A
context lives until the scrubber frees it, at a visit of its row once
``AGE_LIMIT`` x 256 ``ts_now`` counts have passed since its last insert or
refresh. The Arnstadt-NAT interface (section Outcomes) bounds the time
between two visits of a row at idle input. The safe sequence is to stop
giving the pool index to new sessions, wait one age-out period and that
bound with margin, and then rewrite the entry.

Hand-off views
--------------

The repository builds the following views from its own checkout with
``make views`` (into ``build/flow/views``) and ``make gds``, and
``make views-check`` reads each of them back:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - routed block with the standard cells merged. The memories have no
       layout in the kit and stay empty cells.
   * - LEF
     - abstract of the die's size, with the signal pins on their edges and
       layers, obstructions over the whole block on M1 to M9, and the M9
       straps as the VDD and VSS pins
   * - Liberty
     - timing model of the block in ``func`` at SS, TT and FF, each written
       in a session of its own and without port drivers
   * - netlist
     - Verilog after scan insertion and routing, with fill, decap and tap
       cells
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - constraints for each mode (``func``, ``bist``, ``shift``)
   * - scan chain list
     - the 16 chains in shift order (Arnstadt-NAT scan chain list)
   * - BIST group plan
     - the groups with the IR drop of each mode (Memory BIST above)

The SDC files take their port budgets from the mean register arrival with
the ``at_mean_arrival`` procedure of the sign-off command's SDC library,
which they source from its installation. A chip flow without that
command must put the reference in by other means, or time the block
through its Liberty models, whose arcs already count from the block's
clock pin. On the final layout of run k15 the procedure gives these
references (``scripts/views_reference_pins.tcl`` on the hand-off netlist, SPEF and
``func`` file of views run v14, built from that layout). The pin is the register clock
pin nearest to the mean arrival, so it differs by corner:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - mean arrival
     - reference pin
   * - SS
     - ``core_clk``
     - 357.8 ps
     - ``u_frag.u_release.list_entry[18][33]$_DFFE_PP_/CLK``
   * - TT
     - ``core_clk``
     - 278.7 ps
     - ``u_output.g_entry[7].beat[313]$_DFF_P_/CLK``
   * - FF
     - ``core_clk``
     - 236.5 ps
     - ``u_frag.u_park.g_free[1].ring[38][2]$_SDFFE_PP1P_/CLK``
   * - SS
     - ``apb_clk``
     - 421.2 ps
     - ``u_regs.u_slave.apb_prdata[6]$_SDFF_PP0_/CLK``
   * - TT
     - ``apb_clk``
     - 325.2 ps
     - ``u_regs.u_slave.request_wdata[10]$_DFF_P_/CLK``
   * - FF
     - ``apb_clk``
     - 271.8 ps
     - ``u_regs.u_slave.request_wdata[11]$_DFF_P_/CLK``

At SS the mean equals the register mean of the clock table above. At TT
and FF it lies 3.9 and 7.9 ps above it; our clock tree script takes each
arrival as the middle of the early and late figures, and we have not found
where the two readings part. We did not use these pins in a mode file of
our own, and the hand-off files still source the library.

Limits of the figures
---------------------

- The memories have typical timing views only. Every path into or out of
  a memory is timed on them with twice the usual derate, so its slack is
  an estimate.
- The sign-off's DRC ran the kit's deck on the windows of the die that the
  sign-off command draws (222 of the die's 1,110 windows of about 11 x 11 um in run k15), not on the whole die. In k15 the windows held 160.6 of the clock trunk's 246.5 um and 108.2 of the scan clock route's 355.6 um.
- Its LVS traces the metal to the cells' pins. The kit has no device-level
  deck for ASAP7.
- IR figures are static, at the typical corner, with the bump plan above
  and the memory power of the specification.

The README states whether the block is signed off and lists every figure
that is still open.
