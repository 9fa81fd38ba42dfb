Arnstadt-NAT design review
==========================

The architecture plan was reviewed against the requirements before design
work began. Each finding below is a case that was worked through the plan
and shown to fail. The plan was then fixed. A second review of the changed
plan found four more cases (S1 to S4), and their fixes are now part of the
plan and of the Arnstadt-NAT specification. The models of the context
table reproduce S1 and S4 on the rules before the fix.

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
     - Bench run with each datagram's fragments in adjacent beats and in
       both lanes. Pipeline model.
   * - R2
     - The pool table was read at S1, but a later fragment learns its pool
       index only at S6, so it left with the address of pool entry 0.
     - serious
     - The pool table is read at S7 with the descriptor's, the context's or
       the release's index, and sits in the east band.
     - Bench checks of ``ip_src`` and both checksums of later and released
       fragments against the pool entry of their first fragment.
   * - R3
     - The scrubber freed an aged pending context from a stale read while a
       first fragment made it valid. The parked fragments left twice and
       their park entries were freed twice.
     - serious
     - The scrubber resolves at S6 like a lookup and cancels on any window
       entry, history entry or lane read in flight for the row.
     - Directed run that ages a pending context as its first fragment
       arrives. Message model, and its variant without the cancel, which
       must still fail.
   * - R4
     - Two lanes with one key cost a bank conflict. Two-fragment datagrams
       sent back to back gave 1.0 descriptor per cycle against the 1.5
       required.
     - serious
     - When both lanes carry one key, lane 1 issues no read and resolves
       from lane 0.
     - All-fragment run, ``frag_desc_per_cycle`` at least 1.5.
   * - R5
     - A full window deadlocked at S6. A 17-fragment datagram in one bank
       whose first fragment came last hung the block.
     - serious
     - Entries are reserved at S2 before the read and retire when their
       write lands. A write that has waited a cycle takes its bank ahead of
       lane reads.
     - Pipeline model with a full window (liveness). Bench run with a long
       datagram whose first fragment comes last.
   * - R6
     - The scrubber outranked the init sweep and always held one bank, so
       ``in_ready`` never rose after a reset or a BIST run.
     - serious
     - The sweep outranks every other bank user and the scrubber stays off
       until it ends.
     - Reset runs check that ``in_ready`` rises within 300 cycles. The
       four-state reset simulation.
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
     - BIST run started with fragments parked, checking that every
       accepted descriptor leaves exactly once. Message model.
   * - R9
     - SRAM inputs failed hold at FF. A register and one AO22 collar cell
       arrive about 52 ps after the clock, against 55 ps of SRAM hold plus
       8 ps of uncertainty. Repair would add delay cells on about 2,000
       SRAM inputs.
     - serious
     - The SRAM clock pins are clocked a planned offset (about 40 ps) ahead
       of their request registers. Skew is judged over the registers and
       insertion delay over all sinks.
     - Hold at FF in sign-off, the insertion and skew script, the
       collar-depth script.
   * - R10
     - The clock trunk could not run on M7 alone, since M7 is vertical and
       the northwest corner of the core lies under a north-row macro.
     - minor
     - M6 carries the horizontal and M7 the vertical trunk legs, with the
       root at the northwest corner of the middle band.
     - Insertion-delay script at SS.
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
     - The goals assume ``LANES`` = 2. If synthesis calls for one lane, both
       goals are listed as pending with that reason.
     - First synthesis cell count in the run table.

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
     - A history entry is kept until every read that sampled the row before
       the write landed has resolved at S6.
     - Pipeline model, and its variant with the three-cycle history, which
       must still fail. Bench run with the cycle-exact case in the
       Arnstadt-NAT specification, section Model results.
   * - S2
     - Accepted beats held more than 3 cycles in all break the 13-cycle
       latency limit. Four accepted beats, each with two keys in one bank,
       hold the fourth for 4 cycles. A window-full wait at S2 adds to this.
     - serious
     - S1 detects the conflicts of each beat, and ``in_ready`` falls before
       the held total of any accepted beat can pass 3 cycles.
     - ``latency_cycles`` of every bench run, with bank-conflict and
       window-full runs among them. The models do not cover ``in_ready``.
   * - S3
     - APB toggle flops that reset to their partner's synchronized value
       replay requests. The synchronized copy lags by two cycles, so a
       request toggle reset to it can differ from the core's
       acknowledgement and the core runs the last command again (a pool
       write or a BIST start).
     - serious
     - Each reset is synchronized into the other domain, and both toggles
       are held at 0 while either reset is active. An access pending at a
       core reset ends with ``apb_pslverr``.
     - Reset runs that assert each reset alone right after a pool write
       and a BIST start, in each cycle of the transfer between clocks, and
       check the pool table, BIST state and APB response.
   * - S4
     - Two fragments park in one cycle into one single-port park macro,
       and the second write is lost. Its fragment is never sent, or the
       release reads stale data.
     - serious
     - Each park macro has its own write queue. Queued writes take the
       macro port ahead of release reads, so a release waits for the write
       of the entry it reads.
     - Pipeline model, and its variant with one write a cycle and no
       queue, which must still fail. Bench run that parks two fragments of
       different keys in one beat with one park macro full.
