make signoff from a clean checkout
==================================

``make signoff`` ran on 8 threads in a fresh clone with an empty ``build/``, from synthesis to the GDS, then ``signoff run signoff/lanciano_ddc.toml --record`` and the project's own checks. It was started at commit a7f8c6e. Before its ECO stage began, the clone took the ``flow/eco.tcl`` of commit 7a0a539 (30% capacitance margin). That stage was stopped after a few minutes and run again from its start with the ``flow/eco.tcl`` of commit 32e2104 (database written before extraction), so the results are those of commit 32e2104. The files of the earlier stages are the same in all three commits. The reason for 32e2104 came from a sign-off run on a rehearsal database built with the scripts of commit a7f8c6e (runs, rehearsal), which found 9,837 Min_Area markers on Metal2 to Metal4 where ``extract_parasitics`` had dropped the router's patches before the database was written.

Synthesis gave 41,827 logic cells, 7,120 flops and 32 clock gates. The floorplan is a core of 4,576.8 x 918.5 um at 45.8%, from 845,233 um2 of scan-inserted cells with their tie cells and 1,081,790 um2 of macros.

.. list-table:: Flow, timing by the flow at the slow and fast corners with the scan controls free
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
     - Other
   * - placed, ideal clocks
     - 0.00 / 0.00
     - 
     - 
   * - clock tree, before repair
     - -2.71 / -1,040.5
     - -0.99 / -195.2
     - 
   * - clock tree, after repair
     - -0.59 / -279.2
     - -0.03 / -0.10
     - 70 delay cells at the SRAM inputs
   * - global route, before repair
     - -0.92 / -211.9
     - -0.19 / -8.97
     - overflow 0, usage 14.9% (Metal2 34.4%, Metal3 32.6%)
   * - global route, after repair
     - -0.25 / -54.65
     - -0.02 / -0.02
     - 90 buffers for capacitance and slew, 258 for setup, 44 jumpers and 6 diodes for antennas
   * - detailed route
     - 
     - 
     - 0 violations, 2,558,412 um of wire, 345,625 vias, 0 antenna violations
   * - ECO, extracted, before repair
     - +0.405
     - -0.501 (slow), -0.187 (fast), 110 endpoints
     - 1 capacitance and 1 slew violation, no clock pin over 150 ps
   * - ECO, extracted, after repair and a full reroute
     - +0.309
     - +0.051 (slow), +0.025 (fast)
     - 24 buffers for 43 nets, 153 hold buffers, 0 violations, 2,560,650 um of wire, 4 diodes
   * - finish
     - 
     - 
     - 166,773 filler cells, GDS streamed with no missing cell

Setup at global route reads worse than after extraction, as before. The worst hold miss found on the routed database was the mask table's address (``u_trigger.u_mask_table.g_256x16.u_sram/A_ADDR[1]``, -0.501 ns at slow), whose clock leads its registers by less than the tree stage had estimated. The ECO's hold buffers mended it and every other miss.

Sign-off run
------------

``signoff run signoff/lanciano_ddc.toml --record`` judged the final database and GDS in the modes func and shift at the slow, typical and fast corners, with its own extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, placement, antenna, grid, parasitics, crossings, coverage, corners, equiv, mutants, macros, constrained, exceptions, sdc, gatesim, power, lvs, rtl
     - pass
   * - routing
     - pass: no router marker, no open or short
   * - ir
     - pass: 0.16% on VDD (1.87 mV) and 0.11% on VSS (1.29 mV), fed at the 300 and 250 strap crossings of ``signoff/power_sources.toml``
   * - slack
     - every setup and hold item met (setup worst +0.135 ns, func slow, at the overlap clock gate's enable; hold worst +0.028 ns at fast); the check failed only on ``fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row``
   * - clocks
     - every item met, clock-pin slew included; failed only on ``fail pending/slew/*: nothing fails under the pending row``
   * - electrical
     - OPEN: ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.u_history_bank4.g_512x32.u_sram/A_DOUT[9] 64.97 fF (at most 64)``, the same in shift
   * - drc
     - pass, main and extra rules, no marker (``PASS  drc  3 of 3 items passed, 9284 s``, with ``note: density was not checked``); two of the six extra-rule tiles took about 2.5 hours
   * - record
     - failed only on ``fail pending/*: nothing fails under the pending row lanciano_ddc:record: remove the row``, with ``note: 20 figures were written to runs/signoff.csv, not compared``; the verdict was ``SIGNOFF FAIL lanciano_ddc (not signed off): 26 passed; failed: slack, clocks, record; open: electrical``

The two pending rows with nothing under them were removed after this run. Because two extra-rule tiles showed no end after 95 minutes, a second sign-off run started on the same database and GDS, with ``--record``, in a clone of the same commit (``--out build/signoff/insurance``). It used the pending rows as they stand after this run, and ``[decks] extra_rules = false`` was added to its configuration in that clone only, not committed. It ended:

::

    OPEN  electrical   17 of 19 items passed, 222 s
    PASS  drc          3 of 3 items passed, 1690 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lanciano_ddc:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lanciano_ddc (not signed off): 28 passed; failed: record; open: electrical; not applicable: frozen, rebuilt, levels, faults

Slack and clocks passed there. Both runs wrote the same ``runs/signoff.csv``, which is committed. None of its 20 figures depends on the DRC, among them setup_slack_ns = 0.134967, hold_slack_ns = 0.027564, cell_area_um2 = 1.0143e+06 and power_mw = 104.884. The record row in ``signoff/pending``, under which nothing failed, is removed. With the rows as now committed, every check but electrical passed, and electrical stays open under its row.

The capacitance miss is 1.5% over. The ECO stage found no pin over its limit on its own extraction, which uses the kit's nominal rules, while sign-off scales capacitance by 1.12 at the slow corner (``note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88``). The ECO stage should judge on the same scaling.

Own checks
----------

``make signoff`` starts them only once the sign-off run has ended, so they were run ahead of it, as a separate ``make -k`` of the same targets in the same clone, on 4 threads while the sign-off run was in DRC. Each ran on the final database and each rejected its bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-power-sources``
     - the committed 550 feed points match the grid
   * - ``scan-flush``
     - 8 of 8 chains return 152 bits each, 954 to 955 flops on clk and 441 on clk_acq; the copy with chain 3 broken fails on chain 3 alone (39 of 152 bits wrong)
   * - ``reset-x``
     - no unknown control output in 400 cycles of each clock after reset; the copy without the FIFO write pointer's reset fails with 398 unknown outputs
   * - ``check-floorplan-placed``
     - all passed, utilization at the floorplan 45.8%; the flipped macro and the floorplan with 2,000 extra flops (48.9%) fail
   * - ``own-checks``
     - 8 of 40 items fail, all of them SRAM clock leads (four macros at both corners); the faulty database fails on cells, skew and lead

.. list-table:: Clock trees on the extracted final database
   :header-rows: 1

   * - Clock, corner
     - Skew (ns)
     - Mean insertion (ns)
     - Range (ns)
   * - clk, slow
     - 0.851 (limit 0.870)
     - 3.087
     - 2.608 to 3.459
   * - clk, fast
     - 0.319
     - 1.244
     - 1.077 to 1.396
   * - clk_acq, slow
     - 0.087
     - 1.167
     - 1.126 to 1.212
   * - clk_acq, fast
     - 0.040
     - 0.452
     - 0.433 to 0.473

Eleven SRAM clocks lead their pin registers by 0.72 to 1.04 ns at slow and 0.32 to 0.40 ns at fast. Four fall short of 0.7 ns: u_overlap_buffer (0.335), u_history_bank4 (0.437), u_mask_table (0.571) and u_window_table (0.585). At the tree stage, on estimated wiring, the last three showed 1.00 to 1.05 ns and u_overlap_buffer 0.23 ns. The tree stage reads the register arrivals about 0.5 ns later than extraction does (clk mean 3.65 ns against 3.09 ns), while the tap nets higher up the tree change less, so its estimate of the lead is about 0.5 ns too long. The two table SRAMs also sit behind their own clock gate (sg13g2_slgcp_1), which adds 0.18 to 0.28 ns. The overlap buffer is on the gated trigger-path clock, and no net of that subtree within reach arrives early enough. Hold at every SRAM input is met, with 127 delay cells (budget 650). The next tree run should aim the taps at the lead that extraction gives, or measure it on global-route parasitics.
