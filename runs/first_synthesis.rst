First synthesis and placement
=============================

We synthesized the first complete file list at the slow corner (SS, 0.63 V, 100 C) with
LVT cells first and RVT and SLVT allowed, every RTL register kept under its own name.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 97,748 (97,494 without buffers and ties)
   * - registers
     - 26,170
   * - cell area
     - 14,413 um2
   * - with the 34 macros
     - 62,469 um2
   * - SLVT cells
     - 1.2 %

The cell count is 19 % over the 82,000 of the plan, well inside the locked ceiling of
164,000, so ``LANES`` stays at 2. The outline follows from the measured area at 63 %:
355.1 x 284.0 um, against the plan's 348 x 278 um.

Timing
------

Synthesis missed the 678 ps clock by about 760 ps on one path:

::

    the latest path runs from u_frag.u_park.used[1] to u_frag.u_park.first_used_reg[2]

This is the find-first over the 128 park entries in a single cycle. While one path is
this far out, synthesis relaxes the whole clock, so every other path is built slower too.
The path goes back to the RTL to be split before the other timing is judged.

Placement with the flow's repair reached a WNS of -487 ps (TNS -361 ns) at the slow
corner. The worst path that repair worked on runs from a context macro's clock to the
bank's digest register (-238 ps): the SRAM read and the 4-way compare in one cycle.

Floorplan and scan
------------------

The floorplan check passed on the placed design: macros flush with the north and south
core edges, pin edges facing across 8.3 um channels with hard blockages, no cell inside
a halo, pins on their edges, and 16 chains of 1,636 to 1,637 flops. Placement ran at
66.7 % utilization after scan and repair, with SLVT at 20 % of the cells.

Not run: routing of the real design, and sign-off.
