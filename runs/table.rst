Runs
====

WNS and TNS are setup slack at the slow corner in ns; hold, overflow and DRC are given once the stage that measures them has run. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, N = 256
     - 8d163e7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 740,217
     - first synthesis
   * - trial synthesis, N = 128
     - 8d163e7, LOG2N = 7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 688,137
     - first synthesis
   * - first placement, N = 128
     - 69a8586
     - detailed placement
     - -0.43
     - -14.31
     - 
     - 
     - 
     - 
     - placement
   * - placement, N = 128
     - 69e0187
     - detailed placement
     - -0.19
     - -0.42
     - not run
     - not run
     - not run
     - 847,182 at the floorplan
     - placement
   * - clock tree, routing and GDS, first pass
     - ea7ba91
     - GDS
     - -0.32 at global route
     - -2.77 at global route
     - +0.02 at global route
     - 0
     - 0 router markers
     - 
     - route first pass
   * - first whole sign-off run
     - ea7ba91
     - sign-off on the routed GDS
     - +0.88 after extraction
     - 0
     - -0.027 at fast, 9 endpoints
     - 
     - drc not finished
     - 
     - signoff whole
   * - ECO B trial synthesis of halfband2
     - 69e0187
     - unit synthesis
     - 
     - 
     - 
     - 
     - 
     - +76 cells
     - ECO B trial
   * - post-route ECO trial on the first routed database
     - a7f8c6e
     - ECO, stopped in detailed route
     - +0.43 extracted
     - 
     - -0.041 at fast, 35 endpoints, before the ECO
     - 
     - DRT-1010, then 283,402 markers after the first pass
     - 
     - ECO trial
   * - rehearsal of the flow and of the sign-off run
     - a7f8c6e
     - sign-off, stopped in DRC
     - +0.279 extracted by the flow
     - 
     - +0.023 at fast (flow)
     - 0
     - 9,837 Min_Area markers by the router's checker
     - 
     - rehearsal
   * - make signoff from a clean checkout
     - 32e2104
     - whole sign-off, own checks, views
     - +0.135 after extraction
     - 0
     - +0.028 at fast
     - 0
     - 0 router markers; DRC clean, main and extra rules
     - 1,014,304 after routing (59,275 cells)
     - make signoff
   * - development run with the closure fixes
     - 162aa6c
     - sign-off of timing and layout, own checks
     - +0.341 after extraction
     - 0
     - +0.039
     - 0
     - 0 router markers; DRC not run
     - 1,026,861 (sign-off)
     - closure causes
   * - ECO A on the development base
     - 9151496
     - sign-off of frozen, slack, electrical, clocks, routing
     - +0.338 after extraction
     - 
     - +0.039
     - 
     - 9,836 Min_Area and 12 spacing markers (database written after extraction)
     - 106 cells added, 0 moved
     - ECO trials
   * - ECO A and ECO A+B on the development base, second trial
     - 6247279
     - ECO A: sign-off of timing and layout, equiv; ECO A+B: the same
     - A +0.335, A+B +0.315 after extraction
     - 
     - A +0.039, A+B +0.036
     - 
     - 0 router markers; DRC not run
     - A 110 cells added, A+B 100 (script's count), 0 moved
     - ECO trials
   * - make signoff with the closure fixes, base
     - 6247279
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS
     - +0.341 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,026,861 (sign-off)
     - make signoff with the closure fixes
   * - same run, ECO A
     - 6247279
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS
     - +0.335 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,028,433; 101 cells added, 0 moved (sign-off's count)
     - ECO A
   * - same run, ECO A+B
     - 6247279
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF FAIL on equiv alone (1 register undecided)
     - +0.315 after extraction
     - 0
     - +0.036 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,029,402; 99 cells added, 0 moved (sign-off's count)
     - ECO A+B
   * - ECO A+B database of that run, signed off again with the tool row
     - 1967ba9
     - whole sign-off (main DRC rules); SIGNOFF OPEN on the tool row
     - +0.315
     - 0
     - +0.036
     - 0
     - 0 router markers; DRC clean (main rules)
     - as above
     - ECO A+B
   * - make signoff from a clean checkout (release 1.1), base
     - 1f2eafd
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS; netlist and DEF as at af494f0
     - +0.341 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,026,861
     - release 1.1
   * - same run, ECO A
     - 1f2eafd
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS; netlist and DEF as at af494f0
     - +0.335 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,028,433; 101 cells added, 0 moved (sign-off's count)
     - release 1.1
   * - same run, ECO A+B, rounding kept apart in the reference
     - 1f2eafd
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS (equiv 6 of 6)
     - +0.309 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 1,029,489; 107 cells added, 0 moved (sign-off's count)
     - release 1.1
   * - extra-rule DRC of that run's three GDS (``make drc-extra-base``, ``-eco-a``, ``-eco-ab``)
     - 1f2eafd
     - drc with the main and extra rules, 862 rules each; pass on all three
     - 
     - 
     - 
     - 
     - 0 markers on base, ECO A and ECO A+B (5,740 s, 5,547 s, 5,084 s)
     - 
     - release 1.1
   * - make signoff from a clean checkout, repeat with the new bench checks
     - 70d78a1
     - whole sign-off of base, ECO A and ECO A+B (main DRC rules), own checks, views; SIGNOFF PASS on all three; netlists and DEF as at 1f2eafd
     - +0.341, +0.335, +0.309
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - as at 1f2eafd
     - release 1.1
   * - clock tree variants e1 to e7 on release 1.1's placed base, tree stage only
     - 2926b17 to a3f65e4
     - tree stage (``6_cts``); power estimate at placement parasitics
     - -0.29 (e7, taken) to -1.44
     - 
     - 
     - 
     - 
     - 
     - release 1.2, clock tree
   * - scan-enable tree and held scan_en, on release 1.1's clock tree
     - development copy of f74521f and 28fbebb
     - ``1_scan`` to ``9_final``, then sign-off timing only
     - +0.890 after extraction (sign-off)
     - 
     - +0.035 at fast
     - 
     - 
     - 
     - release 1.2, scan enable
   * - make signoff from a clean checkout, power recovery
     - 4dbf344
     - base signed off (SIGNOFF PASS, 96.1 mW); stopped in ECO A on ODB-0373 (a new flop's SCE joined to a dont_touch scan_en tree net)
     - +0.418 after extraction
     - 
     - +0.034 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 977,236
     - release 1.2, attempts
   * - make signoff from a clean checkout (release 1.2), base
     - 2cc5186
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.1 mW; DEF as at 4dbf344
     - +0.418 after extraction
     - 0
     - +0.034 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 977,236
     - release 1.2
   * - same run, ECO A
     - 2cc5186
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.2 mW
     - +0.422 after extraction
     - 0
     - +0.036 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 978,818; 101 cells added, 0 moved (sign-off's count)
     - release 1.2
   * - same run, ECO A+B
     - 2cc5186
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.3 mW (equiv 6 of 6)
     - +0.492 after extraction
     - 0
     - +0.036 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 979,901; 107 cells added, 0 moved (sign-off's count)
     - release 1.2
   * - make signoff, link_reset_abort RTL, base
     - 4a33fee
     - stopped in the post-route ECO (ODB-0373 in antenna repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - link_reset_abort
   * - make signoff, base
     - 9f3c3d2
     - whole sign-off, own checks; SIGNOFF FAIL on crossings; own checks FAIL on clk skew (1.013 ns) and five SRAM leads
     - +0.684 after extraction
     - 0
     - +0.034 at fast
     - 0
     - 0 router markers
     - 
     - link_reset_abort
   * - make signoff, base
     - 531b9a1
     - whole sign-off, own checks; SIGNOFF FAIL on electrical (two sg13g2_buf_1 over 300 fF); own checks pass
     - 
     - 
     - 
     - 0
     - 
     - 
     - link_reset_abort
   * - make signoff, base and ECO A
     - eece013
     - base SIGNOFF PASS at 96.3 mW, own checks pass, own-checks-fault FAIL (bad input not written); ECO A SIGNOFF FAIL on slack (-0.592 setup, -0.136 recovery in shift)
     - +0.631 after extraction (base)
     - 
     - +0.039 at fast (base)
     - 0
     - 0 router markers; DRC clean (main rules); extra rules clean on the same layout
     - 974,794 (base)
     - link_reset_abort
   * - make signoff from a clean checkout (release 1.3), base
     - 8c4a7c3
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.3 mW; DEF as at eece013
     - +0.631 after extraction
     - 0
     - +0.039 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 974,794
     - release 1.3
   * - same run, ECO A
     - 8c4a7c3
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.5 mW
     - +0.622 after extraction
     - 0
     - +0.044 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 976,341; 91 cells added, 0 moved (sign-off's count)
     - release 1.3
   * - same run, ECO A+B
     - 8c4a7c3
     - whole sign-off (main DRC rules), own checks, views; SIGNOFF PASS at 96.5 mW (equiv 6 of 6)
     - +0.592 after extraction
     - 0
     - +0.047 at fast
     - 0
     - 0 router markers; DRC clean (main rules)
     - 977,528; 111 cells added, 0 moved (sign-off's count)
     - release 1.3
