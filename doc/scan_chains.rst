Arnstadt-NAT scan chain list
============================

Every flop of the block except the ten reset synchronizer flops is an ASAP7
scan flop (SDFH) on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
The layout flow swaps the flops after the floorplan and stitches the chains
by location after a first global placement. An SDFH drives only QN, so every
flop inverts the bit that it passes on, and the buffers and inverters that
timing repair puts on the links can change the parity again. The chain list
therefore gives the polarity of every flop and of every chain.

Chain 15 begins with the 86 flops of the APB domain. In shift mode the APB
clock tree is far shorter than the core's, so a lockup latch (DLLx1, open
while the APB clock is low) follows the last APB flop and holds its bit for
half a shift cycle. The latch adds no stage to the chain and is not listed.

Producing the list
------------------

``make scan-chains`` writes ``scan_chains.rpt`` into the build folder and
copies it to ``handoff/scan_chains.rpt``, the committed hand-off file. It
traces each chain in the final netlist, from its ``scan_in`` port through
buffers and inverters to the SI pin of each scan flop and on from the QN
pin, passing through the lockup latch, and writes the list only when all of the
following hold:

- each chain reaches its own ``scan_out`` port, with no break or fork;
- the traced chains match the flow's own chain list flop for flop;
- every scan flop of the netlist is on exactly one chain;
- no chain ends on the first stage of a synchronizer (``stages[0]`` of a
  reset synchronizer, ``meta`` of a two-flop synchronizer), whose output
  would otherwise reach a port.

``make signoff`` builds the list, and the sign-off command's rebuilt check
compares the committed hand-off file with it, so a release's list is the one
traced from that release's netlist.

Format
------

Two comment lines start the file: the first says that ``make scan-chains``
(``scripts/scan_chains.py``) generated it from the routed netlist, the second
names the fields. Each chain then starts with a header line, followed by one line for each flop in
shift order, the flop next to ``scan_in`` first.

.. list-table:: Header line (``chain 5 scan_in[5] scan_out[5] 1737 inverting``)
   :header-rows: 1

   * - field
     - content
   * - 1
     - the word ``chain``
   * - 2
     - chain number, 0 to 15
   * - 3
     - scan input port
   * - 4
     - scan output port
   * - 5
     - length in flops, which is also the number of ``scan_clk`` cycles from
       ``scan_in`` to ``scan_out``
   * - 6
     - ``inverting`` if ``scan_out`` gives the complement of the bit shifted in,
       ``direct`` otherwise

.. list-table:: Flop line
   :header-rows: 1

   * - field
     - content
   * - 1
     - position, 1 next to ``scan_in``
   * - 2
     - 1 if the flop holds the complement of the bit shifted in at
       ``scan_in``, 0 if it holds the bit itself
   * - 3
     - cell
   * - 4
     - instance name in the final netlist, without Verilog escapes

The value that a flop holds is the value at its SI pin when ``scan_clk``
rises, so the bit on QN is the complement of what field 2 implies.

Shift simulation
----------------

``make scan-check`` runs the final netlist in the simulator with the kit's
cell models, zero delay and the SRAM models. The testbench holds
``test_mode`` and ``scan_en`` high and both resets asserted while the core
and APB clocks keep running, so a clock mux that let them through would
corrupt the shift. It shifts a pseudo-random sequence of its own into each
``scan_in``, 64 bits longer than the longest chain, and finds for each chain
the smallest delay at which ``scan_out`` follows ``scan_in``, straight or
inverted. That delay and polarity must equal the header line of the chain
list. The flops start unknown, so no shorter delay can match.

``make scan-check-fails`` shows that both checks fail on bad input. In one
copy of the netlist two flops on chains 3 and 9 exchange their SI nets, and
the shift must fail on exactly those two chains while the chain list refuses
the copy. In another, the last flop of chain 0 takes the name of a
synchronizer's first stage, which the chain list must refuse.
