Arnstadt-NAT design review
==========================

The architecture plan was reviewed against the requirements before design
work began. Each finding below is a case that was worked through the plan
and shown to fail. The plan was then fixed. A second review of the changed
plan found four more cases (S1 to S4). The models of the context table
reproduce S1 and S4 on the rules before the fix.

For R5 and S1 to S4 the fix column gives the fix as built, which the
Arnstadt-NAT specification describes. In R5, S1, S2 and S4 it is stricter
than the plan's. The covering runs are the bench runs named in its section
Verification and the models ``nat_messages`` and ``nat_pipeline`` of its
section Model results.

Serious findings would lose, duplicate or mistranslate descriptors, hang
the block, or miss a target of the built configuration. Minor findings
concern the plan's text, a configuration that is not built, or a rule for
software.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window was compared at S5 but written at the end of S6. A first
       fragment in beat n and its second fragment in beat n+1 missed each
       other, and the second opened another context for the same key. Two
       inserts to one row in adjacent beats took the same way, and two
       appends both linked after the old tail.
     - serious
     - S6 sees every older change, newest first: the older lane, the window
       (entries written in the previous cycle included), the landed-write
       history, then the digest. Free ways are derived from the same view.
     - Bench run ``hazards`` (fragments of one datagram in adjacent beats
       and both lanes). ``nat_pipeline``. The sign-off's faults check plants
       a lookup that ignores the landed-write history, which the bench
       catches (release runs).
   * - R2
     - The pool table was read at S1, but a later fragment learns its pool
       index only at S6, so it left with the address of pool entry 0.
     - serious
     - The pool table is read at S7 with the descriptor's, the context's or
       the release's index, and sits in the east band.
     - The bench's checks of ``ip_src`` and both checksums of later and
       released fragments against the pool entry of their first fragment,
       in ``fragments`` and ``out_of_order``.
   * - R3
     - The scrubber freed an aged pending context from a stale read while a
       first fragment made it valid. The parked fragments left twice and
       their park entries were freed twice.
     - serious
     - The scrubber resolves at S6 like a lookup and cancels on any window
       entry, history entry or lane read in flight for the row.
     - Bench run ``hazards`` (a pending context that ages as its first
       fragment arrives). ``nat_messages``, and its variant without the
       cancel, which must still fail.
   * - R4
     - Two lanes with one key cost a bank conflict. Two-fragment datagrams
       sent back to back gave 1.0 descriptor per cycle against the 1.5
       required.
     - serious
     - When both lanes carry one key, lane 1 issues no read and resolves
       from lane 0.
     - Bench run ``fragments``, ``frag_desc_per_cycle`` at least 1.5.
   * - R5
     - A full window deadlocked at S6. A 17-fragment datagram in one bank
       whose first fragment came last hung the block.
     - serious
     - Every accepted beat holds window claims from acceptance, and
       ``in_ready`` falls while claims, entries and the beats that can
       still arrive would not fit in the 12 entries. S6 never waits for an
       entry and no beat waits for the window at S2. Lane reads take their
       bank ahead of window writes. When the window fills, the input
       stops, reads stop and the writes drain, so there is no deadlock.
       The plan's rule that a waited write goes ahead of lane reads is
       dropped.
     - Bench runs ``out_of_order`` (long datagrams of one bank, first
       fragments last) and ``hazards`` (full rows rewritten while the
       window is full). ``nat_pipeline`` with a full window (liveness),
       which checks the plan's arbitration rather than the RTL's. The
       sign-off's faults check plants input room that ignores the window
       claims, which only the ``hazards`` runs catch, not the
       long-datagram case of ``out_of_order`` (release runs).
   * - R6
     - The scrubber outranked the init sweep and always held one bank, so
       ``in_ready`` never rose after a reset or a BIST run.
     - serious
     - The sweep outranks every other bank user and the scrubber stays off
       until it ends.
     - Bench run ``resets``, which checks that ``in_ready`` rises within
       300 cycles, also in the four-state simulator from a random start.
   * - R7
     - Resetting one side of an APB toggle handshake alone made an edge,
       so the core took it as a new command or ran the last one again.
     - serious
     - Superseded by S3.
     - See S3.
   * - R8
     - Starting BIST lost parked descriptors, because March C- overwrites
       the park macros and the sweep frees pending contexts.
     - serious
     - BIST first drains the pipeline and releases every pending list as
       ``DROP_FLUSH``, and runs once the park free list is full.
     - Bench run ``bist``, started with fragments parked, checking that
       every accepted descriptor leaves exactly once. ``nat_messages``. The
       sign-off's faults check plants a BIST start without the drain, which
       the bench catches (release runs).
   * - R9
     - SRAM inputs failed hold at FF. A register and one AO22 collar cell
       arrive about 52 ps after the clock, against 55 ps of SRAM hold plus
       8 ps of uncertainty. Repair would add delay cells on about 2,000
       SRAM inputs.
     - serious
     - The SRAM clock pins are clocked ahead of their request registers.
       The flow sets a latency of -40 ps on them, which the tree builder
       builds as skew. Skew is judged over the registers and insertion
       delay over all sinks.
     - Run k4: the memories are clocked 39 ps (SS) and 22 ps (FF) ahead of
       the register mean, and the sign-off's hold check at FF found no
       failing endpoint in ``func`` and ``bist`` (worst +1.4 ps), with no
       delay cells on the SRAM inputs. The collar-depth script covers the
       one cell on each input.
   * - R10
     - The clock trunk could not run on M7 alone, since M7 is vertical and
       the northwest corner of the core lies under a north-row macro.
     - minor
     - M6 carries the horizontal and M7 the vertical trunk legs, with the
       root at the northwest corner of the middle band.
     - Built from run t14 on: the trunk runs from the root at the northwest
       corner of the band on M6 and M7 (99.4 % of its length, the rest pin
       access) to the tree's first branch point, at 0.160 um width and
       0.072 um spacing, since the deck forbids double width (M6.W.3,
       M7.W.3) and 0.160 um is the next legal width. The trunk check
       (``make clock-trunk``) and the insertion and skew script cover it:
       377.5 ps at SS (t14), and 379.7 ps in run k10, 0.3 ps under the
       limit.
   * - R11
     - The descriptor fields added up to 252 bits.
     - minor
     - The spare field is 6 bits.
     - Every bit position is given in the Arnstadt-NAT interface,
       section Descriptor, and the bench and RTL take them from it.
   * - R12
     - A pool entry rewritten during a datagram splits its fragments
       between two addresses.
     - minor
     - Software must not rewrite a pool entry while contexts that use it
       can live (Arnstadt-NAT interface, section Requests that meet).
     - The statement only, since it is a rule for software.
   * - R13
     - ``LANES`` = 1 cannot meet the two throughput goals.
     - minor
     - ``LANES`` stays 2, and only two lanes are implemented. One lane
       would not have come nearer the 82,000-cell estimate
       (Arnstadt-NAT specification, section Size).
     - First synthesis, 97,748 cells at ``LANES`` = 2. Elaboration stops
       with a message at any other value (``make lanes-check``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A beat held by a bank conflict outlives the three-cycle write
       history. Lane 0 reads key K's row at t, K's waited write takes the
       bank at t+1 and lands at the end of t+2, lane 1 (another key, same
       bank) reads at t+2, and the beat resolves at t+6. K's window entry
       has retired and its history entry has expired, so lane 0 misses K
       and opens a second context. One waited write is enough. With two
       (t+1, t+2) the beat resolves at t+7.
     - serious
     - No issued read is ever held. S1 splits a beat whose two lanes need
       reads in one bank with different keys into two half-beats, which
       issue in consecutive cycles. Every read resolves four cycles after
       it issues, and a landed write stays in the history for two cycles,
       which is until every read that sampled its row before it landed has
       resolved. This meets the models' rule that the history is kept
       until every older read resolves.
     - ``nat_pipeline``, and its variant with the three-cycle history,
       which must still fail. Bench run ``hazards`` (a lookup behind a
       bank conflict and two waiting writes, the case of the Arnstadt-NAT
       specification, section Model results).
   * - S2
     - Accepted beats held more than 3 cycles in all break the 13-cycle
       latency limit. Four accepted beats, each with two keys in one bank,
       hold the fourth for 4 cycles. A window-full wait at S2 adds to this.
     - serious
     - The only hold is a split, known at S1. ``in_ready`` falls when a
       beat accepted next could wait more than 3 cycles, counting
       max(0, n - 2) for the n beats before S2, one for each split among
       them (a beat counts as a split until S1 has classified it) and one
       for its own possible split. The window never holds a beat (R5).
     - ``latency_cycles`` of every bench run, with ``hazards`` (four beats
       of two keys in one bank) among them. The worst is 13 cycles. The
       models do not cover ``in_ready``.
   * - S3
     - APB toggle flops that reset to their partner's synchronized value
       replay requests. The synchronized copy lags by two cycles, so a
       request toggle reset to it can differ from the core's
       acknowledgement and the core runs the last command again (a pool
       write or a BIST start).
     - serious
     - Each domain combines its own reset with a synchronized copy of the
       other's. While either is active, both toggles and their
       synchronizers are held at 0, so both restart from 0 and nothing is
       replayed. An access pending at a core reset ends with
       ``apb_pslverr``. One that starts while the core is in reset waits 4
       ``apb_clk`` cycles and then ends with ``apb_pslverr`` if the core is
       still in reset.
     - Bench run ``resets`` (each reset alone and both in every cycle of an
       APB write, with the pool table and APB response checked) and
       ``bist`` (no BIST start replayed after either reset).
   * - S4
     - Two fragments park in one cycle into one single-port park macro,
       and the second write is lost. Its fragment is never sent, or the
       release reads stale data.
     - serious
     - No write queue. Two fragments park in one cycle only while both
       park macros have at least 8 free entries, lane 0 to macro 0 and
       lane 1 to macro 1. Otherwise S1 splits the beat. ``DROP_PARK_FULL``
       is given only when both macros are full. A release reads a macro
       only in a cycle where S6 cannot write it, and starts only after the
       link writes of its S6 cycle have landed.
     - ``nat_pipeline`` checks the plan's write queue, and its variant
       with one write a cycle and no queue must still fail. The RTL's
       stricter rule avoids the collision and is covered by the bench runs
       ``out_of_order`` (two fragments of different packets parked in one
       beat with the park buffer nearly full) and ``hazards`` (lane 0 parks
       a fragment that lane 1's first fragment releases in the same beat).

Defects of release 1.0
----------------------

Four defects were found in release 1.0's RTL after it was laid out. They are
mended in release 1.1, and each has a test that fails on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Beats that split at S2 overflowed the output FIFO during a stall of
       ``out_ready``. The hold was sized for 11 input beats in flight, but
       a split beat reaches the FIFO as two output beats, so a stall of 14
       cycles or more in a stream of split beats lost twelve descriptors.
     - serious
     - The hold rises with the first stored beat, ``in_ready`` is low in
       every cycle that begins with one, and the depth is counted in output
       beats: 13 entries (Arnstadt-NAT specification, section Output FIFO).
     - Bench run ``backpressure`` (streams in which every beat splits, with
       stalls of 13, 14, 20 and 40 cycles, and mixed traffic with
       ``out_ready`` low 13 cycles in every 39).
   * - D2
     - A list aged out by the scrubber was released twice. A row that waited
       for a revisit was queued again, its two revisits resolved in
       consecutive cycles, and the second did not see the first one's free,
       so the fragment left twice and its park entry was freed twice.
     - serious
     - A visit also cancels when a scrub slot changed the row at S6 in the
       previous cycle, and a row that already waits is not queued again
       (section Scrubber).
     - Bench run ``ageing`` (60 aged pending contexts while ``out_ready``
       is high one cycle in every 400 and traffic waits).
   * - D3
     - A descriptor accepted in the cycle after a one-cycle stall of
       ``out_ready`` left 14 cycles after acceptance, since ``in_ready``
       followed the registered hold and the latency budget did not count
       the beat that the stall left in the output.
     - serious
     - No beat is accepted in a cycle that begins with a stored beat, so an
       accepted beat never waits behind one (sections Pipeline and Output
       FIFO).
     - Bench run ``backpressure`` (one-cycle stalls at eight phases of a
       stream of split beats) and ``latency_cycles`` of every run.
   * - D4
     - An APB reset alone could tear a core register write. The link reset,
       which the APB reset clears asynchronously, fed the write strobe of
       ``AGE_LIMIT``, ``CTRL``, ``BIST_START`` and the pool entries' clock
       gates, so a fall near the clock edge could land some bits of a write.
       The APB side took the core's reset the same way.
     - serious
     - The write strobe comes from the executing flop alone, and the APB
       transfer logic takes a registered copy of the core's reset. Only the
       handshake flops take a link reset as it falls (section Clocks,
       resets and test).
     - The sign-off's crossing check in ``shift``, whose reset entries name
       the handshake flops that each raw reset may reach. It fails on
       release 1.0's netlist, where both resets reach register write
       logic. A two-state simulation cannot show the tear.

Open items
----------

One finding that concerns the layout is closed with a changed fix:

- R10. The clock trunk is built on M6 and M7, but at 0.160 um width rather
  than double width, which the kit does not allow on these layers (record
  "Clock trunk on M6 and M7").
