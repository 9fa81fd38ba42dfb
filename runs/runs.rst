Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are the flow's own
figures at the slow corner (setup) and the fast corner (hold), not the sign-off command's.
Up to run t5 they are on estimated wires: from run k3 on the stages extracted the routed
wires but did not hand them to the timer (record "Extracted timing and slew after hold").
From run t6 on they are on extracted wires. Overflow is the global router's, DRC the detailed router's
markers, area the placed cell area with the macros. The record names the note that
explains the run. Runs before commit f8b8c86 used a working tree, named by the commits
around it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - working tree after 52abf6c
     - placement
     - -487
     - -361
     - -40
     - 
     - 
     - 67,250
     - First synthesis and placement
   * - first clock tree
     - working tree after 3ea7741
     - clock tree
     - -856
     - -1,584
     - -173
     - 
     - 
     - 
     - First clock tree
   * - placement 1
     - working tree between 3ea7741 and 858c112
     - placement
     - -320
     - -207
     - -40
     - 
     - 
     - 68,602
     - Placement paths of the integrated block
   * - placement 2
     - 4549eb6
     - placement
     - -360
     - -45
     - -41
     - 
     - 
     - 68,767
     - Placement paths of the integrated block
   * - first route
     - working tree after 4549eb6
     - detailed route
     - -426
     - -1,163
     - -44
     - 0
     - 0
     - 
     - First route
   * - ci-1
     - f8b8c86
     - fill, early sign-off, equivalence (gate failed)
     - -308
     - -584
     - -30
     - 0
     - 0
     - 
     - CI run ci-1
   * - placement 3
     - 0d980ec
     - placement
     - -207
     - -35
     - -39
     - 
     - 
     - 68,757
     - Placement paths of the integrated block
   * - bank strips
     - 0d980ec
     - global placement (legalization failed)
     - 
     - 
     - 
     - 
     - 
     - 
     - Placement paths of the integrated block
   * - ci-2
     - 74daa6c
     - fill, early sign-off (equivalence not run)
     - -629
     - -1,998
     - -89
     - 
     - 0
     - 
     - CI run ci-1
   * - base
     - 12767c0
     - detailed route
     - -629
     - -1,998
     - -89
     - 1,438
     - 0
     - 68,757
     - Crosstalk aim and memory clocks
   * - k2
     - 12767c0, flow of 946776c
     - GDS, sign-off timing
     - -3
     - 
     - +5
     - 0
     - 0
     - 68,315
     - Crosstalk aim and memory clocks
   * - k3
     - 2a2eb7d, flow of 8a5b681
     - GDS, sign-off timing
     - +16
     - 0
     - +8
     - 0
     - 0
     - 68,333
     - Crosstalk aim and memory clocks
   * - k4
     - 538a3af, flow of 8092d12
     - GDS, sign-off (stopped for memory), own checks
     - +10
     - 0
     - +5
     - 0
     - 0
     - 68,452
     - Frozen RTL, runs k4 and k5
   * - ci-3
     - 2a76b8f
     - CI trial
     - -2.5
     - -0.008
     - +5
     - 0
     - 0
     - 68,505
     - Frozen RTL, runs k4 and k5
   * - k5
     - ed6f351
     - make signoff
     - -2.5
     - -0.008
     - +5
     - 0
     - 0
     - 68,505
     - Frozen RTL, runs k4 and k5
   * - t1
     - working tree after 70f4a64
     - routed repair
     - -12.0 (ports 30 ps tighter)
     - -0.032
     - +7.1
     - 0
     - 0
     - 68,499
     - Power grid, clock pins and tree
   * - t2
     - working tree after 70f4a64
     - routed repair
     - -33.1 (ports 30 ps tighter)
     - -1.225
     - +6.6
     - 0
     - 0
     - 68,492
     - Power grid, clock pins and tree
   * - t3
     - working tree after 70f4a64
     - routed repair
     - -13.1 (ports 30 ps tighter)
     - -0.172
     - +7.2
     - 0
     - 0
     - 68,499
     - Power grid, clock pins and tree
   * - t4
     - c42db15
     - routed repair
     - -30.1 (ports 30 ps tighter)
     - -0.682
     - +7.1
     - 0
     - 0
     - 68,499
     - Power grid, clock pins and tree
   * - t5
     - fb0cb55
     - routed repair (t4 again)
     - +1.5
     - 0
     - +7.1
     - 0
     - 0
     - 68,499
     - Power grid, clock pins and tree
   * - k7
     - 5fda945
     - make signoff (not ended)
     - +1.5 (flow, as t5)
     - 0
     - +7.1
     - 0
     - 0
     - 68,499
     - Power grid, clock pins and tree
   * - t6
     - 3fa436a
     - routed repair (from t5's routing)
     - +19.3
     - 0
     - +4.6
     - 0
     - 0
     - 68,499
     - Extracted timing and slew after hold
   * - t7
     - working tree of 3fa436a
     - routed repair (from t5's routing)
     - +17.7
     - 0
     - +5.0
     - 0
     - 0
     - 68,499
     - Extracted timing and slew after hold
   * - k8
     - ec90b13
     - make signoff (SIGNOFF PASS)
     - +19.3 (flow, as t6)
     - 0
     - +4.6
     - 0
     - 0
     - 68,499
     - Extracted timing and slew after hold
   * - t8
     - working tree of 6e79892
     - routed repair (trunk rule, from k8's placement)
     - +18.8
     - 0
     - +6.9
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t9
     - working tree of 6e79892
     - routed repair (tree nets on M6 and M7)
     - +23.1
     - 0
     - +7.1
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t10
     - working tree of 6e79892
     - routed repair (lifted guides, trunk first)
     - +24.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t11
     - working tree of 6e79892
     - routed repair (lifted guides)
     - +24.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t12
     - working tree of 6e79892
     - routed repair (trunk alone, guides lost); -96.6 after routing
     - +1.8
     - 0
     - +7.1
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t13
     - working tree of 6e79892
     - routed repair (t12, guides read again)
     - +24.7
     - 0
     - +7.0
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t14
     - working tree of 6e79892, f925370 but for comments
     - routed repair (trunk routed first and alone, seven threads)
     - +29.8
     - 0
     - +7.5
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - k9
     - f925370
     - make signoff (SIGNOFF PASS)
     - +29.8 (flow, as t14)
     - 0
     - +7.5
     - 0
     - 0
     - 68,499
     - Clock trunk on M6 and M7
   * - t15
     - working tree of b3a7e86
     - routed repair (scan clock route from the south edge); sign-off setup -2.5
     - +21.0
     - 0
     - +7.6
     - 0
     - 0
     - 68,517
     - Flow and sign-off timing
   * - t16
     - working tree of b3a7e86, flow as f3cc0bd
     - routed repair (t15 with the tables read as they are, no port margins); sign-off
       setup +7.6
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Flow and sign-off timing
   * - ci-10
     - d1a4066
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       17 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Closure at the frozen outline, run k10
   * - k10
     - d1a4066 (RTL of 9a61539)
     - make signoff: 24 checks pass, four without a verdict (the shift audit at SS timed
       out); sign-off setup +7.6, hold +7.1
     - +6.2 (flow, as t16)
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Closure at the frozen outline, run k10
   * - ci-11
     - 36c7f40
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       12 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Closure at the frozen outline, run k10
   * - k11, first start
     - 1d52b20 (RTL of 9a61539)
     - make signoff with --release --record after the flow: the command refused at once
       (a release compares the record and cannot write it); our scripts, which make
       started next, were stopped, and k11 began again on an emptied build
     - 
     - 
     - 
     - 
     - 
     - 
     - Release run k11
   * - k11
     - 1d52b20 (RTL of 9a61539)
     - make signoff with --release: 29 checks pass, clocks, sdc, constrained and
       exceptions among them; faults (16 of 17) and record (4 figures missing) fail;
       sign-off setup +7.6, hold +7.1
     - +6.2 (flow, as t16)
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k11
   * - ci-12
     - 46085f2
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       14 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k11
   * - k11r
     - 1d52b20 (RTL of 9a61539)
     - sign-off command alone, clocks, sdc, constrained and exceptions with --record on
       k11's layout: all four pass in 88 minutes; the four audit figures written to
       runs/signoff.csv (f9af177)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release run k11
   * - ci-13
     - b7832d6
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       12 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k11
   * - k12
     - 0433ee0 (RTL of 9a61539)
     - make signoff with --release: 30 checks pass, record and the four timing audits
       among them; faults fails (15 of 17: two entries touched a SPEF that a whole run
       makes only later); our scripts all pass; sign-off setup +7.6, hold +7.1
     - +6.2 (flow, as t16)
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k12
   * - k12f
     - 0433ee0 with the entries of 47e34ba
     - sign-off command alone, faults with --release and --only: refused at once (a
       release runs every check)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release run k12
   * - k12h
     - 0433ee0 with the entries of 47e34ba
     - the two mended fault entries by hand, each in a copy of k12's project and build
       without our SPEF: build passes, the clock check and the IR check exit 2 with their
       FAIL lines
     - 
     - 
     - 
     - 
     - 
     - 
     - Release run k12
   * - ci-14
     - b2f2816
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       13 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k12
   * - k12t
     - c123e06, the two mended entries' release flag commented out in the working copy
     - sign-off command alone, faults with --only on k12's flow folder without our SPEF:
       all 12 planted entries caught, the two mended ones among them; the check fails
       only on k12's two pending rows, now stale (48 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - Release run k12
   * - ci-15
     - c558de9
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       12 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k12
   * - v12
     - 0433ee0
     - hand-off views built from k12's final layout (flow folder copied with its file
       times) and read back by make views-check: every part passes with the same figures
       as on k10, in 37 minutes; the three timing models' clock-to-output differ by
       corner (out_valid 589.6, 452.2, 376.5 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views, read back on run k10
   * - k13
     - ddbb7e3 (RTL of 9a61539)
     - make signoff with --release: SIGNOFF PASS, 31 checks pass, faults 17 of 17 (the
       two mended entries among them) and record 21 of 21; our scripts all pass; sign-off
       setup +7.6, hold +7.1; 168 minutes; release 1.0
     - +6.2 (flow, as t16)
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k13
   * - ci-16
     - 3a47b9c
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       12 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k13
   * - v13
     - ddbb7e3
     - hand-off views built in release run k13's clean clone after its make signoff and
       read back by make views-check: every part passes, every printed line equal to
       v12's, in 40 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - Hand-off views, read back on run k10
   * - k13r
     - ddbb7e3
     - fresh clone, flow to GDS (k13's DEF) and the sign-off command with --record:
       SIGNOFF PASS, 30 checks pass, faults 10 of 10 (release entries not planted);
       runs/signoff.csv written equal byte for byte to the committed file (96 minutes)
     - +6.2 (flow, as t16)
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k13
   * - ci-17
     - a17bf20
     - CI trial (clean clone, empty HOME, four threads): 12 of 12 gate items pass in
       12 minutes
     - +6.2
     - 0
     - +7.0
     - 0
     - 0
     - 68,508
     - Release run k13
   * - b11
     - 3cbd7be's bench on the RTL of ddbb7e3 and of 3e54733
     - bench in Verilator without coverage, runs backpressure and ageing: both fail on
       release 1.0's RTL (latency 14, descriptors lost, an aged list released twice),
       all twelve runs pass on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - Mended RTL of release 1.1
   * - x10
     - release 1.0's floorplan netlist with the sign-off configuration of 3e54733
     - crossings check alone: fails on unlisted/shift, 115 crossings, apb_rst_n into the
       core register write strobes and the pool entries' clock gates
     - 
     - 
     - 
     - 
     - 
     - 
     - Mended RTL of release 1.1
   * - t1
     - 3e54733
     - GDS; our clock tree check fails: insertion 380.4 ps at SS against 380
     - +20.2
     - 0
     - +6.8
     - 0
     - 0
     - 68,707
     - Mended RTL of release 1.1
   * - t2
     - 48c1bc6 (RTL of 3e54733)
     - GDS; 22 buffers below clock gates upsized, insertion 378.1 ps at SS
     - +18.3
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Mended RTL of release 1.1
   * - f1
     - 1d0091c (t2's layout, rebuilt byte for byte)
     - sign-off command with --record and --only size, placement, bench, slack, power,
       routing, record: all pass, runs/signoff.csv written (setup +22.8, hold +7.7,
       323.5 mW); 33 minutes
     - +18.3 (flow)
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Sign-off runs k14 and k15
   * - v14
     - 0f21855's flow (t2's layout, final DEF equal to k15's)
     - hand-off views built and read back by make views-check: every part passes
       (views 18 minutes, read-back 21)
     - 
     - 
     - 
     - 
     - 
     - 
     - Sign-off runs k14 and k15
   * - k14
     - 0f21855
     - make signoff with --release in a clean clone: 23 checks passed, lock not applied
       (clone outside the work folder), then the command was killed by the memory limit
       with no verdict while other runs shared the machine; own scripts passed
       clock-tree to chains before the run was stopped
     - +18.3 (flow, as t2)
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Sign-off runs k14 and k15
   * - b12
     - d0dcf01
     - sign-off command, lock, design, bench, mutants and coverage: all pass; mutants 27
       of 30, the scrubber survivor still open (the new test used one revisit place)
     - 
     - 
     - 
     - 
     - 
     - 
     - Sign-off runs k14 and k15
   * - k15
     - 5cc5ce3 (RTL of 3e54733)
     - make signoff without --release in a clean clone under the work folder: SIGNOFF
       PASS, 31 checks pass, lock 2 of 2, faults 10 of 10, record 21 of 21, mutants 27
       of 30 (survivors 5, 23, 29); sign-off setup +22.8, hold +7.7; command 137
       minutes; release 1.1
     - +18.3 (flow, as t2)
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Sign-off runs k14 and k15
   * - ci-18
     - 3ecd671 (RTL of 3e54733)
     - CI trial (clean clone under the work folder, empty HOME, four threads): 12 of 12
       gate items pass in 20 minutes, beside k15's own scripts
     - +18.3
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Sign-off runs k14 and k15
   * - ci-19
     - 34d8bea (RTL of 3e54733)
     - CI trial (clean clone under the work folder, empty HOME, four threads) after the
       interface's visit bound of the scrubber was derived: 12 of 12 gate items pass in
       17 minutes
     - +18.3
     - 0
     - +7.7
     - 0
     - 0
     - 68,707
     - Sign-off runs k14 and k15
   * - b14
     - b56e4bd's bench on the RTL of 5cc5ce3, and on copies with bit 10 of revisit place
       0, 1 or 2 tied high
     - bench in Verilator without coverage, run ageing from zero and from random initial
       states (four seeds): every copy with a tied bit fails, the RTL passes all twelve
       runs; not judged by the sign-off's mutant check
     - 
     - 
     - 
     - 
     - 
     - 
     - Sign-off runs k14 and k15
