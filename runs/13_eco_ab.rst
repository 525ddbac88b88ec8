ECO A+B, round half to even, on ECO A
=====================================

Part of the ``make signoff`` run of commit 6247279 (runs, make signoff with the closure fixes). ``make eco-ab`` applied ``eco/a_persistence.patch`` and ``eco/b_rounding.patch`` to a copy of the sources, synthesized the copy for sign-off's equivalence check (41,831 logic cells), and ran ``flow/eco_b.tcl`` on ECO A's routed database from 19:37 to 20:19, on 8 threads.

What the script did
-------------------

- ``flow/eco_b_logic.tcl`` mapped the rounding on its own from the patched halfband2: 99 cells between the 32 bits of the output registers (with their guard and sticky bits) and the 32 rounded ``sample_data`` bits.
- The script added those cells to the database, placed them between the output registers and their loads with every other cell locked, and moved the 58 loads of ``sample_data`` outside halfband2 to the rounded nets.
- No repair was needed before routing, nor after the routing and extraction. The block was routed again in full from the kept guides, with new guides on the changed nets; antenna repair added one diode.
- The database, DEF, netlist and GDS were written after the routing and before its extraction.

::

    cells added                           100
    cells removed                           0
    cells resized                           0
    cells moved                             0
    nets rerouted (new guides)            147
    rounding cells                         99
    sample_data loads moved                58

The 100 cells are the 99 of the rounding and one antenna diode.

The goals allow 150 added and 300 moved.

The change sits on halfband2's output, after its last adder stage, a critical path of the requirements. The script reports the three worst setup slacks at slow from the halfband2 output registers on its own extraction (nominal rules with capacitance times 1.12), before and after:

.. list-table::
   :header-rows: 1

   * - 
     - ECO A, before ECO B
     - After ECO B
   * - setup slack at slow, three worst paths from the halfband2 output registers (ns)
     - 4.845, 4.994, 5.348 (worst to ``u_history.bus_data[19]``)
     - 2.294, 2.595, 2.635 (worst to ``u_history.bus_data[10]``)
   * - hold slack at fast from the same registers (ns)
     - 0.085, 0.111, 0.115
     - 0.078, 0.119, 0.167
   * - whole block, the script's summary with the flow's SDC (scan-enable paths included): setup WNS slow / fast, hold WNS slow / fast (ns)
     - -0.163 / +2.674, +0.149 / +0.029
     - -0.455 / +2.625, +0.185 / +0.028
   * - capacitance, slew violations
     - 0, 0
     - 0, 0

The rounding costs about 2.55 ns on these paths, and 2.29 ns of slack remain. The worst setup path of the whole block stays elsewhere (below). The script's whole-block figure of -0.455 ns is on scan-enable paths, which the flow's SDC times and sign-off holds constant in func: an STA session on the final database with the flow's SDC and the slow extraction put its three worst endpoints on SCE pins of the table bus stages' address registers (-0.46 ns), and the worst of the clk group at halfband2's ``sum_shared[8]`` (-0.01 ns on the flow's settings), the path that sign-off also finds worst.

Sign-off run
------------

``signoff run signoff/lanciano_ddc_eco_ab.toml --record`` started when the database was written and took 31 minutes. It judged the database against the same locked limits, the A+B sources' bench with the persistence and rounding runs (``[[extra_bench]]``), the resynthesized A+B RTL for equivalence, and ``[frozen]`` from ECO A's routed database. It ended::

    ERROR equiv        5 of 6 items passed, 306 s
            error registers: 1 of 7138 registers' next states are undecided: u_window.product_imag[12]
    SIGNOFF FAIL lanciano_ddc_eco_ab (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

This is the point that the second trial on the development base had found (runs, ECO trials), with the same cause: the check stops at 50,000 conflicts, and the A+B resynthesis builds the window multiplier, which the rounding now feeds, differently from the base. Commit 1967ba9 lists it in ``signoff/pending`` as a tool row and adds ``make check-equiv-points``. A second sign-off run of the same database, in a clone of 1967ba9 with this run's ``build/`` (``--out`` a folder of its own, from 20:27 to 20:57), passed the same 29 checks and ended::

    OPEN  equiv        5 of 6 items passed, 360 s
    SIGNOFF OPEN lanciano_ddc_eco_ab (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

``make check-equiv-points`` in that clone proved the remaining miter of each of this run's three equiv checks with 1,000,000 conflicts: none left for the base and ECO A, and for ECO A+B the one output of ``u_window.product_imag[12]``, equal; its fault target rejected a miter that differs. The same script on the second run's equiv folder gave the same result.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO A
     - ECO A+B
   * - setup, worst (ns)
     - +0.335
     - +0.315 (func, slow: ``u_halfband2.term_inner[5]`` to ``sum_shared[8]``, inside halfband2, as on the base)
   * - hold, worst (ns)
     - +0.039
     - +0.036 (fast, clk_acq)
   * - frozen
     - pass
     - pass, 7 of 7 against ECO A: ports, pins, pin order, outline, clock tree, TopMetal1, TopVia1
   * - cells added, moved, removed, resized (sign-off's count)
     - 101, 0, 15, 0
     - 99, 0, 0, 0
   * - equiv
     - pass
     - 1 register undecided (above)
   * - rtl, gatesim
     - pass
     - pass; rtl notes that 4 of 24,525 compare points, in the window multiplier, rest on 20,000 random cycles, as on the base and ECO A
   * - routing, antenna, drc (main rules), lvs
     - pass
     - pass (DRC 1,850 s, LVS 1,709 s)
   * - bench, coverage, mutants
     - pass
     - pass; DC spur -157.4 dBFS rounded against -96.4 dBFS truncated (bench FIGUREs); 99.1% lines, 96.5% branches and 90% of mutants by the design's own bench
   * - power, ir
     - 112.4 mW, 0.139%
     - 112.5 mW, 0.139%
   * - cell area, wire length
     - 1,028,433 um2, 2,623,833 um
     - 1,029,402 um2, 2,629,002 um

Own checks
----------

The base's own checks on the A+B database, chain list, patched RTL and extraction, in the same make signoff run, all passed:

- scan flush: all 8 chains shift in exactly their length (956 on six clk chains, 957 on chain 4, 441 on clk_acq);
- reset X: no unknown output after reset;
- floorplan and scan check: all passed, with the clk chains balanced (956 956 956 956 956 956 957);
- feed points: the grid gives the committed ``signoff/power_sources.toml``;
- pin order: the database keeps ``doc/pin_order.csv``;
- own-checks: clk skew 0.625 ns at slow and 0.228 ns at fast over 6,693 registers, mean insertion delay 3.491 and 1.329 ns, every SRAM lead within its band (0.844 to 1.084 ns at slow, 0.330 to 0.414 ns at fast), 14 delay cells at the SRAM inputs, and 41,831 logic cells against the planned 42,000.

The hand-off views of ECO A+B are in ``build/views/eco_ab``. ``runs/13_excerpts_eco_ab.txt`` holds the worst paths, loads and slews of each mode and corner, written by ``flow/excerpts.py``.
