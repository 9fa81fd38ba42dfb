Arnstadt-NAT interface
======================

Arnstadt-NAT rewrites the source address and port of IPv4 packet
descriptors for one pipe. It takes one 512-bit beat a cycle from session
lookup, holding two descriptors, and hands every accepted descriptor on
exactly once, translated or marked as dropped. This note gives what is
seen at the ports and registers, fully enough to write a testbench from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 678 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - descriptor handshake from session lookup
   * - ``in_data``
     - in
     - 512
     - ``core_clk``
     - lane 0 in [255:0], lane 1 in [511:256]
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - descriptor handshake to the next stage
   * - ``out_data``
     - out
     - 512
     - ``core_clk``
     - lane 0 in [255:0], lane 1 in [511:256]
   * - ``ts_now``
     - in
     - 16
     - ``core_clk``
     - free-running timestamp, used for context age
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``apb_clk``
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``apb_clk``
     - APB3 response
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 10 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``scan_clk``
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``scan_clk``
     - 16 scan chains

A transfer on either descriptor interface happens in a cycle where valid
and ready are both high. ``in_data`` and ``in_valid`` must stay stable while
``in_valid`` is high and ``in_ready`` is low. ``out_valid`` never falls and
``out_data`` never changes before the beat is taken. A beat with
``in_valid`` high and neither half valid is accepted and has no effect.

Descriptor
----------

Each 256-bit half of a beat is one descriptor. Lane 0 is the older one.
Bit positions are within the half.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - in
     - out
   * - ``desc_valid``
     - [0]
     - this half carries a descriptor
     - as in, or 1 for a released fragment in an empty half
   * - ``has_xlat``
     - [1]
     - ``xlat_pool`` and ``xlat_port`` are valid
     - as in
   * - ``pkt_handle``
     - [33:2]
     - buffer handle
     - as in
   * - ``ip_src``
     - [65:34]
     - source address
     - pool address when translated
   * - ``ip_dst``
     - [97:66]
     - destination address
     - as in
   * - ``ip_proto``
     - [105:98]
     - protocol
     - as in
   * - ``ip_id``
     - [121:106]
     - identification
     - as in
   * - ``ip_mf``
     - [122]
     - more-fragments flag
     - as in
   * - ``ip_frag_off``
     - [135:123]
     - fragment offset, 8-byte units
     - as in
   * - ``ip_csum``
     - [151:136]
     - IP header checksum
     - updated when translated
   * - ``l4_sport``
     - [167:152]
     - L4 source port, or ICMP echo identifier
     - rewritten on full L4 headers
   * - ``l4_csum``
     - [183:168]
     - L4 checksum
     - updated on full L4 headers
   * - ``ip_ttl``
     - [191:184]
     - time to live
     - as in
   * - ``ip_len``
     - [207:192]
     - total length
     - as in
   * - ``l4_dport``
     - [223:208]
     - L4 destination port
     - as in
   * - ``xlat_pool``
     - [229:224]
     - pool index of the new source address
     - as in
   * - ``xlat_port``
     - [245:230]
     - new source port
     - as in
   * - ``status``
     - [249:246]
     - must be 0
     - result code
   * - ``spare``
     - [255:250]
     - must be 0
     - as in

The key of a fragment is ``{ip_src, ip_dst, ip_proto, ip_id}`` (88 bits,
``ip_id`` in the low bits), taken from the descriptor as it arrives.

Classification
--------------

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - table action
   * - unfragmented
     - ``ip_mf`` = 0 and ``ip_frag_off`` = 0
     - none
   * - first fragment
     - ``ip_mf`` = 1 and ``ip_frag_off`` = 0
     - insert
   * - later fragment
     - ``ip_frag_off`` /= 0
     - lookup

``has_xlat`` is read only on unfragmented packets and first fragments.

Outcomes
--------

Descriptors are resolved one at a time in acceptance order, lane 0 of a
beat before lane 1, and each one sees every change that an older one made.
The result is given by ``status``.

.. list-table::
   :header-rows: 1

   * - ``status``
     - name
     - when
   * - 0x1
     - ``XLAT_OWN``
     - unfragmented packet or first fragment with ``has_xlat``, translated
       with its own ``xlat_pool`` and ``xlat_port``
   * - 0x2
     - ``XLAT_CONTEXT``
     - later fragment that found a valid context
   * - 0x3
     - ``XLAT_RELEASED``
     - later fragment that was parked and released by its first fragment
   * - 0x8
     - ``DROP_NO_ROOM``
     - a new context was needed and its row had no free way
   * - 0x9
     - ``DROP_PARK_FULL``
     - the fragment had to park and the park buffer was full
   * - 0xA
     - ``DROP_AGED``
     - the fragment was parked and its pending context aged out
   * - 0xB
     - ``DROP_NO_XLAT``
     - unfragmented packet or first fragment without ``has_xlat``
   * - 0xC
     - ``DROP_FLUSH``
     - the fragment was parked when a BIST run started

A dropped descriptor leaves with every field as it came in, except
``status``. No other codes are produced.

Context table rules:

- A first fragment with ``has_xlat`` whose key has no context inserts a
  valid context with its translation and the current age. With no free way
  in its row it leaves as ``DROP_NO_ROOM`` and inserts nothing.
- A first fragment whose key has a valid context overwrites that context's
  translation and age.
- A first fragment whose key has a pending context makes it valid with its
  translation and the current age, and releases the pending fragments, which leave later as
  ``XLAT_RELEASED`` with this translation.
- A later fragment whose key has a valid context leaves as
  ``XLAT_CONTEXT`` with the context's translation. The context is not
  changed.
- A later fragment whose key has a pending context parks behind the
  fragments already parked there, and leaves the context's age as it was.
- A later fragment with no context creates a pending context and parks.
  With no free way it leaves as ``DROP_NO_ROOM``, also when the park buffer
  is full. Otherwise, with the park buffer full, it leaves as
  ``DROP_PARK_FULL`` and creates nothing.
- A first fragment or unfragmented packet without ``has_xlat`` leaves as
  ``DROP_NO_XLAT`` and leaves the table as it was.

Bank and row come from an 11-bit hash of the key. The key is cut into
eight 11-bit chunks (chunk 0 is key bits [10:0]), and the hash is their
exclusive OR. Bits [10:8] give the bank and bits [7:0] the row. Each row
of each bank holds four contexts, and the park buffer holds 128 fragments.

Ageing. A context records ``ts_now[15:8]`` when it is inserted or
refreshed. The scrubber visits rows in cycles when a bank is otherwise
idle. It frees a context whose age, ``ts_now[15:8]`` minus the recorded
value modulo 256, is greater than ``AGE_LIMIT``. A visit frees every aged
valid context of the row and the first aged pending one, and a row that
keeps an aged context is visited again. When the scrubber frees a pending
context, the parked fragments leave as ``DROP_AGED``. It keeps an aged
pending context while more than 10 lists of parked fragments wait to be
released, and a low ``out_ready`` can keep them waiting for any time. A
lookup that meets an aged context before the scrubber has freed it treats
it as live.

While the scrubber is enabled (``CTRL`` [0]), no BIST run is under way and
no beat is accepted, every row of every bank is visited within 26,168
cycles of the last accepted beat and within as many cycles of each of its
visits. The bound is made up as follows:

- The scrubber makes two passes side by side, one over the 1,024 rows of
  the even banks and one over those of the odd banks, and each pass visits
  one row a cycle. Every cycle in which a pass visits none of its own rows
  lengthens it by one.
- A revisit takes a cycle of the even pass, and of the odd pass when it
  reads the bank that the odd pass wants. Up to four rows wait for a
  revisit, one in each of four places. A place is free again in the cycle
  after its revisit is read, and a row that takes it waits out a delay of
  10 cycles and is read in the cycle after. Each place therefore reads at
  most one revisit in 12 cycles, and revisits take at most (L + 11) / 3
  cycles of a pass of L cycles.
- A write to the context table keeps the scrubber off its bank for at most
  two cycles.
- The beats accepted last use the banks for at most 10 cycles after the
  last acceptance, and they leave at most 12 changes to be written.
- Every write of the scrubber frees at least one context, and no context
  is created once the accepted beats have been resolved. An idle input
  therefore sees at most W = 8,192 + 12 = 8,204 writes.

So L <= 1,024 + (L + 11) / 3 + 2W + 10, that is L <= 1,556 + 3W, which
gives the bound. Once the last changes of the accepted beats have been
written, a pass in which nothing is written takes at most 1,541 cycles.
Passes can take that long while a low ``out_ready`` keeps aged pending
contexts in the table, since their rows are visited again and again. The
time until a row holds no aged context has no bound, because an aged
pending context waits while those lists wait, and a visit that meets
another change of its row frees nothing.

Translation
-----------

A translated descriptor gets ``ip_src`` = ``POOL[pool]``, where ``pool`` is
its own ``xlat_pool`` (``XLAT_OWN``) or the one that the context holds.
``ip_csum`` is updated incrementally for the change of ``ip_src``
(RFC 1624, equation 3), so that a correct checksum stays correct.

Unfragmented packets and first fragments that are translated also get the
L4 rewrite, by ``ip_proto``:

.. list-table::
   :header-rows: 1

   * - ``ip_proto``
     - ``l4_sport``
     - ``l4_csum``
   * - 6 (TCP)
     - ``xlat_port``
     - updated for the address and the port
   * - 17 (UDP)
     - ``xlat_port``
     - updated for the address and the port, except that 0 stays 0
   * - 1 (ICMP)
     - ``xlat_port`` (echo identifier)
     - updated for the identifier only
   * - other
     - as in
     - as in

Later fragments carry no L4 header, so their ``l4_sport`` and ``l4_csum``
pass unchanged. A checksum result of 0x0000 from the update is written as
0xFFFF only for UDP, where 0 means no checksum.

Order and latency
-----------------

Descriptors that do not park leave in acceptance order, lane 0 of a beat
before lane 1 of that beat and both before any later beat. A released
fragment leaves after its first fragment. Released fragments take an empty
half of an output beat after the one that carries their first fragment, and
their order among themselves and against other traffic is free. Every
output beat carries at least one valid half.

With ``out_ready`` held high, a descriptor that does not park leaves at
most 13 cycles after it was accepted, counting the accepting cycle as 0.
With no conflict the latency is 10. Where the block needs more time it
holds ``in_ready`` low instead. ``in_ready`` is also low while the output
has no room for the beats already accepted.

The block accepts two descriptors a cycle on unfragmented traffic, and at
least 1.5 on all-fragment traffic of datagrams of 2 to 4 fragments sent
back to back with random keys.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes of one beat with one key
     - lane 1 sees the change that lane 0 made, as if it came a beat later
   * - lookup against an insert still in the forwarding window
     - the lookup sees the insert
   * - insert against an insert of another key to the same row in flight
     - the second takes another free way, or ``DROP_NO_ROOM``
   * - append against release of the same list
     - a fragment that resolves before the first fragment parks and is
       released with the list. One that resolves after it sees the valid
       context and leaves as ``XLAT_CONTEXT``
   * - scrub against lookup or insert on the same row
     - the scrub of that row is cancelled and retried on a later visit
   * - APB write of a pool entry in use
     - descriptors translated from the next cycle after the write lands in
       the core (before its APB access completes) use the new address. Software must not rewrite an entry
       while contexts that use it can live, one age-out period, or the
       fragments of one datagram leave with different addresses
   * - BIST start with fragments parked
     - ``in_ready`` falls, accepted descriptors leave as usual, parked
       fragments leave as ``DROP_FLUSH``, then the memories are tested and
       cleared. Every context is gone afterwards
   * - APB access during core reset
     - ends with ``apb_pslverr``, except ``ID``, unless ``core_rst_n``
       rises soon after the access starts (section Resets)

Registers
---------

APB3 slave, 32-bit. ``ID`` and unmapped addresses answer with zero wait
states, and every other register, which lives in the core, with three. An
access set up while ``core_rst_n`` is low or within three ``apb_clk``
cycles after it rises can take up to four more. One set up within two
cycles after ``apb_rst_n`` rises can take up to two more, and up to six if
both apply. Reads of unmapped addresses return 0 with ``apb_pslverr``.
Writes to them are ignored and end with ``apb_pslverr``. Bits that the
table does not list read 0 and ignore writes. Writes to read-only
registers are ignored and end with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4E415401
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - [0] scrubber enable
   * - 0x008
     - ``AGE_LIMIT``
     - RW
     - 0x10
     - [7:0] age-out limit in units of 256 ``ts_now`` counts
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0
     - [0] ready, low while an init sweep runs (after a core reset and at
       the end of a BIST run), [1] BIST busy, [2] BIST done, [3] BIST pass,
       [7:4] groups run by the last BIST; [3] and [7:4] are valid once [2]
       is set
   * - 0x010
     - ``BIST_START``
     - WO
     - 
     - writing 1 to [0] starts a BIST run, ignored while one runs; reads 0
   * - 0x014
     - ``BIST_FAIL_LO``
     - RO
     - 0x0
     - fail bit of macro i in bit i, i = 4 * bank + way
   * - 0x018
     - ``BIST_FAIL_HI``
     - RO
     - 0x0
     - [0] park macro 0, [1] park macro 1
   * - 0x01C
     - ``BIST_CYCLES``
     - RO
     - 0x0
     - core cycles of the last BIST run, start to done
   * - 0x040
     - ``CNT_IN``
     - RO
     - 0
     - descriptors accepted
   * - 0x044
     - ``CNT_OUT``
     - RO
     - 0
     - descriptors that left
   * - 0x048 to 0x064
     - ``CNT_STATUS``
     - RO
     - 0
     - descriptors that left with status 0x1, 0x2, 0x3, 0x8, 0x9, 0xA,
       0xB and 0xC, in that order, one register each
   * - 0x06C
     - ``CNT_PARKED``
     - RO
     - 0
     - fragments parked
   * - 0x100 + 4 * i
     - ``POOL[i]``
     - RW
     - 0x0
     - source address of pool entry i, i = 0 to 63

Counters are 32 bits and wrap. The core-side registers (every one but
``ID``) keep their values through an APB reset.

BIST
----

Writing ``BIST_START`` makes the block drop ``in_ready``, let the accepted
beats leave, release every parked fragment as ``DROP_FLUSH``, and then run
March C- on all 34 macros in four groups: group g is way g of all eight
banks, with park macro g in groups 0 and 1. A final init sweep clears the
context table, and ``in_ready`` rises again. ``STATUS`` shows busy, then
done with the pass bit, and ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` name each
failing macro. ``BIST_CYCLES`` counts core cycles from the start command
reaching the core to done, at most 11,999.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 8 cycles of ``apb_clk`` (80 ns)
     - the pipeline and the beats in it, context table and park buffer
       (by the init sweep), pool table, ``CTRL``, ``AGE_LIMIT``, counters,
       BIST results
     - APB slave state
   * - ``apb_rst_n``
     - 8 cycles of ``apb_clk`` (80 ns)
     - the APB slave and an access in progress
     - every core-side register and all traffic
   * - both
     - 8 cycles of ``apb_clk`` (80 ns)
     - all of the above
     - 

Each reset is asserted asynchronously and released in its own clock
domain. While ``core_rst_n`` is low, ``in_ready`` and ``out_valid`` are
low. While ``apb_rst_n`` is low, ``apb_pready`` is low. After
``core_rst_n`` rises, ``in_ready`` rises within 300 ``core_clk`` cycles,
once the init sweep has written every row free, and ``STATUS`` [0] is set.
An APB access that is in progress when ``core_rst_n`` falls ends with
``apb_pslverr`` (``ID`` aside). One that starts while it is low is carried
out if ``core_rst_n`` rises within one ``apb_clk`` cycle after its setup
phase begins. If it rises more than two cycles after, the access ends with
``apb_pslverr`` after four wait states. In between, either can happen. If
the access was set up within two cycles after ``apb_rst_n`` rose, these
cycles and wait states can count from up to two cycles later. An access
that was in progress when ``apb_rst_n`` fell gets no response. Its
write may or may not have reached the core, but it is carried out at most
once. Neither reset replays an earlier APB write.

Test
----

With ``test_mode`` high, ``scan_clk`` clocks both domains, both reset
synchronizers are bypassed, and the SRAM chip enables are held low while
``scan_en`` is high. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` is
its last flop. ``test_mode`` and ``scan_en`` must be low in functional
use. The chain list is delivered with the layout.
