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

A round of leaf balancing that widens a clock's slow spread by more than 10 ps is now taken back, since a move's own wire and the load it adds to its new net are not in the estimate. With e7 at global route the first round narrowed the spread from 0.87 to 0.59 ns, and the SRAM taps then widened it to 0.73 ns. Two attempts to win that back were measured on the clock stage alone and left out. A second balancing pass after the taps was taken back each time, in rounds of 60 and of 15 moves, because it widened the spread. Allowing only one SRAM per tap net put one lead outside its band (1.32 ns at slow) and another at 0.17 ns at fast.

EST-0026 at the clock stage
---------------------------

``7_clock.log`` of release 1.1 ends in 1,000 lines such as the following, and then the limit message::

    [WARNING EST-0026] Missing route to pin u_fft.g_stage\[3\].g_twiddle.u_twiddle.entry\[14\]$_DFF_P_/D in net _00000_.
    [WARNING EST-0026] Missing route to pin _58713_/Y in net _00000_.
    [WARNING EST-0026] message limit (1000) reached. This message will no longer print.

They do not come from the stage's own ``estimate_parasitics -global_routing``, which reached every pin each time. By default ``global_route`` ranks critical nets on an estimate of its unfinished routes. In the first route of a session that estimate reached all 164,107 pins of the 50,960 nets it covered. In every later full route of the same session it reached 3,241 of about 164,100 (the SRAM pins and ports, none of the standard-cell pins on Metal1). The stage routes the whole block after each balancing round and each tap pass, seven times in all, so routes 2 to 7 missed 965,158 pins between them. A bare ``global_route`` run twice on ``6_cts.odb`` shows the same. ``7_grt`` routes once and then only incrementally, and prints none.

The stage's routes now run with ``-critical_nets_percentage 0``, so the router makes no such estimate. On release 1.1's tree the stage then printed no EST-0026, and its database and ``grt_clock.txt`` were byte-identical to those of the stage before the change, so the ordering had changed no decision. Each route took about 6 s instead of 14 to 25 s.

In two runs on 8 threads the clock stage on the new tree stopped right after pin access with "Invalid method" on a dbITerm, and on 4 threads it passed on the same tree. The cause was not found. The stage now sets 4 threads for itself.

Scan enable
-----------

Release 1.1's flow left scan_en free in its functional constraints, so that shift paths got hold repair. It therefore timed scan_en to every SCE pin at the functional clocks, and the worst path of the tree stage and of global route was scan_en to an SCE on clk_acq under the 8.70 ns crossing bound (-1.06 ns at the tree stage in variant e2). Placement's repair built the enable's fan-out from 1,410 cells (1,124 sg13g2_buf_1, 108 buf_16, 91 buf_2, 61 buf_8, 24 buf_4 and 2 delay cells), 12 levels deep.

The stitch step now removes whatever placement put on scan_en and builds the enable as a tree from its 7,153 sinks (7,120 SCE pins of the flops and 33 of the clock gates). The sinks are bisected across the longer side of their box into groups of at most 7, a buffer is placed at each group's centre (off any macro), and the levels repeat up to one buffer driven by the port. A load more than 800 um from its group's centre gets a repeater halfway. Sizes follow the estimated load, and the step fails if any tree pin sees more than 0.75 ns at slow after three rounds of upsizing, or breaks a capacitance or fanout limit. It failed as it must with the target set to 0.05 ns ("244 scan_en tree nets over 0.05 ns"). The tree's nets and cells are dont_touch, so later repair leaves them alone. Each net keeps one load spare, and ECO A joins each new flop to the nearest net with one to spare.

The functional SDC now holds scan_en at 0 in the flow as well, as sign-off does. Hold in shift mode is repaired by a pass of its own in the tree stage, at global route and in each round of the post-route ECO: the shift SDC is read, scan_en is released so that the enable's own hold is judged at the shift clock, hold is repaired, and the functional SDC is read again. scan_mode stays free in the flow with a false path from it, so that the reset bypass is still timed against its 8.70 ns bound.

A trial of these changes alone, on release 1.1's clock tree (4 threads, ``1_scan`` to ``9_final``, then ``signoff run --only timing``), gave a tree of 1,199 cells (1,020 sg13g2_buf_2, 101 buf_4, 45 buf_1, 28 buf_8, 5 buf_16) in 7 levels, unchanged by every later repair. Setup at global route was -0.47 ns instead of -0.81 ns, and sign-off passed both modes at all three corners (func slow setup +0.890 ns, fast hold +0.035 ns). The flow's own func slow setup after its post-route ECO read +0.355 ns against sign-off's +0.890 ns, on u_nco.phase[2] to u_nco.phase[31]. Besides the extraction, the two read different copies of the cell Liberty: the flow reads the kit's views, and sign-off reads the platform's copy of an earlier revision. Which of the two makes the gap was not worked out. Hold agreed within 0.02 ns. The power effect is close to nil, since scan_en is static at the workload.

RTL
---

The RTL was not changed. After the clock trees, the largest figures are the flops' own clock power (34.8 mW over 7,120 flops) and u_fft, whose two delay-line SRAMs read and write on every cycle of the stream because every sample is used. No search was made for registers clocked on cycles whose data is not used. Clock gating of such registers is the next source of power if the goal is tightened further.
