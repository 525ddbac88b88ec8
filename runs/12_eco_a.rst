ECO A, trigger persistence, on the signed-off base
==================================================

Part of the ``make signoff`` run of commit 6247279 (runs, make signoff with the closure fixes). ``make eco-a`` applied ``eco/a_persistence.patch`` to a copy of the sources, synthesized the copy (41,807 logic cells, 7,134 flops), and ran ``flow/eco_a.tcl`` on the base's routed database from 18:26 to 19:37, on 8 threads.

What the script did
-------------------

- It found 14 new registers (the persistence field in control, its broadcast copy and its copy in each of the three table bus stages, the field latched in the trigger and the 2-bit count of violating frames) and 3 changed ones (``u_trigger.xtrig_out``, ``u_capture.seg_data[36]`` and ``[37]``), copied their data cones from the patched netlist (188 cells, cut at registers, ports and named nets of the base) and mapped the cones again on their own for area (72 cells).
- The old data logic of the changed registers lost its loads and went (15 cells removed).
- Each new register went between the cells it connects, and joined the nearest clock leaf with room under the fanout limit, 15.0 to 42.0 um away, but for the two flops of bus stage 1, which joined a leaf 184.5 um away. No clock buffer was added.
- All 14 joined scan chain 4 beside them; 24 flops were then handed across the borders of the chains' strips, each 4.7 to 15.7 um from its new predecessor, so that the clk chains hold 956 flops, and chain 4 holds 957. No cell moved for this; only scan-in nets changed.
- Every other cell was locked while the new cells were legalized. The block was routed again in full from the kept guides (new guides on the changed nets), twice: after the first routing and extraction, the repair of the ECO's nets alone (the rest dont_touch) added 15 buffers on 9 nets over the fanout limit, and left hold at +0.027 ns; antenna repair added 6 diodes after the first routing and 3 after the second.
- The database, DEF, netlist and GDS were written after the last routing and before its extraction.

::

    registers added                        14
    registers changed                       3
    cells added                           110
    cells removed                          15
    cells resized                           0
    cells moved                             0
    nets rerouted (new guides)            250
    flops handed between chains            24

The 110 cells are the 14 flops, the 72 cells of the cones, the 15 buffers and 9 antenna diodes. The goals allow 150 added and 300 moved.

.. list-table:: The script's summary on its own extraction, with the flow's SDC (scan controls free, so it includes the scan-enable paths that sign-off holds constant in func)
   :header-rows: 1

   * - 
     - Base
     - After ECO A
   * - setup WNS slow / fast (ns)
     - -0.172 / +2.675
     - -0.334 / +2.629
   * - hold WNS slow / fast (ns)
     - +0.149 / +0.026
     - +0.171 / +0.027
   * - capacitance, slew violations
     - 0, 0
     - 0, 0
   * - largest SRAM output load at slow
     - 42.8 fF
     - 51.0 fF (u_nco_table0 A_DOUT[23]; the full reroute moves every wire)

Sign-off run
------------

``signoff run signoff/lanciano_ddc_eco_a.toml --record`` started when the database was written and took 38 minutes, beside the ECO B layout and the base's release run. It judged the database against the same locked limits as the base, the patched sources' bench with its persistence run (an ``[[extra_bench]]``), the resynthesized patched RTL for equivalence, and ``[frozen]`` from the base's routed database. It ended::

    SIGNOFF PASS lanciano_ddc_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO A
   * - setup, worst (ns)
     - +0.341
     - +0.335
   * - hold, worst (ns)
     - +0.039
     - +0.039
   * - frozen
     - 
     - pass, 8 of 8: ports, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 unchanged (the 14 new sinks of the tree are the listed exceptions), and every exception name matches a change
   * - cells added, moved, removed, resized (sign-off's count, goals at most 150 and 300)
     - 
     - 101, 0, 15, 0 (antenna diodes are not counted)
   * - equiv, rtl, gatesim
     - pass
     - pass; rtl notes that 4 of 24,378 compare points, all in the window multiplier, rest on 20,000 random cycles, as on the base
   * - routing, antenna, drc (main rules), lvs
     - pass
     - pass (DRC 2,292 s, LVS 2,153 s)
   * - bench, coverage, mutants
     - pass
     - pass; 99.1% lines and 96.5% branches by the design's own bench; 90% of mutants, survivor 90 (the persistence count's cadence condition) among them
   * - power, ir
     - 112.4 mW, 0.139%
     - 112.4 mW, 0.139%
   * - cell area, wire length
     - 1,026,861 um2, 2,613,797 um
     - 1,028,433 um2, 2,623,833 um

Own checks
----------

The base's own checks on ECO A's database, chain list, patched RTL and extraction, in the same make signoff run, all passed:

- scan flush: all 8 chains shift in exactly their length (956 on six clk chains, 957 on chain 4, 441 on clk_acq);
- reset X: no unknown output after reset;
- floorplan and scan check: all passed, with the clk chains balanced (956 956 956 956 956 956 957) and 7,134 of 7,134 scan flops stitched;
- feed points: the grid gives the committed ``signoff/power_sources.toml``;
- pin order: the database keeps ``doc/pin_order.csv``;
- own-checks: clk skew 0.622 ns at slow and 0.229 ns at fast over 6,693 registers, mean insertion delay 3.495 and 1.329 ns, every SRAM lead within its band (0.846 to 1.083 ns at slow, 0.331 to 0.414 ns at fast), 14 delay cells at the SRAM inputs, and 41,807 logic cells against the planned 42,000.

The hand-off views of ECO A are in ``build/views/eco_a``. ``runs/12_excerpts_eco_a.txt`` holds the worst paths, loads and slews of each mode and corner, written by ``flow/excerpts.py``.
