Rehearsal of the flow to GDS and of the sign-off run
====================================================

The flow ran from synthesis to the GDS in the working tree with the scripts of commit a7f8c6e (clock tree, global and detailed route on 8 threads, the ECO stage and finish on 6), and ``signoff run signoff/lanciano_ddc.toml --out build/signoff/dev`` then ran on its database without ``--record``. The sign-off run was stopped during DRC, once the clean run had reached the same stage, so DRC has no result here.

The ECO stage found the routed database at -0.501 ns of hold (slow) and -0.187 ns (fast) on 110 endpoints, inserted 151 hold buffers and 4 buffers for capacitance and slew, routed the block again and ended at +0.050 ns (slow) and +0.023 ns (fast) with one capacitance violation left (``u_history_bank4`` A_DOUT[12], 70 fF against 64).

.. list-table:: Sign-off checks that failed
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause and fix
   * - routing
     - ``fail rules/Min_Area/Metal2: 9348`` (and 403 on Metal3, 86 on Metal4, 3 NS_Metal on Metal2), ``note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it``
     - The ECO stage wrote its database after its own extraction. It now writes it first (commit 32e2104).
   * - electrical
     - ``fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_history.u_history_bank4.g_512x32.u_sram/A_DOUT[12] 71.34 fF (at most 64)``, and ``fail slew/func/slow_1p08V_125C: 1 pins over; worst u_window.u_window_table.g_256x16.u_sram/A_ADDR[2] 0.6078 ns (at most 0.5952)``
     - The ECO repaired with 10% of capacitance and slew margin on the wiring before its reroute. The margins are now 30% and 20% (commit 7a0a539).
   * - slack, clocks
     - ``fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row``, and the same for ``slew/*``
     - Hold at every corner and clock-pin slew now pass, so both rows leave ``signoff/pending``.

Every other check that ran passed: lock, design, size, bench, structure, placement, antenna, grid, parasitics, crossings, coverage, equiv, corners, macros, exceptions, constrained, sdc, mutants, gatesim, power, ir (fed at the 300 VDD and 250 VSS feed points of ``signoff/power_sources.toml``), lvs and rtl.

The project's own clock checks on this database (``make own-checks``) gave a clk skew of 0.852 ns at slow (limit 0.870) and failed on the clock lead of four SRAMs, which the clean run repeats.
