Placement paths of the integrated block
=======================================

We placed the integrated RTL twice to find what holds setup back at the slow corner
once wires count. Both runs went through synthesis, floorplan, grid, scan and placement
with repair, at four and six threads.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells after synthesis
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - placement 1
     - working tree between commits 3ea7741 and 858c112
     - 105,739
     - -319.7
     - -207.3
     - -39.6
     - 67 %
   * - placement 2
     - commit 4549eb6, rewriter of the working tree
     - 106,207
     - -359.7
     - -44.8
     - -40.9
     - 67 %
   * - placement 3
     - commit 0d980ec, flow of f8b8c86
     - 107,360
     - -206.7
     - -35.1
     - -39.4
     - 67 %

Placement 1
-----------

The worst path ran from a context macro's read data into the BIST collar's compare:

::

    u_frag.u_bank[3].u_way[0].u_ram/rd_out[29]   262.2
    AND4x1 (13.5 fF)                              635.5
    ... u_collar.fail/D                           960.0   slack -319.7

The collar reduced all 128 read bits in the cycle in which the macro delivers them. We
registered the reduction per 16-bit slice (commit d46a48c), and the sticky fail bit is
now set one cycle later. The next groups were the window state (-163 ps), the bank
digest register (-163 ps) and the rewriter's S7 sums (-132 ps). The fragment engine and
the rewriter were then shortened (commits 4549eb6 and 7af2f89).

Placement 2
-----------

TNS fell from -207 ns to -45 ns, but the worst path got worse:

::

    u_frag.u_bank[3].data_s3[48]/QN               45.0
    rebuffer9214 (HB3xp67, 12.5 fF, 292 ps slew)  727.4
    u_collar.g_data[48].u_cell (AO22x2)           925.9
    u_ram/wd_in[48]                               962.7   slack -359.7

Setup repair had taken an HB delay cell as a buffer on a long wire, because the flow
freed the delay cells in every stage for hold repair. The flow now frees them only
while hold is repaired (commit f8b8c86). The remaining groups were the fragment engine's
R6 descriptor register and window, both fed by the late S6 resolve results.

Placement 3
-----------

With the delay cells kept out of setup repair and the late resolve results taken off
the wide loads, the worst slack rose to -207 ps. The worst path is now the collar's
slice register, which the placer put far from its macro:

::

    u_frag.u_bank[3].u_way[0].u_ram/rd_out[1]     268.7
    rebuffer28898 (BUFx2, fan-out 4)              467.3
    AND4x1, AND5x1                                621.8
    AND3x1 (13.5 fF)                              777.7
    u_collar.slice_all_ones[0]/D                  797.3   slack -206.7

Each read bit feeds the bank's way compare in the band and the collar beside the macro,
and the collar's registers follow the compare into the band. The groups that follow are
the R6 descriptor register, the resolve fields, the rewriter's S7 words and the digest
register. Keeping the collar and compare logic in the bank strips is the next change.

Bank strips, a failed attempt
-----------------------------

We put each bank's named cells (the collar cells and every register under
``u_frag.u_bank[b]``, 1,085 cells a bank) into an inclusive placement region 12 um tall
under the bank's macros, on the database of placement 3. Global placement passed, but
detailed placement stopped:

::

    [ERROR DPL-0036] Detailed placement failed, 1537 sites short: fixed cells,
    blockages and regions leave too few where these cells may stand.

The strips held about 263 um2 of member cells in about 900 um2 each, so the shortage is
more likely in how the legalizer counts rows inside a region than in the strips' size.
We did not find the cause before this record was written, and the flow stays without
regions.

Not run: clock tree and routing on these three placements, and sign-off.
