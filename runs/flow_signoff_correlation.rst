Flow and sign-off timing
========================

On k9's routed layout the routed repair stage reported setup at +29.8 ps, while the
sign-off found +18.4 ps at SS. The routed repair also read the descriptor inputs about
25 ps kinder than the sign-off, so it tightened their input budget by 30 ps, and APB input
hold by 15 ps. We timed k9's ``final.def`` again with the flow's set-up (the library,
corner and constraint procedures of the kit script, the functional constraints, the
platform's RC values and one extraction with the kit's rules file), once in openroad and
once in the layout tool, and compared the paths with the sign-off's reports.

Paths
-----

.. list-table::
   :header-rows: 1

   * - check
     - path
   * - worst setup at SS
     - ``u_frag.u_window.state[11][0]`` to ``u_frag.u_release.pushed_count[2]/D``
   * - worst descriptor input at SS
     - ``in_valid`` to ``u_input.g_skid[0].u_gate.u_icg/ENA``, then ``in_data[196]`` to
       ``u_input.r0_data_reg[196]/D`` (+42.0 ps)
   * - worst hold at FF
     - ``u_frag.u_resolve.previous_word[1][89]`` to ``u_frag.u_window.word_reg[10][108]/SI``
   * - worst APB input hold at FF
     - ``apb_pwdata[27]`` to ``u_regs.u_slave.request_wdata[27]/D``

What agrees
-----------

The sign-off extracts once with the same rules file, which holds a single model, and
times every corner on that one SPEF. Its via resistances are those of the platform's RC
script, which the flow also sources. The port driver (BUFx4, from the constraints), the
10 fF output load, the memory derates and the propagated clocks are the same in both. In
openroad, the flow's set-up reads every path above as the sign-off does. Its mean clock
arrival of the core clock is 375.9 ps at SS and 257.3 ps at FF, as in the sign-off, and
the launch and capture clock paths of the worst setup path agree to 0.1 ps.

Cause
-----

The difference lies in the router's own timer, which runs the flow. Its timing aim, kept
in the layout tool's settings, defaults to a factor of 0.94 on late data for libraries
under 1.2 V. It also adds delay for gates with several switching inputs and moves port
delays with the period. The sign-off reads the NLDM tables as they are. On the worst
setup path the aim shortens the data path from 577.6 ps to 560.1 ps at SS (the launch
flop's clock to output, for example, from 45.9 ps to 41.7 ps), which alone makes the flow
17 ps kinder there. The layout tool's extraction also gives more capacitance than the
sign-off's (the first trunk net 34.1 fF against 19.3 fF), which makes it about 5 ps
harsher on setup and cancels part of the aim.

The input budgets count from a reference register that the constraints choose when they
are read. In the layout tool the choice moved with the reading (u_frag.u_bank[0].digest_reg[104]
at 415.3 ps when the constraints were read before extraction, u_frag.r6_desc_reg[336] at 405.1 ps
after it), so the worst descriptor input came out 10 ps apart between the two readings in
one session.

.. list-table::
   :header-rows: 1

   * - reading of k9's layout (ps)
     - worst setup, SS
     - at the sign-off's worst setup
     - ``in_valid`` path
     - worst descriptor input
     - worst hold, FF
     - APB input hold, FF
   * - sign-off
     - +18.4
     - +18.4
     - +38.1
     - +38.1
     - +7.4
     - +21.8
   * - flow's set-up in openroad
     - +18.4
     - +18.4
     - +37.6
     - +37.6
     - +7.4
     - +22.7
   * - the flow's set-up before (layout tool)
     - +29.7
     - +35.8
     - +38.3 / +48.6
     - +30.0 / +40.3
     - +7.5
     - +24.5 / +23.4
   * - the flow's set-up after (layout tool)
     - +10.5
     - +12.9
     - +31.2 / +41.5
     - +12.9 / +23.1
     - +7.5
     - +23.4
   * - after, on the sign-off's SPEF
     - +16.0
     - +17.9
     - +39.0
     - +29.4
     - +7.4
     - +22.4

Where two figures are given, the first is with the constraints read before extraction
and the second after, as the end of the routed repair does.

Fix
---

- The layout tool's timing aim keeps the coupling factor of 1 and reads the tables as they
  are (share 1, no extra delay for stacked inputs, port delays fixed). This is a setting of
  the layout tool, so it belongs in its hook.
- The routed repair no longer tightens the descriptor input budget or APB input hold.
  Read as the sign-off reads it, the flow is now harsher, not kinder, on the descriptor inputs.
  APB input hold comes out within 1.6 ps of the sign-off, which the hold margin of 3 ps
  covers. The k5 miss that led to the APB margin was at FF (``apb_paddr[6]``, -5.0 ps),
  not at the typical corner, and at TT the sign-off reads APB input hold 17 ps kinder than at FF.

With the aim fixed, the flow reads setup 6 to 8 ps harsher than the sign-off, because of
its extraction, and hold within 0.1 ps. The layout tool's older extraction engines read setup 1 to 4 ps harsher still, so we kept the current one.

Runs t15 and t16
----------------

Both runs take the scan clock's new route from the south edge and rerun the flow from
the floorplan at eight threads. t15 kept the old aim and the port margins, t16 has the
fix. The sign-off figures come from ``signoff run --only slack,electrical,clocks`` on
each run's final layout (t15's was stopped once the functional and BIST corners had
been read).

.. list-table::
   :header-rows: 1

   * - run
     - flow setup, SS (ps)
     - sign-off setup, SS (ps)
     - flow hold, FF (ps)
     - sign-off hold, FF (ps)
   * - k9 (old aim, margins)
     - +29.8
     - +18.4
     - +7.5
     - +7.4
   * - t15 (old aim, margins)
     - +21.0
     - -2.5
     - +7.6
     - +7.5
   * - t16 (tables as they are, no margins)
     - +6.2
     - +7.6
     - +7.0
     - +7.1

In t15 the sign-off failed by 2.5 ps on the synchronized core reset into the park free
list (``u_core_reset_sync.stages[1]`` to ``u_frag.u_park.g_free[1].ring[32][4]``), where
hold repair had put a 92 ps delay cell (HB3xp67) at the root of the reset's buffer tree.
The flow read that path 23.5 ps kinder than the sign-off. In t16 the flow reads setup
1.4 ps harsher than the sign-off and hold within 0.1 ps. The worst sign-off setup path
of t16 is a descriptor input (``in_data[327]``, +7.6 ps), so the descriptor budgets need
no margin in the flow.

::

    t16  sign-off slack   PASS  63 of 63 items passed
         func SS setup +0.0076 ns (in_data[327]), func FF hold +0.0071 ns
         shift SS setup +1.1467 ns, shift FF hold +0.0072 ns

Not run
-------

The ``in_data[196]`` path of k9 reads 12.6 ps harsher in the layout tool than in the
sign-off even on the same SPEF. We did not trace this point by point. The extraction
difference was measured on the trunk and on the worst paths only.
