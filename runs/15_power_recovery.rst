Release 1.2: power recovery
===========================

The specification now sets power at the workload to at most 100.0 mW for each database, and setup slack at slow to at least +0.10 ns. Release 1.1 signs off the base at 112.4 mW.

Where the power goes in release 1.1
-----------------------------------

The figures are those of the base's sign-off run in ``make signoff`` at commit 70d78a1 (typical corner, the workload's activity from the gate-level bench, 354 us). The run at 1f2eafd gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - power_mw
     - 112.35
   * - internal
     - 89.12
   * - switching
     - 23.21
   * - leakage
     - 0.02
   * - clock
     - 35.74
   * - sequential
     - 34.81
   * - combinational
     - 14.55
   * - macro
     - 27.25

By cell, sg13g2_buf_16 takes 35.70 mW (24.20 internal, 11.50 switching) in 2,331 instances, of which 2,215 form the two clock trees. The 7,120 scan flops take 34.81 mW, almost all of it internal power of their clock pins. The two FFT delay lines (RM_IHPSG13_2P_256x32) take 6.58 mW each, since both ports run on every cycle of the stream, and the overlap buffer 3.76 mW.

The ten largest units in ``power/instances.tsv`` follow. The flat netlist names registers, SRAMs and clock cells by their unit, while combinational cells carry generated names and are counted apart (14.65 mW).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - mW
   * - clock trees (sg13g2_buf_16 on clock nets)
     - 2,212
     - 35.57
   * - u_fft
     - 3,793
     - 24.66
   * - u_nco
     - 758
     - 7.61
   * - u_halfband2
     - 1,794
     - 5.93
   * - u_halfband1
     - 1,180
     - 4.62
   * - u_overlap
     - 425
     - 4.43
   * - u_history
     - 2,223
     - 2.98
   * - u_capture
     - 483
     - 2.30
   * - u_trigger
     - 269
     - 2.21
   * - u_control
     - 438
     - 2.19

``flow/power_estimate.tcl`` traces both trees from their ports on the final database. It reads the same activity and the sign-off run's typical SPEF, and gives 113.4 mW, 1% above sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Buffers
     - Clock gates
     - Levels
     - Half-perimeter wire (um)
   * - clk
     - 2,058, every one sg13g2_buf_16
     - 25
     - 27
     - 277,987
   * - clk_acq
     - 157, every one sg13g2_buf_16
     - 8
     - 8
     - 16,816

The levels count every buffer from the port to the deepest sink, the 12 delay buffers ahead of the register tree among them.

The clock stage's builder was given no buffer list, and picked sg13g2_buf_16 for the root, the branches and all 1,190 leaves. Each leaf drives at most 6 flops within 60 um, which sg13g2_buf_2 drives within the slew limit. The tree is therefore the first cause. The flops' own clock pins (34.8 mW) come second.

Clock tree
----------

Each variant below rebuilt the tree on release 1.1's placed database (``5_dpl.odb``) with ``flow/cts.tcl`` at 4 threads, with the tree stage's own balancing, SRAM taps and timing repair. Power is ``flow/power_estimate.tcl`` on the result, at placement parasitics, and reads release 1.1 2% above its sign-off figure. Setup is the clk group at slow after the stage's repair, and spread is the slow spread of the register clock pins of clk.

.. list-table::
   :header-rows: 1

   * - Variant
     - Root, branch and leaf buffers
     - Trunk spacing (um)
     - Power (mW)
     - Clock (mW)
     - Tree buffers
     - Setup at clk (ns)
     - Spread (ns)
     - Hold buffers
   * - release 1.1
     - buf_16, buf_16, buf_16
     - 100
     - 114.6
     - 36.9
     - 2,215
     - -0.60
     - 0.55
     - 372
   * - e1
     - buf_16, buf_8, buf_4
     - 100
     - 96.7
     - 19.3
     - 2,227
     - -0.65
     - 0.60
     - 1,106
   * - e2
     - buf_16, buf_8, buf_2
     - 200
     - 93.2
     - 16.2
     - 1,847
     - -0.66
     - 0.58
     - 998
   * - e3
     - buf_8, buf_8, buf_2
     - 200
     - 91.8
     - 14.7
     - 1,842
     - -1.44
     - 0.70
     - 1,122
   * - e4
     - buf_16, buf_4, buf_2
     - 200
     - 92.2
     - 14.9
     - 1,858
     - -1.06
     - 0.99
     - 1,407
   * - e5
     - as e2, each clock gate moved to the centre of its sinks
     - 200
     - 93.2
     - 16.0
     - 1,845
     - -0.66
     - 0.79
     - 1,169
   * - e6
     - buf_16, buf_16, buf_2
     - 200
     - 95.9
     - 18.7
     - 1,841
     - -0.96
     - 0.66
     - 1,323
   * - e7
     - buf_16, buf_16, buf_4
     - 200
     - 97.8
     - 20.5
     - 1,833
     - -0.29
     - 0.51
     - 105

Every variant keeps leaves of at most 6 sinks within 60 um, so that an ECO's new flop can join a leaf near it. The leaf count (941 on clk) does not change with the buffer, so the saving is internal power of the buffers and the lighter input load of smaller ones. sg13g2_buf_2 leaves and sg13g2_buf_8 branches give slow clock edges at the flops. Setup then loses up to 0.4 ns, hold repair needs ten times the buffers, and at global route the leaf balancing and the SRAM taps, each of which hangs more wire on a branch, widened the spread instead of narrowing it (e2 at global route: 0.76 ns before balancing, 1.00 after, and 0.96 once the taps were in). Moving the clock gates to their sinks (e5) saved no power and widened the spread. Variant e7 was taken. It costs 4.6 mW more than e2, and its setup, spread and hold repair are better than release 1.1's.

Two changes to the balancing came with it. A round that widens a clock's slow spread by more than 10 ps is taken back, since a move's own wire and the load it adds to its new net are not in the estimate. After the SRAM taps are placed at global route, the leaves are balanced once more, and that pass is taken back whole if any SRAM lead leaves its band.
