Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are the flow's own
figures at the slow corner (setup) and the fast corner (hold) on estimated wires, not
the sign-off command's. Overflow is the global router's, DRC the detailed router's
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
