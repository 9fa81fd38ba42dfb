First route
===========

The flow reached detailed routing and the GDS on a later state of the RTL: 106,277 cells
and 27,789 registers from synthesis, a core of 358.5 x 287.0 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - wall time
   * - synthesis
     - 
     - 
     - 
     - 20 s
   * - floorplan, grid, scan
     - 
     - 
     - 
     - 30 s
   * - placement
     - -294
     - -264
     - -39
     - 1.7 min
   * - clock tree
     - -275
     - -683
     - -89
     - 6 min
   * - route
     - -426
     - -1,163
     - -44
     - 7.5 min

Slacks are the flow's, at the slow corner for setup and the fast corner for hold, on
estimated wires. The router left no violation. In the run before, two markers remained on
the core clock pin (M7 width table and minimum area), because the floorplan gave that pin
a size of its own. It now takes the layer's least size, and the markers are gone.

The clock tree still had 410 to 440 ps of insertion delay, over the 380 ps limit, and
hold repair added 23,541 buffers, most of them on scan shift paths (see
"First clock tree"). Setup is missed by the RTL's own paths, which go back to the RTL.

Not run: sign-off of the routed design (slack, electrical, drop, decks).
