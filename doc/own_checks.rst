Arnstadt-NAT checks outside the sign-off command
================================================

The sign-off command reports clock latency, skew and utilization as figures but does not
hold them to the specification's limits, and it does not look at threshold flavours, the
collar, the scan chains, BIST power or the reset behaviour from an unknown state. We
cover these with scripts of our own. ``make signoff`` runs them after the command, and
each fails on a miss or when it cannot read its input. Every check has a ``-fails``
target that runs it on a bad input and must fail.

.. list-table::
   :header-rows: 1

   * - target
     - checks
     - bad input
   * - ``clock-tree``
     - core clock insertion at most 380 ps over every sink, skew at most 60 ps over the
       registers, at SS, TT and FF in ``func`` and ``bist``; the same figures reported
       in ``shift`` without a bound
     - limits lowered to 100 ps and 5 ps
   * - ``clock-trunk``
     - each trunk net of the core clock (listed by the clock tree stage), and each net
       of the scan clock's route from its pin to the clock muxes, carries the trunk
       rule, which gives M6 and M7 at least double the minimum width and spacing, and
       has at most 1 um of wire below M6 farther than 8 um from a cell or port pin on
       its net
     - the rule's M6 width made minimum; a trunk net's M6 wires moved to M4
   * - ``vt-share``
     - SLVT at most 25 % of the standard cells
     - every RVT cell made SLVT
   * - ``outline``
     - core aspect 1.25:1 within 1 %, utilization at most 63 % at RTL freeze (on
       release 1.0's floorplan, which ``make release-1.0`` builds from its commit), the
       current floorplan's utilization reported, final die equal to the floorplan's
     - final die 20 um wider
   * - ``collar-depth``
     - at most one logic cell from the launching register to every memory address, write
       data, write enable and chip enable pin (4,944 pins)
     - every buffer made an AND gate
   * - ``chains``
     - 16 chains within 10 %, the chain list equal to the chains traced from each
       ``scan_in`` to its ``scan_out``
     - two flops of chain 0 swapped in the list
   * - ``ir-bist``
     - static drop at most 3 % per rail for each BIST group, with every memory active,
       and in scan shift with every memory disabled
     - one feed point per rail
   * - ``scan-check``
     - a sequence shifted through all 16 chains of the final netlist appears at each
       ``scan_out`` after the listed length, with the listed polarity
     - two chain links swapped in a copy of the netlist
   * - ``netlist-bist``
     - the BIST run on the final netlist passes, and a fault planted in each of the 34
       macros in turn is reported on exactly that macro's fail bit
     - two macros' names swapped in a copy of the netlist
   * - ``reset-check``
     - from an unknown state, after each reset at its minimum length, no control output
       is unknown
     - the core reset left out at power-up
   * - our SPEF (``build/flow/own/final.spef``, read by ``clock-tree`` and ``ir-bist``)
     - the extraction fails unless the written SPEF ends with ``*END``, so that a write
       left short is not read as a layout with fewer wires
     - ``spef-whole-fails``: a copy cut after its first 1,000 lines

Results of run k15
------------------

``make signoff`` on a clean clone of commit 5cc5ce3 (release 1.1) ran every check after
the sign-off command, on the final layout of that run, which is run t2's byte for byte.
All passed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``clock-tree``
     - insertion 378.1, 294.1 and 247.7 ps at SS, TT and FF in ``func`` and ``bist``;
       register skew 33.7, 31.3 and 30.8 ps; ``shift`` 443.7 ps at SS, 134.1 ps of it
       from ``scan_clk`` to the tree root
   * - ``clock-trunk``
     - trunk 246.0 of 246.5 um on M6 and M7; scan clock route 350.9 of 355.5 um, with
       0.3 um of jogs below M6 on one net
   * - ``vt-share``
     - SLVT 16.1 %
   * - ``outline``
     - 62.99 % at 1.2501:1 on release 1.0's floorplan; the mended RTL's floorplan 63.19 %,
       reported; final die equal to the floorplan's
   * - ``collar-depth``
     - one logic level at worst
   * - ``chains``
     - 16 chains of 1,789 flops, 0.00 % apart, traced as listed
   * - ``ir-bist``
     - 1.61 to 1.63 % on VDD, 1.04 % on VSS; 1.67 % and 1.04 % with every memory active; 0.11 % and 0.07 % in scan shift
   * - ``scan-check``
     - all 16 chains shift in the final netlist
   * - ``netlist-bist``
     - passes clean, and each of the 34 planted faults is reported on its own fail bit
   * - ``reset-check``
     - passes for all three orders of release

Measurement
-----------

- Clock arrivals are the middle of the early and late figures, so the 5 % derates
  cancel. The sinks are every register, clock gate and memory clock pin behind the core
  clock mux. Skew is taken over the registers alone, because the memories are clocked
  ahead of them on purpose. The memory offset is the mean register arrival less each
  memory's arrival. Insertion counts from the clock pin in every mode, and in ``shift``
  the part from ``scan_clk`` on the south edge to the mux is shown as well.
- The insertion and skew limits are the core clock's, set so that the neighbouring
  stages can balance against it in functional operation. In ``shift`` the scan clock
  runs at 100 MHz from a tester, nothing outside the block balances against it, and its
  route from the south edge adds about 130 ps at SS ahead of the muxes. The
  check therefore reports ``shift`` without holding it to these limits. Shift timing
  itself is judged by the sign-off command's slack check in ``shift``.
- The router makes jogs of a few tenths of a micron below M6 where a trunk or scan clock
  wire changes tracks. Up to 1 um of such wire per net is reported and allowed.
- The share of flavours counts logic, buffers, flops, clock gates and tie cells. Fill,
  decap and tap cells and the memories are left out.
- The core is the box around the rows and the macros. Utilization is standard-cell and
  macro area over the core.
- The collar check walks back from each memory input to the registers that launch it.
  Buffers, inverters and delay cells add no level. The collar select registers and the
  test ports are static in every mode and start no path.
- The drop is solved at the typical corner and its nominal 0.7 V, fed at the bump points
  of the sign-off configuration. Each active memory draws 3.0 mW (context) or 2.5 mW
  (park) and an idle one nothing. The logic draws its vectorless power at the typical
  corner with the extracted parasitics and 0.1 transitions a cycle on the inputs. It
  takes the functional constraints in every BIST group and with every memory active,
  which overstates the logic in BIST. In scan shift it takes the shift constraints
  (``scan_clk`` at 10 ns on both trees), and every memory is idle, since the chip
  enables are held low while ``scan_en`` is high. M8 and M9 get 0.4 ohm a square, the
  value the sign-off uses, since the platform gives them none.
- The simulations are zero-delay, with the kit's cell models. They check wiring, the
  clock muxes and the reset bypass, not timing.
