Arnstadt-NAT BIST group plan
============================

Arnstadt-NAT tests its 34 SRAM macros with March C- at core speed in four
groups, started and read over APB. The BIST engine in the centre of the
middle band broadcasts one command a cycle through a register stage in each
bank strip and in the park buffer. The collar of every macro writes the
background, compares its own read data and keeps a sticky fail bit, so no
read data crosses the die. Only the macros of the running group have their
chip enables asserted. The others stay idle for the whole group.

Groups
------

Group g is way g of all eight banks, which spreads each group over the
north and the south macro row, and park macro g runs in group g. Groups 0
and 1 therefore hold nine macros and groups 2 and 3 hold eight.

.. list-table::
   :header-rows: 1

   * - group
     - macro instances
     - count
     - active macro power
   * - 0
     - ``u_frag.u_bank[b].u_way[0].u_ram`` (b = 0 to 7),
       ``u_frag.u_park.u_ram[0].u_ram``
     - 9
     - 26.5 mW
   * - 1
     - ``u_frag.u_bank[b].u_way[1].u_ram`` (b = 0 to 7),
       ``u_frag.u_park.u_ram[1].u_ram``
     - 9
     - 26.5 mW
   * - 2
     - ``u_frag.u_bank[b].u_way[2].u_ram`` (b = 0 to 7)
     - 8
     - 24.0 mW
   * - 3
     - ``u_frag.u_bank[b].u_way[3].u_ram`` (b = 0 to 7)
     - 8
     - 24.0 mW

The power column uses the specification's 3.0 mW per active
fakeram_256x128 and 2.5 mW per active fakeram7_64x256.

Fail bits
---------

Each macro has one fail bit. The context macro of bank b, way w is bit
4 x b + w of ``BIST_FAIL_LO``, and park macro p is bit p of
``BIST_FAIL_HI``. The registers themselves are described in the
Arnstadt-NAT interface, section Registers.

.. list-table::
   :header-rows: 1

   * - bank
     - way 0
     - way 1
     - way 2
     - way 3
   * - 0
     - ``BIST_FAIL_LO`` [0]
     - [1]
     - [2]
     - [3]
   * - 1
     - ``BIST_FAIL_LO`` [4]
     - [5]
     - [6]
     - [7]
   * - 2
     - ``BIST_FAIL_LO`` [8]
     - [9]
     - [10]
     - [11]
   * - 3
     - ``BIST_FAIL_LO`` [12]
     - [13]
     - [14]
     - [15]
   * - 4
     - ``BIST_FAIL_LO`` [16]
     - [17]
     - [18]
     - [19]
   * - 5
     - ``BIST_FAIL_LO`` [20]
     - [21]
     - [22]
     - [23]
   * - 6
     - ``BIST_FAIL_LO`` [24]
     - [25]
     - [26]
     - [27]
   * - 7
     - ``BIST_FAIL_LO`` [28]
     - [29]
     - [30]
     - [31]
   * - park
     - ``BIST_FAIL_HI`` [0]
     - ``BIST_FAIL_HI`` [1]
     - 
     - 

March C- and cycles
-------------------

The engine runs the six March C- elements over 256 addresses, one access a
cycle, with solid backgrounds (all zeros or all ones). Every group takes
the same 2,560 cycles, which is 10 accesses for each of 256 addresses.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - accesses per address
     - cycles
   * - w0
     - up
     - 1
     - 256
   * - r0, w1
     - up
     - 2
     - 512
   * - r1, w0
     - up
     - 2
     - 512
   * - r0, w1
     - down
     - 2
     - 512
   * - r1, w0
     - down
     - 2
     - 512
   * - r0
     - up
     - 1
     - 256
   * - group
     - 
     - 10
     - 2,560

A park macro has 64 words. Its strip enables it only while the address is
below 64, so it sees every element in address order with 640 accesses
inside the 2,560 cycles of its group. The next group starts in the cycle
after the last access of the one before, without a gap.

We derive the cycles of a whole run from the states of the BIST engine.
``BIST_CYCLES`` is set to 1 in the cycle that the start command reaches
the engine and counts every cycle until done.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - start command taken by the engine
     - 1
   * - drain, until the pipeline, the window and the release engine are
       empty and the park free list is full
     - D, at least 1
   * - clear the sticky fail bits
     - 1
   * - groups 0 to 3
     - 4 x 2,560 = 10,240
   * - wait for the last read to reach its fail bit, then capture
     - 8
   * - lower the collar selects ahead of the sweep
     - 3
   * - init sweep (start, 256 rows, done)
     - 258
   * - total
     - 10,511 + D

With an idle block a run takes 10,512 cycles. The bench's BIST run
measures 10,608 cycles in 4 groups, which puts 97 cycles in its drain. The
specification budgets 150 cycles for the longest drain (the pipeline and
128 parked fragments, with ``out_ready`` high), which gives 10,661 cycles,
under the limit of 12,000.

APB procedure
-------------

The registers and their bits are given in the Arnstadt-NAT interface,
sections Registers and BIST. A run goes as follows.

1. Write 1 to bit 0 of ``BIST_START``. A write while a run is in progress
   is ignored. The start clears the done and pass bits and the group count
   in ``STATUS``.
2. The block lowers ``in_ready`` and accepts no new beat. Accepted beats
   leave as usual, so ``out_ready`` must stay high until the drain ends.
   Every parked fragment leaves with status ``DROP_FLUSH`` and is counted
   in ``CNT_STATUS`` like any other drop.
3. Poll ``STATUS`` until bit 1 (busy) is low and bit 2 (done) is set. A
   run takes about 7.2 us at 678 ps.
4. Read ``STATUS`` bit 3 (pass) and bits [7:4] (groups run, 4), then
   ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` for the failing macros and
   ``BIST_CYCLES`` for the length of the run.

The fail registers are written only at the end of a run, and they keep
their values until the end of the next run or a core reset. The run ends
with an init sweep that writes every context row free, and ``in_ready``
rises after it. Every context is therefore gone, and the later fragments of
datagrams in progress find no translation. The pool table, ``CTRL``,
``AGE_LIMIT`` and the counters are kept.

Static IR drop per mode
-----------------------

We solve the static drop of each rail at the typical corner and its
nominal 0.7 V, fed at the bump points of the sign-off configuration on the
M9 straps (``make ir-bist``). An active macro draws the power given above
and an idle one nothing. In ``shift`` every macro is idle, since the chip
enables are held low while ``scan_en`` is high.

The logic draws its vectorless power with 0.1 transitions a cycle on the
inputs and the extracted parasitics. It takes the functional constraints
in ``func`` and in every BIST group, which overstates it in BIST, and the
shift constraints (``scan_clk`` at 10 ns on both trees) in ``shift``. The
specification's limit is 3 % per rail (21 mV) in ``func`` and ``bist``, and
we hold ``shift`` to the same limit.

.. list-table::
   :header-rows: 1

   * - mode
     - active macros
     - macro power
     - total power
     - VDD drop
     - VSS drop
     - run
   * - ``func``
     - 34
     - 101.0 mW
     - 243.9 mW
     - 1.49 %
     - 0.86 %
     - k13
   * - ``bist``, group 0
     - 9
     - 26.5 mW
     - 169.4 mW
     - 1.45 %
     - 0.86 %
     - k13
   * - ``bist``, group 1
     - 9
     - 26.5 mW
     - 169.4 mW
     - 1.43 %
     - 0.86 %
     - k13
   * - ``bist``, group 2
     - 8
     - 24.0 mW
     - 166.9 mW
     - 1.45 %
     - 0.86 %
     - k13
   * - ``bist``, group 3
     - 8
     - 24.0 mW
     - 166.9 mW
     - 1.44 %
     - 0.86 %
     - k13
   * - ``shift``
     - 0
     - 0 mW
     - 10.0 mW
     - 0.10 %
     - 0.06 %
     - k13

The logic draws 142.9 mW under the functional constraints and 10.0 mW in
``shift``. The logic sets the worst drop, near the same cells in every case, so a
BIST group lies within 0.06 % of ``func``. The macros have abstract views
with a typical corner only, so these figures are estimates.
