Hand-off views, read back on run k10
====================================

We built the hand-off views with ``make views`` and read each one back with
``make views-check``, first on the layout of run k9 while the rules were written, and
then on the final layout of run k10, in its own build folder after its sign-off. The
figures below are k10's unless marked.

The views
---------

Every OpenROAD session in ``make views`` reads the final DEF with the kit's LEFs and runs
on one thread. Each timing corner gets a session of its own. The three corner sessions
and the abstract took 7 minutes together on k9's layout.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/flow/views``
     - made by
   * - abstract
     - ``arnstadt_nat.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing model at SS, TT, FF
     - ``arnstadt_nat_SS.lib`` and the others
     - ``write_timing_model``, functional mode, from an SDC without ``set_driving_cell``
   * - parasitics at SS, TT, FF
     - ``arnstadt_nat_SS.spef`` and the others
     - ``extract_parasitics``, the kit's rules, model index 0
   * - netlist
     - ``arnstadt_nat.v``
     - copy of the flow's ``final.v``
   * - constraints
     - ``sdc/func.sdc``, ``sdc/bist.sdc``, ``sdc/shift.sdc``
     - the mode files, with the shared functional constraints in line
   * - GDS
     - ``build/flow/arnstadt_nat.gds``
     - ``make gds``, macros merged by KLayout

Sign-off extracted SS, TT and FF with the same rule file and the same model index, and
its three SPEF files are identical. Ours are identical to each other too. They differ
from sign-off's in one respect. Sign-off gives the cut layers the kit's via resistances
(17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9), while the flow's extraction leaves
them at the technology LEF's zero. On k9's layout our files had 1,470,202 resistor segments against
1,964,931 and were 360 MB against 390 MB, with the same 133,655 nets. On k10's
layout each of ours is 351 MB.

Read-back
---------

Each view was read in a session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - abstract
     - OpenROAD (``read_lef``, odb queries)
     - PASS
   * - abstract and models, around ``tests/cases/views_wrapper.v``
     - OpenROAD, one session per corner
     - PASS at SS, TT and FF
   * - netlist, SPEF and functional constraints
     - OpenSTA (``sta``), one session per corner
     - PASS at SS, TT and FF
   * - netlist, SS SPEF, BIST and shift constraints
     - OpenSTA
     - PASS in BIST and shift
   * - GDS
     - KLayout in batch mode
     - PASS

Abstract
~~~~~~~~

The macro is 363.474 by 291.600 um, the die of the DEF, and has class BLOCK. Its 1,164
signal pins are exactly the ports of the netlist, bit for bit, and every one lies on the
edge that the floorplan check expects, on M4 to M7 (k10):

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west (descriptors in)
     - M4 / M6
     - 296 / 218
   * - east (descriptors out)
     - M4 / M6
     - 307 / 207
   * - south (APB, timestamp, resets, scan and test, ``scan_clk`` among them)
     - M5 / M7
     - 81 / 54
   * - north, within 30 um of the northwest corner (``core_clk``)
     - M7
     - 1

VDD (USE POWER) has 44 shapes and VSS (USE GROUND) 45, all of them M9 straps of
287.3 um across the block. OpenROAD wrote them as supply pins, so no script of ours edits
its output. The obstructions cover the whole block on M1 to M9, M8 included, and also on
the six threshold implant layers (LVTN to SLVTP), which the writer adds for every occupied
layer.

Timing models
~~~~~~~~~~~~~

Each model has the same arcs at every corner: 585 setup, 583 hold and 564 clock-to-output
arcs, and a minimum and maximum clock tree path for each of ``core_clk`` and ``apb_clk``.
The pins match the netlist's ports, and VDD and VSS are supply pins.

The wrapper holds the block as a macro of the abstract and the model. Its constraints
give every input a BUFx4_ASAP7_75t_L driver and every output 10 fF, 270 ps of input delay
on the descriptors in, 305 ps of output delay on the descriptors out, 300 ps on the
timestamp and 5 ns on APB, with 20 ps of setup and 8 ps of hold uncertainty. The clocks
are ideal at the wrapper, so the timer takes the model's clock tree delay off each arc,
which counts the budgets from the block's own clock arrival, as its constraints do. 1,115
endpoints are timed at each corner and none is unconstrained.

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
     - ``out_valid`` arrival, late (ps)
   * - SS
     - 96.8
     - 89.1
     - 243.0
   * - TT
     - 171.0
     - 65.6
     - 179.3
   * - FF
     - 207.4
     - 52.1
     - 141.9 (read at commit 0433ee0)

Netlist, SPEF and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA read the netlist (292,846 instances, 132,675 nets, 1,164 ports), the corner's
SPEF (132,621 nets) and ``sdc/func.sdc``. Eighty drivers have no wires: the ten unread
inputs (``apb_paddr[1:0]``, ``ts_now[7:0]``) and 70 unloaded adder outputs (CON, SN). The
flat figures are close to sign-off's:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, ours / sign-off (ps)
     - hold, ours / sign-off (ps)
   * - func SS
     - 10.0 / 7.6
     - 19.2 / 20.2
   * - func TT
     - 130.7 / 118.6
     - 12.6 / 12.4
   * - func FF
     - 179.3 / 156.2
     - 7.5 / 7.1
   * - bist SS
     - 10.0 / 7.6
     - 19.2 / 20.2
   * - shift SS
     - 1,166.1 / 1,146.7
     - 15.0 / 18.2

The setup gap is larger at TT and FF than at SS. We have not traced it. The missing via
resistance and the sign-off's own copies of the sequential Liberty files are two
differences that we know of.

GDS
~~~

KLayout reads the GDS with the single top cell ``arnstadt_nat``, 320 cells, 47 layers and
a bounding box from (0, 0) to (363.474, 291.600) um, which equals the die. The memories
have no layout in the kit, so ``fakeram_256x128`` (32 instances) and ``fakeram7_64x256``
(2 instances) are empty cells, and they are the only empty cells.

Read again on the release layout
--------------------------------

At commit 1d52b20 we built the views again in a working build folder and read them back
with ``make views-check`` (38 minutes on one thread, beside the release run's sign-off).
The flow gave the same final DEF and netlist as run k10, byte for byte, and as the
release run k11 on its clean clone. Every part passed again, and every figure in the
tables above came out the same.

At commit 0433ee0, the candidate of release run k12, we built the views again from that
run's final layout, in a clean clone of the commit with a copy of the run's flow folder
(file times kept, so that make rebuilt no stage), and read them back with ``make
views-check`` (37 minutes, beside the run's sign-off command). The final DEF and netlist
are k10's byte for byte. Every part passed again, with the same figures, and the FF
arrival at ``out_valid`` that the earlier reading left out is 141.9 ps.

At the release commit ddbb7e3, run v13 built the views in the clean clone of release run
k13 right after that run's ``make signoff`` (so from the release run's own build folder)
and read them back with ``make views-check`` (40 minutes, beside a sign-off command).
Every part passed, and every line that the read-back prints (slacks, counts, pins,
obstructions) equals v12's. The three models' clock-to-output at ``out_valid`` is again
589.6, 452.2 and 376.5 ps at SS, TT and FF (``scripts/liberty_clock_to_output.py``).

One corner a session
~~~~~~~~~~~~~~~~~~~~

With several corners loaded in one session, a timing model of the fast corner can take
the slow corner's clock-to-output, which would hide hold misses at the top. ``make
views`` writes each model in a session of its own. To see that the models differ as the
corners do, we read the first entry (1.44 fF of load) of the rising clock-to-output table
of each of the 564 outputs in the three models of commit 0433ee0. The figures include the
block's clock tree, since the wrapper's clocks are ideal.

.. list-table::
   :header-rows: 1

   * - model
     - ``out_valid`` (ps)
     - fastest output (ps)
     - slowest output (ps)
   * - SS
     - 589.6
     - 489.2
     - 929.3
   * - TT
     - 452.2
     - 371.1
     - 674.1
   * - FF
     - 376.5
     - 305.5
     - 531.9

The FF model's clock-to-output is its own, 36 % below SS's at ``out_valid``. The figures
come from ``scripts/liberty_clock_to_output.py``, run once on the three models; it is a
reading that judges nothing and is not part of ``make views-check``.

The check's own failure
-----------------------

``make views-check-fails`` removes the M8 obstruction from a copy of the abstract. On k10 the
check then ends with::

    MISS  obstruction on M8 covers 0% of the block
    FAIL: abstract build/flow/views/check/no_m8.lef: obstruction on M8 covers 0% of the block

On k9's layout we also gave the GDS check a die of 300 um width by hand. It failed on the bounding box
with exit status 1.

What was not checked
--------------------

- ``make views`` ran in a run's build folder after its ``make signoff`` (k10's, and in
  v13 release run k13's), so the GDS is the one that run merged. It was not run from a
  clean checkout on its own.
- The timing models cover functional mode only. BIST and shift were read on the flat
  netlist, not as models.
- The mode files still source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for
  the mean clock arrival. A reader without it cannot load them.
- The netlist keeps the fill, decap and tap instances (167,211 lines), which OpenSTA
  turns into black boxes with a warning each.
- No tool other than OpenROAD, OpenSTA and KLayout read the views. The abstract has no
  antenna data.
- The GDS was not compared with the DEF beyond the bounding box and the memories, and
  no DRC or LVS was run on it here.
