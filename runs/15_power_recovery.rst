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
