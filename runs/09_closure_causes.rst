Closure: causes of the open items and their fixes
=================================================

The make signoff run of commit 32e2104 (runs, make signoff) left one capacitance miss open, four SRAM clock leads short, a clk skew of 0.851 ns against 0.870, and a worst setup slack of +0.135 ns. Each was traced to its cause on development runs of the flow, built in copies of the working tree with their own ``build/`` folders on 6 or 8 threads. This record gives the causes, the fixes now in the flow and the figures of those runs. The fixes have not yet been through one ``make signoff`` from a clean checkout, which is what signs the base off.

The outline is now fixed in ``flow/floorplan.tcl`` at the make signoff run's die of 4,596.96 x 941.22 um (4,326,751 um2) around a core of 4,576.80 x 918.54 um, and the locked limits carry it as the goal die_area_um2.

Capacitance at the SRAM read-data pins
--------------------------------------

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.u_history_bank4.g_512x32.u_sram/A_DOUT[9] 64.97 fF (at most 64)

There were two causes.

- Every repair stage judged capacitance on nominal parasitics, while sign-off scales the kit's nominal capacitance by 1.12 at the slow corner and by 0.88 at the fast one. ``flow/lib.tcl`` now sets per-corner layer and wire RC with those factors, so that placement, the tree and global route repair on the same scaling. The post-route stage (``flow/eco.tcl``) writes its OpenRCX extraction scaled for each corner (``adjust_rc``, which scales the extracted values each time it is called, as a test on a small design showed), lists the ten largest SRAM output loads, and runs a second repair round with a full reroute when the extraction after routing still shows a capacitance, slew or hold miss.
- The history banks' read-data pins drive only the pin registers of the read mux, and the placer pulled those registers toward the mux beside the middle banks. On the first development tree the registers of the outer banks stood far from their pins:

.. list-table:: Distance from A_DOUT[0] to the bank's pin registers, before the fix (um)
   :header-rows: 1

   * - Bank
     - Mean
     - Max
   * - 0
     - 774
     - 907
   * - 4
     - 678
     - 913
   * - 3
     - 443
     - 646
   * - 7
     - 489
     - 681
   * - 1, 2, 5, 6
     - 102 to 289
     - 191 to 458

``flow/global_place.tcl`` now places the 256 history read registers beside their pins, just outside each bank's pin edge, and holds them there through the timing-driven pass, which then buffers the register outputs toward the mux. Moving every SRAM's read registers the same way was tried first: the NCO, FFT and window read registers feed arithmetic directly, and the placed WNS went from -0.21 to -0.85 ns, so the move is limited to the history.

Clock skew
----------

On the first development tree (the make signoff netlist, placement estimates) clk spread from 3.50 to 4.39 ns. The latest leaves hung from upper-level nets of the east half of the register tree that the builder had left over 1 mm long:

::

    net                          length (um)  loads  driver arrival (ns)
    clknet_6_33_0_clk_regs       1118         7      3.484
    clknet_6_40_0_clk_regs       1101         7      3.495
    clknet_6_36_0_clk_regs       1099         7      3.480
    ... 16 such nets from 963 to 1118 um

    clkbuf_6_41_0_clk_regs (1871,340) 3.498 -> clkbuf_leaf_226_clk_regs (1212,703) input 3.997, output 4.376

A register at (1070,703) was clocked at 4.385 ns, while one at (1005,627), on the west half's branch, was clocked at 3.499 ns. The segment FIFO words sit behind clock gates of their own, whose branches arrived at 4.06 to 4.26 ns against a mean of 3.83 ns for the ungated registers. Buffering long clock wires (``repair_clock_nets -max_wire_length 300``) was tried and widened the spread to 1.45 ns.

The fix moves whole leaves. After the tree is built, each leaf buffer of an ungated tree and each clock gate whose registers arrive more than 0.08 ns off the mean of its clock moves its input to a tree net within 400 um whose arrival makes up the difference. Nets with registers on them are not candidates, so leaves never hang below leaves. Up to 60 units move a round, a net takes one new unit a round, and each round is measured before the next. The pass runs at the tree stage on placement estimates and again in a new stage, 7_clock, on global-route parasitics. Leaves now take at most 6 sinks, so that a flop added by an ECO can join one near it.

.. list-table:: clk spread at slow (ns), development runs
   :header-rows: 1

   * - Run
     - Before balancing
     - After balancing
   * - first tree, leaves of 8, placement estimates
     - 0.89
     - 0.67
   * - history registers beside their banks, leaves of 6, tree stage
     - 0.94
     - 0.55
   * - same, 7_clock on global-route parasitics
     - 0.82
     - 0.50

SRAM clock lead
---------------

The tree stage aims each SRAM tap at 1.0 ns ahead of its pin registers on placement estimates, which read the register arrivals about 0.5 ns later than extraction does. The 7_clock stage aims them again on global-route parasitics: a tap whose lead is more than 0.15 ns off 1.0 ns at slow, or outside 0.35 to 0.65 ns at fast, moves to the net nearest both aims, in three passes (the first within 600 um of the macro's clock pin, the others within 1.2 mm, because at the east end of the history no nearer net is early enough). The overlap buffer's macro was on the trigger path's gated clock, where no net in reach was early enough; it now has a clock gate of its own with the same enable (``rtl/overlap_buffer.sv``). Aiming at slow alone left the fast leads of banks 1 and 5 at 0.25 and 0.26 ns, hence the fast aim.

.. list-table:: SRAM leads on global-route parasitics (ns), development run
   :header-rows: 1

   * - 
     - Slow
     - Fast
   * - before aiming
     - 0.65 to 1.08
     - 0.19 to 0.40
   * - after aiming
     - 0.87 to 1.10
     - 0.35 to 0.41

Setup room for ECO B
--------------------

ECO B adds its rounding after halfband2's output registers (``u_halfband2.sample_*``, ``guard_*``, ``sticky_*``), so it lengthens the paths from those registers to the overlap buffer and history write registers, not halfband2's last adder stage. On the development tree (placement estimates) the 145 paths from the output registers have at least 4.517 ns of slack at slow (worst: ``u_halfband2.sample_valid`` to ``u_history.bus_data[13]``). A synthesis of halfband2 with and without the patch, timed at slow without wires, gives 0.285 ns and 2.794 ns from the output registers to sample_data, so the increment and clamp add about 2.5 ns. The base leaves that room, so it is not changed for ECO B.

Development run with every fix
------------------------------

The last development run took the committed flow of commit 162aa6c, with the functional SDC of that commit, which is the current one, from global placement on, on 6 threads through the tree stage and on 8 from global route. Its 7_clock stage ran in a copy of the same folder with the script of commit f695c7b, and its database was copied in after its guides were cleared, as 7_clock now does itself. The own checks and a sign-off run of the timing and layout checks (``signoff run signoff/lanciano_ddc.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,power,ir,goals,size,structure``) judged its final database. DRC, LVS, equivalence, gate simulation and the function checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - make signoff, 32e2104
     - Development run
   * - Placed WNS / TNS (ns, flow's estimate)
     - 0.00 / 0.00
     - -0.51 / -2.85
   * - Global route overflow
     - 0
     - 0
   * - Detailed route markers, antenna violations
     - 0, 0
     - 0, 0
   * - Post-route ECO
     - 153 hold buffers, 24 buffers for 43 nets
     - one round: 73 new or resized cells on 143 nets
   * - Setup, worst (sign-off)
     - +0.135 ns, func slow
     - +0.341 ns, func slow
   * - Hold, worst (sign-off)
     - +0.028 ns, fast
     - +0.039 ns
   * - Capacitance
     - 1 pin over (64.97 fF)
     - none over; largest SRAM output load 47.97 fF at slow (the ECO stage's table)
   * - clk skew slow / fast (own check)
     - 0.851 / 0.319 ns
     - 0.631 / 0.231 ns
   * - clk mean insertion slow / fast
     - 3.09 / 1.24 ns
     - 3.49 / 1.33 ns
   * - SRAM leads, slow / fast (own check)
     - 11 of 15 in the band
     - 15 of 15: 0.84 to 1.09 / 0.33 to 0.42 ns
   * - Delay cells at the SRAM inputs
     - 127
     - 14
   * - Static drop (sign-off)
     - 0.16% VDD, 0.11% VSS
     - 0.139% (1.668 mV)
   * - Power (sign-off)
     - 104.9 mW
     - 112.4 mW
   * - Cell area (sign-off)
     - 1,014,300 um2
     - 1,026,861 um2

The sign-off run passed size, structure, placement, grid, antenna, macros, parasitics, slack (39 of 39 items), corners, power, exceptions, clocks, constrained, sdc, routing and ir. Electrical failed only on ``fail pending/capacitance/*: nothing fails under the pending row``, so the two rows of the capacitance miss and the SRAM clock lead are removed. Goals failed only for the bench figures, which that selection did not run. Scan flush passed on 8 of 8 chains (954 or 955 flops on clk, 441 on clk_acq), the floorplan check and the pin order check passed. The power rose by 7% with the finer leaves and the extra tree moves.

What failed on the way
----------------------

- The first tree run used a netlist without the overlap buffer's new gate: a synthesis of the unchanged RTL had written over the flow's netlist before scan insertion. The tree stage still tapped the overlap buffer at 0.18 ns.
- With the clock moves in the global-route stage, ``repair_design`` stopped with ``[ERROR EST-0104] inconsistent parasitics state`` after incremental and after full reroutes alike. The moves are now a stage of their own.
- The first 7_clock database carried its global routes into 7_grt, and the detailed router stopped with ``[ERROR DRT-0222] Pin clkbuf_7_102_0_clk_regs/X is not visited by any guide``. 7_clock now clears the guides before it writes.
- 7_clock prints ``[WARNING EST-0026] Missing route to pin`` for over 1,000 signal pins at its estimates. The clock nets that it judges are not among those named, and 7_grt routes and estimates every net afresh. The cause was not found.
- With the flow's functional SDC, which leaves the scan controls free, global-route repair spent itself on the scan enable pins (worst endpoint ``u_link.u_packet_fifo.g_word[2]...`` SCE, WNS -0.77 ns, 1,365 endpoints), paths that sign-off never times in functional mode. Cutting setup from scan_en in the flow's branch of the SDC was tried (commit 3d1a2f8): repair_design then buffered scan_en as a chain of more than 64 sg13g2_buf_1 cells, which the floorplan and scan check rejected in CI (``FAIL  chain 0: every flop on clk with scan_en on SCE``) and which shift mode could not have met. The cut is taken out again, and the flow times scan_en in functional mode as before.
