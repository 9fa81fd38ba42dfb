Arnstadt-NAT specification
==========================

Arnstadt-NAT rewrites the source address and port of IPv4 packet
descriptors for one 1.6 Tb/s pipe of a carrier-grade NAT chip, with one
instance in each of the four pipes. Unfragmented packets and first
fragments arrive with their translation. Later fragments carry no L4
header, so they find the translation in a context table that the first
fragment wrote. Fragments that arrive before their first fragment are
parked and released once it inserts.

The block is built flat in ASAP7 as one level, ``arnstadt_nat``, at
1.475 GHz (678 ps), with about 82,000 placed cells and 34 SRAM macros. What
is seen at the ports and registers is given in the Arnstadt-NAT interface,
and this note does not repeat it. The faults found in the plan and their
fixes are listed in the Arnstadt-NAT design review.

Function
--------

Each cycle the block can take one 512-bit beat from session lookup, holding
two 256-bit descriptors. Lane 0 (bits [255:0]) is the older one. S1 sorts
each descriptor as unfragmented, first fragment or later fragment, and
hashes its key (source, destination, protocol and identification, 88 bits)
to 11 bits. Hash bits [10:8] pick one of 8 banks and bits [7:0] the row.

First fragments insert a context with their translation. Later fragments
look their key up and inherit the translation, or park when the first
fragment has not been seen. The rewriter then puts the pool address into
``ip_src``, the new port into ``l4_sport`` where the L4 header is present,
and updates the IP and L4 checksums incrementally. A scrubber frees aged
contexts in bank cycles that nothing else needs.

The block takes two descriptors a cycle on unfragmented traffic and at
least 1.5 on all-fragment traffic. The sizing parameter ``LANES`` is 2 in
the built configuration. One lane is accepted by the requirements (one
descriptor a cycle, about a third fewer cells), but then the two throughput
goals cannot be met.

Pipeline
--------

Each lane runs the same stages. Unfragmented descriptors pass S2 to S6
without a table access but keep their slot, so descriptors that do not park
leave in acceptance order at a fixed latency.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
     - place
   * - S0
     - R0
     - input register, two-beat skid buffer, registered ``in_ready``
     - west edge
   * - S1
     - R1
     - classify, key, hash, compare the two lanes' keys, detect a bank
       conflict between the lanes
     - west end of the band
   * - S2
     - R2
     - reserve window entries, bank arbitration
     - centre
   * - S3
     - R3
     - request register at the bank, collar cell, SRAM address edge
     - bank strip
   * - S4
     - R4
     - SRAM read, 4-way compare, digest register
     - bank strip
   * - S5
     - R5
     - digest returns to the centre, window compare
     - centre
   * - S6
     - R6
     - resolve (hit, insert, park, release, drop), window and park writes
     - centre
   * - S7
     - R7
     - pool table read, release slots filled
     - east end of the band
   * - S8
     - R8
     - field swap, incremental IP and L4 checksums
     - east end of the band
   * - S9
     - R9
     - output FIFO head, registered ``out_ready``
     - east edge

A beat accepted in cycle 0 is in R0 in cycle 1 and in the output register
R9 in cycle 10, so the latency without a hold is 10 cycles against the 13
allowed. An accepted beat may therefore be held for 3 cycles in all.

Holds arise only at S2, from a second lane read to the same bank, from a
window write that has waited and takes the bank ahead of lane reads, and
from a full window. S1 detects a conflict between the two lanes of a beat
(one extra S2 cycle). The fragment engine counts the beats accepted but not
yet past S2 and their conflicts, and lowers ``in_ready`` before a beat
accepted in the next cycle could be held more than 3 cycles. Because
``in_ready`` is registered and the skid holds two beats, that decision is
taken one cycle ahead. From S3 onwards the pipeline never stalls. S6 never
waits for a window entry because the entry is reserved at S2. A low
``out_ready`` is absorbed by the output FIFO, whose fill also lowers
``in_ready``.

Context table
-------------

The table has 8 banks of 4 ways. Each way is one fakeram_256x128 with 256
rows, so the table holds 8,192 contexts. A context is one 128-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - [87:0]
     - key
     - ``{ip_src, ip_dst, ip_proto, ip_id}``, ``ip_id`` in [15:0]
   * - [89:88]
     - state
     - 0 free, 1 pending, 2 valid
   * - [97:90]
     - age
     - ``ts_now[15:8]`` at insert or refresh
   * - [103:98]
     - pool
     - pool index of the new source address, when valid
   * - [119:104]
     - port
     - new source port, when valid
   * - [104:98], [111:105]
     - head, tail
     - first and last park entry of the list, when pending
   * - [127:120]
     - spare
     - zero

The 512 bits that a bank reads never leave its strip. The 4-way compare
sits beside the macros and a digest of about 90 bits goes to the centre:
the hit and free vectors, the fields of the hit entry, and the ages for the
scrubber.

Forwarding window and history
-----------------------------

Every change of a context is first an entry of the 12-entry forwarding
window. An entry holds the bank, row, way mask and new word of a change. It
is reserved at S2 before the read issues, filled at S6, and retires when its
SRAM write lands. S6 gives the entry back when the fragment only hits or is
dropped. When no entry is free the beat waits at S2, so S6 never waits.

S6 resolves each descriptor against the current table. It builds the view
of its row from the digest, then overlays, oldest first, the landed-write
history, the window writes (the one in flight to the SRAM included) and
the change made by the older lane of the same beat. Each entry overrides
whole contexts of the ways in its mask, so a way that a scrubber entry
frees counts as free for a later insert. Free ways for an insert are taken
from this view.

The following rules were decided by the models (see Model results):

- A landed write stays in the history until every read that sampled its row
  before it landed has resolved at S6. This includes a lane-0 digest held
  while lane 1 of the same beat waits for the bank, and scrubber reads. The
  plan's fixed three-cycle history loses such writes. With the 3-cycle hold
  budget, the history needs at most 6 landings per bank.
- Window writes to one bank issue in the order in which they were resolved.
  A newer write to a way must never land before an older one, since the
  SRAM would keep the older word once both left the history.
- A window write that has waited one cycle takes its bank ahead of lane
  reads, so writes always drain and the window cannot deadlock.
- Entries are reserved at S2 in acceptance order, so resolved entries are
  always older than reserved ones.

When both lanes of a beat carry one key, lane 1 issues no read and
resolves from lane 0's view after lane 0's change. Fragments of one packet
often share a beat, and this keeps them from costing a bank conflict.

Park buffer and release
-----------------------

The park buffer holds 128 descriptors in two fakeram7_64x256 macros, 64 in
each. The list links live in a 128 x 7 flop table, and each macro keeps its
own free entries.

A park macro has a single port and takes at most one write a cycle
(decided by the models). Two fragments that park in one cycle are steered
to different macros where both have a free entry. Otherwise the second
write waits a cycle in the write queue of its macro, so no fragment is
dropped as ``DROP_PARK_FULL`` while an entry is free. Park writes take the
macro port ahead of release reads, and the release engine never reads an
entry before its write is done.

A first fragment that finds a pending context makes it valid and hands the
list (head, tail, translation) to the release engine. The scrubber and a
BIST flush hand lists over in the same way, marked as drops. The release
engine reads one entry a cycle, follows the links, and frees each entry as
it reads it. Released descriptors take empty lane slots at S7, either the
slot of a descriptor that parked or an empty half.
When released descriptors have waited too long for a slot, the input drops
``in_ready`` for a beat to make room.

Scrubber
--------

The scrubber walks every row of every bank. It reads a row in a bank cycle
that no sweep, write or lane read needs, and only while no beat waits at S2
(decided by the models, since a scrubber read could otherwise take the
window entry that the waiting beat needs). Its read resolves at S6 like a
lookup. It cancels when a window write, a history entry or a lane read in
S3 to S6 touches the same row, and the row is tried again on a later visit.
Otherwise it frees the aged contexts of the row through one window entry,
and hands the list of an aged pending context to the release engine as
``DROP_AGED``. The scrubber reserves its window entry when its read issues.

A context is aged when ``ts_now[15:8]`` minus its age field, modulo 256, is
greater than ``AGE_LIMIT``. At idle input each bank is free in every cycle,
so a pass over the 256 rows of all banks takes 256 cycles, well within the
1,024 cycles that the interface allows.

After a reset or a BIST run the SRAMs hold no defined data. The init sweep
writes every row free in all banks at once (256 cycles) before ``in_ready``
rises. It outranks every other bank user, and the scrubber stays off until
it ends.

Memory BIST
-----------

The BIST engine runs March C- (10N, ten accesses per address) at core speed through a collar at every
macro. It broadcasts its commands through a register stage in each bank
strip and in the park buffer. Each collar compares its own read data and
keeps a sticky fail bit, so no read data crosses the die for BIST. Group g
is way g of all eight banks, which spreads each group over both rows, and
park macro g runs in group g.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - March C- cycles
     - macro power
   * - 0
     - way 0 of 8 banks, park macro 0
     - 2,560
     - 26.5 mW
   * - 1
     - way 1 of 8 banks, park macro 1
     - 2,560
     - 26.5 mW
   * - 2
     - way 2 of 8 banks
     - 2,560
     - 24.0 mW
   * - 3
     - way 3 of 8 banks
     - 2,560
     - 24.0 mW

A context macro takes 10 x 256 = 2,560 cycles and a park macro 640, which
fit in the same group. The run is budgeted as follows, with ``out_ready``
high during the drain.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - start command through the handshake and register stages
     - 10
   * - drain the pipeline (13) and flush 128 parked fragments at one a cycle
     - 150
   * - four groups of March C-
     - 10,240
   * - command and result pipeline per group, 4 x 8
     - 32
   * - init sweep
     - 256
   * - total
     - 10,688

This leaves about 1,300 cycles against the limit of 12,000. A BIST run
first lowers ``in_ready``, drains the pipeline and releases every pending
list as ``DROP_FLUSH``, and starts once the park free lists are full.

The collar adds exactly one logic cell (an AO22, since the kit has no mux
cell) to every functional SRAM address, data, write enable and chip enable
path, and every such input comes straight from a register. The chip enables
are blocked on the select side while ``test_mode`` and ``scan_en`` are
high, so the functional enable path also keeps one cell.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``core_clk``
     - 678 ps
     - everything but the APB slave
   * - ``apb_clk``
     - 10 ns
     - APB slave and its handshake side
   * - ``scan_clk``
     - 10 ns
     - both trees in scan shift

The clocks are asynchronous to each other. ``core_clk`` enters at the
northwest corner. The root (test clock mux and root buffer) sits at the
northwest corner of the middle band. A trunk of double width and spacing
(M6 horizontal, M7 vertical) takes the clock to the centre of the band,
and a balanced tree fans out to the four quadrants. Insertion delay is at
most 380 ps over every sink, SRAM clock pins included, and skew at most
60 ps over the registers, at every corner.

The SRAMs need 50 ps of hold (55 ps with the double derate of their
typical-only view), and a register with one collar cell arrives about 52 ps
after the clock at FF. With 8 ps of hold uncertainty that misses by about
11 ps on some 2,000 SRAM inputs. The SRAM clock pins are therefore taken
off the balanced tree and clocked about 40 ps ahead of their request
registers, which gives about 29 ps of hold margin without delay cells. The
request path from register to SRAM pin loses those 40 ps of its 678 ps,
which is easy over one cell, and the read path from the SRAM gains them.
Skew is judged over the registers and insertion delay over all sinks.

Configuration crosses from the APB domain to the core by a toggle
handshake, and status comes back the same way with held data. Each reset
is asserted asynchronously and released through a two-flop synchronizer in
its own domain. Each reset is also synchronized into the other domain, and
both toggle flops of every handshake are held at 0 while either reset is
active, so a reset of one side makes no edge and replays no command. The
synchronized reset drops the domain's handshake outputs (``in_ready``,
``out_valid``, ``apb_pready``) through one gate. Other flops reset
synchronously, since ASAP7 scan flops have no asynchronous reset.

The minimum reset lengths are given in the Arnstadt-NAT interface, section
Resets. Eight ``apb_clk`` cycles cover the two-flop synchronizer of either
domain (two cycles of the slower clock), the crossing of the reset into the
other domain that holds the toggles at 0 (two more), and an APB access in
progress (two), with two cycles to spare. The pipeline needs only that the
synchronized core reset is active for one core cycle, which it is for more
than 100.

With ``test_mode`` high, clock muxes at both roots put ``scan_clk`` on the
core and APB trees, the reset synchronizers are bypassed, and the SRAM chip
enables are held low while ``scan_en`` is high. Every flop but the reset
synchronizers is on one of 16 chains of equal length within 10%. Clock
gates are ICGs whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``core_clk``, ``apb_clk``
     - ``test_mode`` 0, ``scan_en`` 0, collar select 0
   * - ``bist``
     - ``core_clk``, ``apb_clk``
     - ``test_mode`` 0, ``scan_en`` 0, collar select 1
   * - ``shift``
     - ``scan_clk`` on both trees
     - ``test_mode`` 1, ``scan_en`` free

Floorplan
---------

The macro sizes are taken from the kit's abstracts. Both macros have all
their pins on one long edge, with address and control at one end.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - fakeram_256x128
     - 16.72 x 84.0 um, 1,404.5 um2, 32 of them 44,943 um2
   * - fakeram7_64x256
     - 33.25 x 46.8 um, 1,556.1 um2, 2 of them 3,112 um2
   * - macros
     - 48,056 um2
   * - standard cells (estimate)
     - about 13,000 um2
   * - core at 63% (cells and macros over core)
     - about 97,000 um2
   * - outline at 1.25:1
     - about 348 x 278 um
   * - north and south macro rows
     - 84 um each
   * - middle band
     - about 110 um
   * - routing channel per macro pair
     - about 7.4 um, halos included

Banks 0 to 3 form the north row and banks 4 to 7 the south row, four ways
each, flush with the core edge. A row holds 16 macros (267.5 um). Ways are
mirrored in pairs so that their pin edges face a routing channel, and the
pairs stand back to back 3 um apart. The remaining width, 348 - 267.5 -
7 x 3 = 59.5 um, gives eight channels of about 7.4 um each, of which 3 um
are the two 1.5 um halos. The channels carry a hard placement blockage. The
rows are turned so that the address and control pins of every macro lie at
the band. The macros block only M1 to M4, so pin escape and north-south
signals also use M5 to M7 over them.

The middle band, about 278 - 2 x 84 = 110 um tall, runs the full width.
Bank strips line its north and south edges under their banks (request and
digest registers, collar cells, compares). The west end holds the clock
root, the input registers and the classifier. The centre holds arbitration,
window, resolve, scrubber and BIST engine. The east end holds the two park
macros (2 x 33.25 um wide, 46.8 um tall, within the band), the release
engine, pool table, rewriter and output FIFO.

``in_*`` pins sit on the west edge and ``out_*`` pins on the east edge,
both centred on the band. APB, timestamp, scan and test pins sit near the
middle of the south edge and reach the band over the south row on M5 and
M7. The outline is fixed from the measured area at RTL freeze.

Power
-----

M1 and M2 rails run along the rows. Straps on M8 and M9 carry the grid, with
via stacks down to the rails and to the macros' M4 supply bars. Signals stay
on M1 to M7. IR drop is judged at feed points on the M9 straps that stand
for the chip's bump grid over the block, 40 um apart per rail, which gives
about 9 x 7 = 63 feed points per rail. Since the block is flat, the whole
static budget of 3% per rail is ours, 21 mV at the nominal 0.7 V. In
``func`` the macros alone draw about 144 mA at 0.7 V, or about 2.3 mA per
feed point.

.. list-table::
   :header-rows: 1

   * - mode
     - active macros
     - macro power
   * - ``func``
     - all 32 context and 2 park macros
     - 32 x 3.0 + 2 x 2.5 = 101 mW
   * - ``bist``, groups 0 and 1
     - 8 context and 1 park macro
     - 26.5 mW
   * - ``bist``, groups 2 and 3
     - 8 context macros
     - 24.0 mW

Logic power comes from the activity of the sustained-workload bench run.
BIST IR is judged for each group on its own. Figures that rest on the
abstract SRAM views are estimates.

Size
----

We expect about 20,000 flops (pipelines of 512 bits a stage, request and
write-data registers at the macros, window, link table, pool table, output
FIFO) and about 60,000 other cells at ``LANES`` = 2, near the estimate of
82,000. One lane halves the pipelines and the window compares. The first
synthesis counts the cells, and ``LANES`` is then set within 1 to 2 to come
nearest 82,000.

Model results
-------------

The ordering of lookups, inserts, appends, releases and scrubs is the main
hazard of the block, so it was model-checked in Murphi before the context
table RTL was written. ``make model`` builds both models with rumur,
compiles them with ``-O2 -mcx16`` and runs them on 4 threads. It fails on
any violation and on a run over five minutes. It also runs the plan's
earlier rules and checks that each still gives its counterexample.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - messages
     - 1 row, 2 ways, 2 keys of 3 fragments, 2 park entries, 2 messages in
       flight, release, scrubber, ageing, BIST drain and sweep
     - 1,282,172
     - 20 s
   * - pipeline
     - S2 to S6 cycle by cycle, 2 lanes, 1 bank, 1 row, 2 ways, window of 3,
       history, 2 park entries in one macro, release, scrubber, ageing,
       keys of 3 and 2 fragments
     - 1,936,774
     - 143 s

Both check that no fragment is lost or sent twice, that no key has two
contexts, that no later fragment is dropped or parked while its first
fragment's context lives, that translations are the right key's, that no
park entry is freed twice and every used entry is on exactly one list, and
that from every state all fragments can still leave (no deadlock). The
pipeline model also checks that every resolve sees the current row. A
message that a state does not expect is an error. Full window, full park
buffer, two park writes queued at one macro, a release waiting for a park
write, a beat held at S2 for more than 3 cycles and a history entry kept
past 3 cycles are all reached. The long holds come from window-full waits
and waited writes, which the ``in_ready`` rule of the Pipeline section must
keep within the budget.

Writing the models, we had to decide the following, and the RTL follows:

- A read samples the row at the address edge that ends S3, and a write
  lands at the same edge of its own S3 cycle. Seen from S6, a read issued
  in cycle t misses the writes that land at the ends of cycles t+1 to t+3,
  which is why the history holds three cycles when nothing is held.
- Window entries are whole-context overrides (or a way mask with the new
  words), applied oldest first, rather than a set of claimed ways.
- The scrubber takes one window entry and frees through it. It waits while
  a beat waits at S2.
- A list dropped by the scrubber or a BIST flush may still be in the
  release queue when the same key's first fragment inserts a new valid
  context. That is allowed, since the order of released fragments is free.
- Ageing is a property of the stored context, so it is modelled as a free
  event per key that a refresh clears.

.. list-table::
   :header-rows: 1

   * - rule checked
     - earlier rule
     - counterexample, which the bench repeats at full size
   * - history kept until every older read resolved
     - history of 3 cycles
     - Beat A carries K's first fragment. Beat B, accepted 5 cycles later,
       carries a later fragment of K in lane 0 and another key of the same
       bank in lane 1. B's lane 0 reads at t, K's waited write takes the
       bank at t+1, and B's lane 1 reads at t+2. B resolves at t+6 and
       misses K.
   * - park write queue per macro
     - two park writes a cycle to a single-port macro
     - Two later fragments of new keys park in one beat into one macro.
       The second write is lost and its release reads an unwritten entry.
   * - scrubber cancels on a changed row
     - scrubber acts on what it read
     - A parked fragment's context ages, and its first fragment resolves
       and releases the list. The scrubber, which read the row before,
       then frees the context and drops the list again.
   * - release waits for the park write
     - release reads at once
     - Lane 0 parks a later fragment of K, and lane 1, K's first fragment,
       releases it in the same cycle.

The models leave out unfragmented descriptors, S0, S1 and the skid,
``in_ready`` and so the 13-cycle limit, S7 onwards and the slots for
released descriptors, more than one bank and row, the hash, the second park
macro, the pool table, ``DROP_NO_XLAT``, ``DROP_NO_ROOM`` (two keys in two
ways never fill the row), resets, and the arithmetic of ``ts_now`` (ageing
is a free event per key). The pipeline model has no BIST. The scrubber
frees one context a visit in the pipeline model, and the window has 3
entries rather than 12, which makes a full window common. The bench covers
the rest at full size.

Verification
------------

The self-checking testbench is written from this specification and the
Arnstadt-NAT interface by another author than the RTL, with its own
transaction-level reference model. Its runs include a sustained mixed
workload (which also gives the activity for power), unfragmented traffic,
all-fragment traffic (datagrams of 2 to 4 fragments with random keys, sent
back to back), out-of-order fragments, the counterexamples of the models
above, bank-conflict and window-full traffic, resets alone and together in
mid-traffic, and a BIST run with fragments parked and one faulty macro.
Every run reports the worst latency of a descriptor that does not park.
