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
1.475 GHz (678 ps), with about 107,000 cells and 34 SRAM macros. What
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
least 1.5 on all-fragment traffic. The sizing parameter ``LANES`` is 2.
The fragment engine is built for two lanes only, and the parameter sizes
only the output ports. One lane would be allowed by the requirements (one
descriptor a cycle), but then neither throughput goal can be met. The
choice of two lanes is derived in section Size.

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
     - classify, key, hash, compare the two lanes' keys, decide whether the
       beat splits
     - west end of the band
   * - S2
     - R2
     - issue lane reads, window writes and scrubber reads to the banks
     - centre
   * - S3
     - R3
     - request register at the bank, collar cell, SRAM address edge
     - bank strip
   * - S4
     - R4
     - SRAM read, 4-way compare, registered hit, free and aged vectors
       (digest)
     - bank strip
   * - S5
     - R5
     - digest returns to the centre, hit way picked, window compare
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
     - output register and output FIFO, registered ``out_ready``
     - east edge

A beat accepted in cycle 0 is in R0 in cycle 1 and in the output register
R9 in cycle 10, so the latency without a hold is 10 cycles against the 13
allowed. An accepted beat may therefore be held for 3 cycles in all.

The only hold after S0 is a split at S2. S1 splits a beat into two
half-beats when both lanes need a read in one bank with different keys.
It also splits a beat of two lookups while either park macro runs low
(see Park buffer and release). S2 then issues lane 0 in one cycle and
lane 1 in the next, and each half travels S3 to S6 on its own. A split
costs the beat and every beat behind it one cycle. Nothing else stops a
beat at S2. Lane reads take their bank ahead of window writes and scrubber
reads, and the window entries of a beat are claimed when it is accepted
(see Forwarding window and history). From S2 on nothing stalls, so an
issued read is never held and resolves at S6 exactly four cycles after it
issues.

The fragment engine bounds the extra wait of every accepted beat at 3
cycles. It counts the accepted beats that have not yet left S2 (skid, R0
and R1). A beat accepted in the next cycle behind n such beats waits

- max(0, n - 2) cycles for the beats ahead,
- one cycle for each split among them, where a beat counts as a split
  until it sits in R1 and S1 has classified it,
- one cycle for its own possible split.

``in_ready`` falls when this sum would exceed 3. Because ``in_ready`` is
registered, the bound is worked out a cycle ahead, once for a beat
accepted in the current cycle and once for none, and the accept strobe
only selects between the two results. A beat is accepted only in a cycle
that begins with no beat stored in the output FIFO (see Output FIFO), so
with ``out_ready`` high from its acceptance on it never waits there and
leaves within 13 cycles.

``in_ready`` also falls while the window could not take the claims of two
more beats, while the release queue holds 14 lists or more, while released
descriptors starve (below), during a BIST run and during the init sweep.

Output FIFO
-----------

Behind the output register sits a FIFO of 13 beats. The output holds
while a beat is stored, and ``in_ready`` is low in every cycle that begins
with a beat stored. The FIFO works out its next count once for
``out_ready`` high and once for low, and ``out_ready`` only selects between
the two results, for its own hold register and for the ``in_ready``
register. A beat that carries only released descriptors is made at S6 only
in a cycle that begins with no beat stored.

The depth is counted in output beats, since a beat that splits at S2
reaches the FIFO as two. Let a beat be stored into the empty FIFO in cycle
h - 1. Until the FIFO is empty again no beat is accepted, and every beat
accepted before h has issued its last half at S2 by cycle h + 4, since its
wait is at most 3 cycles. The FIFO therefore receives at most 12 more
beats, 7 from R2 to R8 and 5 issued at S2 in cycles h to h + 4. A beat of
released descriptors alone is made before h in a slot in which S2 issued
nothing, so it is among the 7. With the beat already stored, 13 entries
hold every beat, and a push into a full FIFO cannot occur, so it is not
guarded. A stall in a stream of beats that all split can fill all 13.

The throughput goals are met with ``out_ready`` high (the bench run
``fragments`` gives 1.68 descriptors a cycle). At full rate each stall of
``out_ready`` stores a beat and so also stops the input until the FIFO has
drained, which needs a cycle in which no beat arrives.

The counters of the Arnstadt-NAT interface lag the ports by two cycles,
since their events and increments are registered for timing.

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
sits beside the macros and ends in registered hit, free, aged and aged
pending vectors (4 bits each). With them the digest register carries the
state, age and payload of all four ways (40 bits each), about 176 bits a
bank. S5 picks the fields of the hit way, and for the scrubber the first
aged pending list, so the SRAM read path ends in one compare.

Forwarding window and history
-----------------------------

Every change of a context is first an entry of the 12-entry forwarding
window. An entry holds the bank, row, way mask and new words of a change.
S6 fills it and it retires when its SRAM write lands. A landed write then
stays in the history for two cycles. Two writes can land in a cycle, so
the history has four entries.

S6 resolves each descriptor against the current table. It builds the view
of its row from the digest, then overlays, oldest first, the history, the
window entries (those in flight to the SRAM included), the changes that
S6 made in the previous cycle and, for a lane 1 that shares lane 0's key,
lane 0's change of the same cycle. The window compare at S5 is registered.
Each entry overrides whole contexts of the ways in its mask, so a way that
a scrubber entry frees counts as free for a later insert. Free ways for an
insert are taken from this view.

Window entries are guaranteed before a beat is accepted. Every accepted
beat holds two window claims from acceptance. S1 lowers them to the beat's
exact need (0 to 2, where a lane 1 that shares lane 0's key shares its
entry), S6 turns a claim into an entry for each change, and gives back the
claims it does not use. ``in_ready`` falls while claims and entries, plus
two for a beat accepted in the current cycle and two for one accepted in
the next, would exceed 12. S6 therefore never waits for an entry, and the
window never holds a beat at S2.

Window writes use the bank cycles that lane reads leave. Two pending
entries in different banks are chosen a cycle ahead as write candidates,
and an entry made in the cycle before may take a bank that is left over,
with at most two writes a cycle. Scrubber reads come last. A new change of
a way hides the older window and history entries of that way, so at most
one live entry covers a way, and a superseded entry that has not issued is
never written. An older word therefore never lands after a newer one.

The window cannot deadlock. A write waits only for lane reads of its own
bank, and lane reads come only from beats that were accepted. When the
window fills, the input stops, the accepted beats pass S2 within a few
cycles, no lane read is left, and the writes drain. The plan's rule that a
waited write goes ahead of lane reads is not needed.

The following rules were decided by the models (see Model results), and
the RTL meets them as follows:

- A landed write must stay in the history until every read that sampled
  its row before it landed has resolved at S6. Since no issued read is
  ever held, a read that sampled before a landing at the end of cycle y
  resolves by y + 2, so two cycles of history meet the rule.
- A newer write to a way must never land before an older one, since the
  SRAM would keep the older word once both had left the history. The
  models keep writes in resolve order per bank. The RTL hides every older
  entry of a way that a newer change covers, which leaves the same words
  in the SRAM.
- Resolved entries are always older than claimed ones, since claims are
  taken in acceptance order.

When both lanes of a beat carry one key, lane 1 issues no read and
resolves from lane 0's view after lane 0's change. Fragments of one packet
often share a beat, and this keeps them from costing a split.

Park buffer and release
-----------------------

The park buffer holds 128 descriptors in two fakeram7_64x256 macros, 64 in
each. The list links live in a 128 x 7 flop table, and each macro keeps
its free entries in a ring of 64, so the next free entry is a register.

A park macro has a single port and takes at most one write a cycle
(decided by the models). The RTL needs no write queue for this. Two
fragments park in one cycle only while both macros have at least 8 free
entries, and then lane 0 parks in macro 0 and lane 1 in macro 1. While
either macro has fewer than 8, S1 splits every beat of two lookups, so at
most one fragment parks a cycle and it goes to the macro with more free
entries. A beat that passed S1 while neither macro was low has at most
five beats ahead of it, each taking at most one entry of a macro, so both
macros still have an entry when it parks. A fragment leaves as
``DROP_PARK_FULL`` only when both macros are full. Park writes go from S6
straight into the macro's request register.

A first fragment that finds a pending context makes it valid and hands the
list (head, tail, translation) to the release engine. The scrubber and a
BIST flush hand lists over in the same way, marked as drops. A list enters
the release queue (32 lists) a cycle after S6, together with the link
writes of that S6 cycle, and its first entry is read a cycle later. The
release engine reads a macro only in a cycle where S6 cannot write it,
follows the links, and frees each entry as it reads it. A release
therefore never reads an entry or follows a link that is not yet written,
also when lane 0 parks a fragment that lane 1 of the same beat releases.

Released descriptors take empty lane slots at S7, either the slot of a
descriptor that parked or an empty half. When released descriptors have
waited 4 cycles for a slot, ``in_ready`` falls to make room.

Scrubber
--------

The scrubber walks every row of every bank through two slots of its own,
A over the even banks and B over the odd banks, each with its own S3 to S6
registers. A slot reads a row in a bank cycle that no sweep, lane read or
write candidate needs, and its read resolves at S6 like a lookup. A visit
cancels when a live window or history entry touches the row, when a lane
read of the row is in S2 to S5, or when S6 changed the row in the
previous cycle for a lane or for either slot. Such a change is not yet in
the window when the visit's window check is registered at S5. Otherwise
the visit frees every aged valid context of the row and the first aged
pending one, whose list goes to the release engine as ``DROP_AGED``. It
keeps the pending one while the release queue holds more than 10 lists,
and a visit that finds no spare window entry (below) frees nothing. A row
that keeps an aged context is revisited once the visit's own change has
left the window and the history (up to four rows wait, and a revisit
takes the place of a visit of slot A). A row that already waits is not
queued again, and its wait starts over.

The scrubber frees only through spare window entries. A visit takes an
entry at S6, and only where the claims of the beat accepted in that cycle
still fit. The window term of ``in_ready`` counts the scrubs that may take
one. The scrubber never takes an entry that an accepted beat needs.

A context is aged when ``ts_now[15:8]`` minus its age field, modulo 256, is
greater than ``AGE_LIMIT``. At idle input each slot reads one row a cycle,
so a pass over the 2,048 rows takes 1,024 cycles when nothing else needs
the banks. Every revisit lengthens the pass of slot A by one cycle, and
that of slot B when it reads B's bank. A slot also keeps off a bank in
the cycle after S6 made a window entry for that bank, and in the cycle in
which the entry's write goes as a candidate, so a write lengthens a pass
by at most two cycles. The Arnstadt-NAT interface (section Outcomes)
bounds the time between two visits of a row at idle input from these
terms.

After a reset or a BIST run the SRAMs hold no defined data. The init sweep
writes every row free in all banks at once (256 cycles) before ``in_ready``
rises. It outranks every other bank user, and the scrubber stays off until
it ends.

Memory BIST
-----------

The BIST engine runs March C- (10N, ten accesses per address) at core
speed through a collar at every macro. It broadcasts its commands through a
register stage in each bank strip and in the park buffer. Each collar
compares its own read data and keeps a sticky fail bit, so no read data
crosses the die for BIST. The macro's read data arrives late in the cycle,
so the compare is registered per 16-bit slice and the fail bit is set a
cycle later. Group g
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

As built, a run takes about 10,550 to 10,610 cycles, depending on the
drain (10,608 in the bench run ``bist``), which leaves about 1,400 cycles
against the limit of 12,000. A BIST run first lowers ``in_ready``, drains
the pipeline and releases every pending list as ``DROP_FLUSH``, and starts
once the park free lists are full.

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
northwest corner and ``scan_clk`` on the south edge (section Floorplan).
The root (both clock muxes and the root
buffer) sits at the northwest corner of the middle band, and a balanced tree
fans out from it to the four quadrants. Insertion delay is at most 380 ps
over every sink, SRAM clock pins included, and skew at most 60 ps over the
registers, at every corner. The tree builder balances every branch to the
deepest branch behind a clock gate. With LVT buffers that gave 464 ps at SS
(run k5), and with SLVT buffers and muxes it gives 371 ps in every mode
(run t4). The trunk from the root to the tree's first branch point runs on
M6 and M7 (99.8 % of its 246.5 um, the rest pin access, run k15) at 0.160 um
width and 0.072 um spacing. The plan's double width, 0.064 um, is not legal
there: the technology's width table lists 0.032, 0.160, 0.288 um and up, and
the kit's deck forbids even multiples of the minimum width on M6 and M7
(rules M6.W.3 and M7.W.3), so the trunk takes the next legal width. It is
routed first and alone, and the tree's other nets above the leaves also run
on M6 and M7. After the tree, every buffer below a clock gate whose output
edge is slower than 40 ps at SS takes the next size, in two rounds, since
the tree builder balances the gated branches with small buffers on long
wires (22 of 740 such buffers in run k15). Insertion is 378.1 ps at SS in
run k15 (record "Mended RTL of release 1.1"), with the first branch point
4.7 um west of the middle of the core, where the tree builder balanced the
sinks.

The SRAMs need 50 ps of hold (55 ps with the double derate of their
typical-only view), and a register with one collar cell arrives about 52 ps
after the clock at FF. With 8 ps of hold uncertainty that misses by about
11 ps on some 2,000 SRAM inputs. The SRAM clock pins are therefore clocked
40 ps ahead of their request registers, which gives about 29 ps of hold
margin without delay cells. The request path from register to SRAM pin
loses the offset from its 678 ps, which is easy over one cell, and the
read path from the SRAM gains it. The flow sets a clock latency of -40 ps
on the SRAM clock pins before the tree is built, and the tree builder
builds it as skew. Skew is judged over the registers and insertion delay
over all sinks.

In scan shift, ``scan_clk`` drives both trees through the test clock
muxes, which stand side by side. The APB tree alone is shorter than the
core tree, so buffers at the APB root make both trees equally long from
their muxes (seven BUFx2 in run t4). The routed repair keeps at least
60 ps from register to register between the two domains, so that the
balance left over does not break hold in shift. In functional mode this
only delays the APB clock, whose paths have 10 ns.

Configuration crosses from the APB domain to the core by a toggle
handshake, and status comes back the same way with held data. Each reset
is asserted asynchronously and released through a two-flop synchronizer in
its own domain. The synchronized reset drops the domain's handshake
outputs (``in_ready``, ``out_valid``, ``apb_pready``) through one gate.
Other flops reset synchronously, since ASAP7 scan flops have no
asynchronous reset.

Each domain combines its own synchronized reset with a synchronized copy
of the other domain's, which gives it a link reset. A reset of either side
asserts the link reset in both domains at once, since both synchronizers
assert asynchronously. While either link reset is active, the request and
acknowledge toggles and both their synchronizers are held at 0, and the
core executes no request. Both toggles therefore restart from 0, no reset
makes an edge, and no command is replayed, in whichever order the resets
are released. A link reset can fall at any time against the clock of its
domain, so only these handshake flops take it. The core's write strobe
comes from the flop of the executing cycle alone, so a write that has begun
to execute lands whole, and the APB side's transfer logic takes a
registered copy of the core's reset. An access pending when ``core_rst_n``
falls ends with ``apb_pslverr``, also when the core's response is already
on the bus in that cycle. For that case ``apb_pslverr`` alone takes the
core's reset as it falls. An access that starts while the APB side sees the
core in reset waits up to 4 ``apb_clk`` cycles, which covers a core reset
that has just ended passing both synchronizers and the registered copy, and
then ends with ``apb_pslverr`` if the core is still in reset. Otherwise it
goes ahead as usual.

The minimum reset lengths are given in the Arnstadt-NAT interface, section
Resets. Eight ``apb_clk`` cycles cover the two-flop synchronizer of either
domain (two cycles of the slower clock), the crossing of the reset into the
other domain that holds the toggles at 0 (two more), and an APB access in
progress (three, with the registered copy), with one cycle to spare. The
pipeline needs only that the synchronized core reset is active for one core
cycle, which it is for more than 100.

With ``test_mode`` high, clock muxes at both roots put ``scan_clk`` on the
core and APB trees, the reset synchronizers are bypassed, and the SRAM chip
enables are held low while ``scan_en`` is high. Every flop but the reset
synchronizers is on one of 16 chains of equal length within 10%. Clock
gates are ICGs whose test enable is ``scan_en``.

The chains are cut by location after a first placement. Once the clock
tree is built, each chain is walked leaf by leaf between its first and
last flop, because a link between two leaves of gated branches needs hold
buffers and a link within one leaf needs none. The 86 APB flops lead
chain 15, so that every scan output comes from a core flop, and a lockup
latch that is open while the APB clock is low follows the last of them.
The chain list for integration is described in the Arnstadt-NAT scan chain
list.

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
   * - standard cells, from synthesis
     - about 15,700 um2
   * - core at 63% (cells and macros over core)
     - about 101,000 um2
   * - core at 1.25:1
     - 358.5 x 287.0 um in the first route
   * - die
     - core plus 2.16 um on every side, about 363 x 291 um
   * - north and south macro rows
     - 84 um each
   * - middle band
     - about 119 um
   * - routing channel per macro pair
     - about 8.75 um, halos included

The context macro of bank b, way w is the instance
``u_frag.u_bank[b].u_way[w].u_ram``, and park macro p is
``u_frag.u_park.u_ram[p].u_ram``.

Banks 0 to 3 form the north row and banks 4 to 7 the south row, four ways
each, flush with the core edge. A row holds 16 macros (267.5 um). Ways are
mirrored in pairs so that their pin edges face a routing channel, and the
pairs stand back to back 3 um apart. The remaining width, 358.5 - 267.5 -
7 x 3 = 70 um, gives eight channels of about 8.75 um each, of which 3 um
are the two 1.5 um halos. The channels carry a hard placement blockage. The
rows are turned so that the address and control pins of every macro lie at
the band. The macros block only M1 to M4, so pin escape and north-south
signals also use M5 to M7 over them.

The middle band, about 287 - 2 x 84 = 119 um tall, runs the full width.
Bank strips line its north and south edges under their banks (request and
digest registers, collar cells, compares). The west end holds the clock
root, the input registers and the classifier. The centre holds arbitration,
window, resolve, scrubber and BIST engine. The east end holds the two park
macros (2 x 33.25 um wide, 46.8 um tall, within the band), the release
engine, pool table, rewriter and output FIFO.

``in_*`` pins sit on the west edge and ``out_*`` pins on the east edge,
both centred on the band. APB, timestamp, scan and test pins sit near the
middle of the south edge and reach the band over the south row on M5 and
M7. ``core_clk`` enters on the north edge at the northwest corner, above the
two clock muxes. The outline follows from the cell area that synthesis
measures, so it is fixed at RTL freeze.

``scan_clk`` enters on the south edge on M7, at the west end of the scan
pins, and has a route of its own to the test inputs of both clock muxes:

- north on M7 over the south macro row to its port buffer at the band's
  south edge,
- west on M6 along the band to a second buffer at the band's southwest
  corner,
- north on M7 up the band's west end to the two muxes, which take it from
  one net.

Both buffers are BUFx16f cells placed by the floorplan script, and the
three nets take the clock trunk's wide rule and are routed with the trunk,
before any other signal net. The insertion and skew limits are the core
clock's, set for balance with the neighbouring stages in functional
operation, so in ``shift`` the scan clock's insertion is reported but not
bound. Shift timing must close, and it does not depend on this route,
since both trees take ``scan_clk`` from the same net.

Power
-----

M1 and M2 rails run along the rows. Straps on M8 (east to west) and M9
(north to south) carry the grid, and the M9 straps are the block's supply
pins. The plan had M8 and M9 straps only, but the grid could not be built
that way, since the rails and M8 run alike and the M8 straps need a
vertical layer below them for their vias. Narrow M7 straps (0.288 um every
5 um) therefore take the vias down to the rails and to the macros' M4
supply bars. M8 and M9 straps are 1.6 um wide every 8 um, so each bump pad
covers two M9 straps of its rail. Rails end at macro halos and at the core
edges, and with M7 straps every 20 um a rail end with a clock buffer dropped
9 % (run k5). At 0.288 um the M5 pads of the via stacks are 0.252 um wide,
clear of the even multiples of M5's width that rule M5.W.3 forbids. Signals
are routed on M2 to M7.

IR drop is judged at feed points on the M9 straps that stand for the
chip's bump grid over the block, 40 um apart per rail, which gives about
9 x 7 = 63 feed points per rail. Since the block is flat, the whole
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

The plan estimated about 20,000 flops and 60,000 other cells at ``LANES``
= 2, near the estimate of 82,000, and set ``LANES`` within 1 to 2 from the
count of the first synthesis. That synthesis counted 97,748 cells and
26,170 registers at ``LANES`` = 2 (run record First synthesis and
placement). Since then the RTL has grown to the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - as built
   * - cells
     - 97,748
     - about 107,000
   * - registers
     - 26,170
     - 26,000 to 28,000
   * - area with the 34 macros
     - 62,469 um2
     - about 63,800 um2
   * - macros
     - 48,056 um2
     - 48,056 um2

``LANES`` stays 2. One lane is not implemented, the throughput goals need
two, and one lane would not have come nearer 82,000. A single lane halves
the pipelines and the window compares but keeps the macros, the banks'
compares and the park buffer, so we estimate two thirds of the cells.
That is about 65,000 at the first synthesis, about as far below 82,000
as two lanes were above it, so one lane is no nearer. Today it would be
about 67,000 to 71,000. Both sizes are well inside the specification's
cell limit.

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
   * - ``nat_messages``
     - 1 row, 2 ways, 2 keys of 3 fragments, 2 park entries, 2 messages in
       flight, release, scrubber, ageing, BIST drain and sweep
     - 1,282,172
     - 20 s
   * - ``nat_pipeline``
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
past 3 cycles are all reached.

The models check the plan's arbitration, in which a beat can wait at S2
for its bank or for the window, a write that has waited goes ahead of lane
reads, and each park macro has a write queue. The RTL uses stricter rules
that avoid these waits and collisions. It never holds an issued read, no
beat waits for the window, and two park writes never meet in one macro
(sections Pipeline, Forwarding window and history, Park buffer and
release). The models do not contain these rules of the RTL, so the bench
is their check, at full size.

Writing the models, we had to decide the following:

- A read samples the row at the address edge that ends S3, and a write
  lands at the same edge of its own S3 cycle. In the models a read can be
  held after it issued, so the history must be kept until every older
  read has resolved. In the RTL a read resolves exactly four cycles after
  it issues, and two cycles of history meet the same rule.
- Window entries are whole-context overrides (or a way mask with the new
  words), applied oldest first, rather than a set of claimed ways.
- In the models the scrubber takes one window entry when its read issues,
  frees through it, and waits while a beat waits at S2. In the RTL a visit
  takes a spare entry at S6 (section Scrubber).
- The models have one scrub in flight at a time and no revisit queue. The
  RTL's two slots and its revisits can change one row in consecutive
  cycles, so the cancel on a scrub's own change of the previous cycle is
  checked by the bench alone (run ``ageing``).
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
   * - history kept until every older read resolved (the RTL holds no
       issued read)
     - history of 3 cycles
     - Beat A carries K's first fragment. Beat B, accepted 5 cycles later,
       carries a later fragment of K in lane 0 and another key of the same
       bank in lane 1. B's lane 0 reads at t, K's waited write takes the
       bank at t+1, and B's lane 1 reads at t+2. B resolves at t+6 and
       misses K.
   * - park write queue per macro (the RTL steers two parks to different
       macros instead)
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
released descriptors, the split of a beat and the window claims, more
than one bank and row, the hash, the second park macro, the pool table,
``DROP_NO_XLAT``, ``DROP_NO_ROOM`` (two keys in two ways never fill the
row), resets, and the arithmetic of ``ts_now`` (ageing
is a free event per key). The pipeline model has no BIST. The scrubber
frees one context a visit in the pipeline model, and the window has 3
entries rather than 12, which makes a full window common. The bench covers
the rest at full size.

Verification
------------

The self-checking testbench is written from this specification and the
Arnstadt-NAT interface by another author than the RTL, with its own
transaction-level reference model. Every run reports the worst latency of
a descriptor that does not park, taken over the descriptors that saw
``out_ready`` high from their acceptance until they left, also those
accepted straight after a stall.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - sustained mixed traffic, which also gives the activity for power
   * - ``unfragmented``
     - unfragmented traffic at full rate
   * - ``fragments``
     - datagrams of 2 to 4 fragments with random keys, sent back to back
   * - ``out_of_order``
     - first fragments last, long datagrams in one bank, the park buffer
       filled past 128 entries, two fragments of different packets parked
       in one beat while it refills, lists released in pairs
   * - ``hazards``
     - fragments of one datagram in adjacent beats and both lanes, a lookup
       behind a bank conflict and waiting writes, four beats of two keys in
       one bank, full rows rewritten while the window is full, a pending
       context that ages as its first fragment arrives, streams with one
       split beat in every few, which must be taken in one cycle a beat
       plus one a split
   * - ``ageing``
     - full rows, ageing at and past the limit, refresh, scrubber off and
       on, timestamp wrap, lane-1 lookups of aged contexts every fifth
       cycle while the scrubber visits their rows, which must all find the
       context live, and twice 60 aged pending contexts of one fragment
       each in rows of the odd banks while ``out_ready`` is high one cycle
       in every 400 and unfragmented traffic waits, whose fragments must
       each leave once as ``DROP_AGED``; six rows apart and then one row
       in four banks, each row with two aged pending contexts, whose two
       fragments must leave within 64 cycles of each other, since the
       second is freed by a revisit, not a pass later
   * - ``backpressure``
     - ``out_ready`` in bursts, random at 30% and 85%, and low 13 cycles
       in every 39 on mixed traffic with split beats. Streams in which
       every beat splits meet a stall of one cycle at eight phases and
       stalls of 13, 14, 20 and 40 cycles
   * - ``registers``
     - registers and the pool table over APB
   * - ``resets``
     - each reset alone and both in traffic, in every cycle of an APB
       write, during the init sweep
   * - ``bist``
     - a run with contexts and fragments parked, one in which the March
       must wait while the output holds a flushed fragment back, and one
       with a faulty macro. At the SRAM model ports, each macro must be
       enabled and written only while its own group runs, in the order of
       March C-

The bench runs these ten tests as twelve runs (``hazards`` with two
seeds, ``bist`` once more with a faulty macro), and all twelve pass in run
b12. The worst latency is 13 cycles in ``workload``, ``out_of_order``,
both ``hazards`` runs, ``ageing`` and ``backpressure``, so these runs
reach the limit, 12 in ``fragments``, ``registers``, ``resets`` and
``bist``, and 10 in ``unfragmented`` and the ``bist`` run with a faulty
macro.

Two changes of the mutant check's draw cannot be seen at any port, so no
run can catch them. One is in the classifier: it drops the offset term
from the first-fragment flag of lane 0, which only selects an insert where
the offset is already zero, since a nonzero offset selects a lookup first.
The other gives release slot 1 of the release engine the port of another
staging entry. That port goes into R6 only when a released fragment takes slot 1, and
then with the L4 flag low, because a released fragment is a later
fragment without an L4 header. S8 writes the port into ``l4_sport`` and
the L4 checksum only where that flag is set, so ``out_data`` keeps the
fragment's own fields. The paired releases in ``out_of_order`` drive the
slot, and the bench checks there that the port and checksum of every
released fragment pass unchanged.
