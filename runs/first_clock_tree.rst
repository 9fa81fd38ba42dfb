First clock tree
================

The first clock trees on the complete RTL missed two targets of the plan, and hold repair
ran into its buffer limit.

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk latency (ps)
     - skew (ps)
   * - root where the placer put the clock mux (south middle)
     - 366 to 402
     - 36
   * - root at the northwest corner of the band, large buffers
     - 439 to 468
     - 28
   * - same root, clock gates copied, smaller buffers
     - 400 to 427
     - 27

The limit is 380 ps. A clock path to an output FIFO register shows why: seven buffer
levels reach the ICG of a 512-bit stage, and four more follow it, since one ICGx1 clocks
the whole stage. Copying the gates beside their registers won 40 ps. The trunk of the
plan (M6 and M7 at double width and spacing to the centre of the band) is not built yet,
and is the next step.

Hold
----

Hold repair at the fast corner stopped at its limit of about 23,000 buffers with hold
still missed by up to 173 ps. Counting the hold buffers by the pin they drive:

.. list-table::
   :header-rows: 1

   * - driven pin
     - hold buffers
   * - scan input (SI) of the next flop in a chain
     - 12,969
   * - chains of hold buffers
     - 2,907
   * - data inputs of flops
     - 2,479
   * - collar cells and other logic
     - 4,400
   * - macro pins
     - 310

Shift paths are most of it: an SDFH clock-to-output at the fast corner barely covers
the SI hold time and the 8 ps uncertainty, so any skew between neighbours on a chain
fails. Ordering each chain by clock leaf, or by falling arrival, is the fix we will try.

The memories were first taken off the tree and hung one level above the leaf nearest
their clock pin. That clocked them up to 150 ps late, because the nearest leaf belonged
to a slow branch, and hold into the memories failed by 173 ps. The flow now keeps them
on the tree and moves each one up to the input of its own leaf buffer, one buffer delay
ahead of the registers. Its effect on hold is still to be measured.
