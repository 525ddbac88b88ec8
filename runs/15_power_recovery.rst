Release 1.2: power recovery
===========================

The specification now sets power at the workload to at most 100.0 mW for each database, and setup slack at slow to at least +0.10 ns. Release 1.1 signs off the base at 112.4 mW.

Result: ``make signoff`` from a clean checkout of commit 2cc5186 signed off the base, ECO A and ECO A+B at 96.1, 96.2 and 96.3 mW, with setup slack at slow of +0.418, +0.422 and +0.492 ns, and every own check passed (the release run, below). The saving of 16.2 mW is almost all in the clock trees. The changes are in the flow only: the clock tree's buffers, a scan_en tree with scan_en held in the flow's functional constraints, the clock stage's routes without critical-net ordering (EST-0026), and power recovery by downsizing at global route. The RTL is unchanged.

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

The stage's routes now run with ``-critical_nets_percentage 0``, so the router makes no such estimate. On release 1.1's tree the stage then printed no EST-0026, and its database and ``grt_clock.txt`` were byte-identical to those of the stage before the change, so the ordering had changed no decision. Each route took about 6 s instead of 14 to 25 s. In the release run (commit 2cc5186) no log of the flow holds an EST-0026 line.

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

Sizing
------

Global route now recovers power after its setup repair: ``repair_timing -recover_power 100 -setup_margin 0.3`` downsizes cells on paths with more than 0.3 ns of setup slack at slow on global-route parasitics. The margin is held back for the slack that ECO B's rounding and the post-route ECO spend. The stage writes what changed to ``reports/grt_recover_power.txt``. In the make signoff run of commit 2cc5186 (and of 4dbf344, which built the same base) the tool reported 1,056 resizes, and 864 cells ended on another master:

.. list-table:: Cells resized by the power recovery at global route (make signoff of commit 2cc5186, ``reports/grt_recover_power.txt``)
   :header-rows: 1

   * - From
     - To
     - Cells
   * - sg13g2_buf_4
     - sg13g2_buf_1
     - 327
   * - sg13g2_buf_2
     - sg13g2_buf_1
     - 152
   * - sg13g2_sdfrbpq_2
     - sg13g2_sdfrbpq_1
     - 138
   * - sg13g2_buf_4
     - sg13g2_dlygate4sd2_1
     - 80
   * - sg13g2_nand2_2
     - sg13g2_nand2_1
     - 65
   * - sg13g2_buf_8
     - sg13g2_dlygate4sd3_1
     - 36
   * - sg13g2_and3_2
     - sg13g2_and3_1
     - 21
   * - sg13g2_nor2b_2, a21oi_2, inv_2, nor2_2, and2_2
     - their _1 sizes
     - 10, 10, 9, 8, 3
   * - sg13g2_nand2b_2, a21o_2, nor3_2, buf_4 (to buf_2), buf_16 (to dlygate4sd3_1)
     - 
     - 1 each

Most of the changed cells are buffers, which placement's repair had sized on estimated wires. The recovery also put delay cells, which are buffers too, in place of 117 buffers; why the tool ranks them lower was not looked into.

Hold is repaired with a margin of 0.05 ns at the tree stage and at global route, and 0.03 ns in the post-route ECO, each for the functional mode and, in a pass of its own, for shift. Sign-off's worst hold is +0.034 ns (fast) and +0.108 ns (slow), so the margin is not overshot at the worst endpoint. The final base holds 1,627 hold delay cells (sg13g2_dlygate4sd3_1), which take 0.33 mW at the workload; most sit on shift paths (SCD pins), which are static at the workload. The hold buffer count of release 1.1 was not taken from its database, so the two are not compared.

The extracted routed base had 19 capacitance and 275 slew violations before the post-route ECO (the flow's view, ``reports/eco.txt``). The ECO's first round inserted 364 buffers on 235 nets and resized 14 cells, and sign-off found none left. Whether the recovery's downsizing caused those violations was not worked out; release 1.1's routed database was not read for the same figure.

The flow's view and sign-off's
------------------------------

With scan_en held in the flow as in sign-off, the flow's post-route summaries and sign-off now report the same worst path: from the clk reset synchronizer (``u_reset_clk.stage2``) through the reset's fan-out buffers to the enable of the overlap buffer's clock gate (``u_overlap.u_clock_gate.u_cell/GATE``). They still disagree on its slack. The flow's post-route ECO read -0.245 ns on the base after its second round, ``flow/eco_a.tcl`` -0.241 ns after ECO A, and ``flow/eco_b.tcl`` -0.162 ns after ECO B (make signoff of commit 2cc5186), where sign-off gives +0.418, +0.422 and +0.492 ns. With sign-off's slow SPEF of ECO A (from a development run of the same ECO A database, ``signoff run --only timing``) read into the flow's timer instead of the flow's own extraction, the same path read +0.33 ns. So about 0.57 ns of the gap comes from the flow's extraction, and about 0.09 ns from the rest (the two copies of the cell Liberty among them). Why the flow's extraction reads so much slower on these nets was not worked out. The reset fan-out carries sg13g2_buf_1 cells that drive up to 178 fF with 1.1 ns edges, where a small difference in capacitance becomes a large one in delay.

The release run
---------------

``make signoff`` ran on 8 threads in a fresh clone of commit 2cc5186 with an empty ``build/``, from 13:05 to 16:10 (3 hours 5 minutes), and ended with exit 0. No file of the clone changed while it ran; ``runs/signoff.csv`` was rewritten by the three ``--record`` runs. CI (``.ci/run``, 4 threads, empty HOME), a development run of ECO A+B on the base of 4dbf344 and the extra-rule DRC runs shared the machine for part of the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis to the base's GDS
     - 13:05
     - 14:41
   * - base sign-off run
     - 14:41
     - 15:04
   * - ECO A (``flow/eco_a.tcl``)
     - 14:41
     - 15:22
   * - ECO A sign-off run
     - 15:22
     - 15:47
   * - ECO B (``flow/eco_b.tcl``)
     - 15:22
     - 15:47
   * - ECO A+B sign-off run
     - 15:47
     - 16:09

It built the three databases, ran the sign-off run of each with ``--record``, the own checks of each with their bad inputs, ``make check-equiv-points`` and ``make prove-persistence`` with their bad inputs::

    SIGNOFF PASS lanciano_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record

The base's release run, ``signoff run signoff/lanciano_ddc.toml --release`` on the same database with its own ``--out``, ended in SIGNOFF PASS (30 checks; the record compared, 22 of 22 figures). ``make drc-extra-base``, ``make drc-extra-eco-a`` and ``make drc-extra-eco-ab`` on the run's three GDS ran the kit's 862 rules with no marker, in 6,078 s, 5,751 s and 5,434 s.

The base's synthesized netlist is the same file as release 1.1's (``build/flow/synth/lanciano_ddc.v``, md5 0270c647099ec5023183a3b49207365d). The base's ``6_final.def`` (c7a252005135140aaaaebbb90d812b03) is the same as that of the run of commit 4dbf344, and so is ECO A's (760c4b8553e04bf8b8e6b8d2f6341d2b) as that of a development run of ECO A at 2cc5186 on that base. ECO B's routing differed from the development run's by one antenna diode (111 added cells there, 112 here, in the script's count), for a cause not looked into.

.. list-table:: Where the power goes, release 1.1 and release 1.2 (sign-off's power check, typical corner, the workload's activity)
   :header-rows: 1

   * - Figure (mW)
     - Release 1.1 base
     - Base
     - ECO A
     - ECO A+B
   * - power_mw
     - 112.35
     - 96.14
     - 96.23
     - 96.27
   * - internal
     - 89.12
     - 75.51
     - 75.58
     - 75.59
   * - switching
     - 23.21
     - 20.61
     - 20.64
     - 20.67
   * - leakage
     - 0.02
     - 0.02
     - 0.02
     - 0.02
   * - clock
     - 35.74
     - 19.92
     - 19.94
     - 19.94
   * - sequential
     - 34.81
     - 34.64
     - 34.70
     - 34.71
   * - combinational
     - 14.55
     - 14.35
     - 14.36
     - 14.39
   * - macro
     - 27.25
     - 27.24
     - 27.24
     - 27.24

Almost all of the saving (15.8 of 16.2 mW) is in the clock group: the clock trees' buffers, traced from the ports as in release 1.1's table, take 19.84 mW in 1,855 cells, against 35.57 mW in 2,212. Sequential, combinational and macro power barely move, since the flops, logic and SRAMs are the same and run at the same activity. ``flow/power_estimate.tcl`` on the final base with sign-off's typical SPEF gives 97.0 mW, 0.9% above sign-off.

.. list-table:: Clock trees before and after (``flow/power_estimate.tcl`` on the final base)
   :header-rows: 1

   * - Clock
     - Buffers
     - Clock gates
     - Levels
     - Half-perimeter wire (um)
   * - clk, release 1.1
     - 2,058 sg13g2_buf_16
     - 25
     - 27
     - 277,987
   * - clk, release 1.2
     - 1,727: 782 sg13g2_buf_16, 945 sg13g2_buf_4
     - 25
     - 26
     - 265,425
   * - clk_acq, release 1.1
     - 157 sg13g2_buf_16
     - 8
     - 8
     - 16,816
   * - clk_acq, release 1.2
     - 128 sg13g2_buf_16
     - 8
     - 6
     - 17,481

.. list-table:: The ten largest units of the base after the recovery (``power/instances.tsv``; units named as in release 1.1's table)
   :header-rows: 1

   * - Unit
     - Instances
     - mW
   * - u_fft
     - 3,793
     - 24.60
   * - clock trees (buffers traced from the clock ports)
     - 1,855
     - 19.84
   * - u_nco
     - 758
     - 7.60
   * - u_halfband2
     - 1,794
     - 5.90
   * - u_halfband1
     - 1,180
     - 4.60
   * - u_overlap
     - 425
     - 4.41
   * - u_history
     - 2,223
     - 2.98
   * - u_capture
     - 483
     - 2.29
   * - u_trigger
     - 269
     - 2.20
   * - u_control
     - 438
     - 2.17

Combinational cells with generated names take 14.35 mW, hold delay cells 0.33 mW and the scan_en tree under 0.01 mW.

.. list-table:: Every other target, release 1.1 and release 1.2 (sign-off and ``make own-checks``)
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Base
     - ECO A
     - ECO A+B
   * - setup slack at slow (ns)
     - +0.341
     - +0.418
     - +0.422
     - +0.492
   * - hold slack at fast (ns)
     - +0.039
     - +0.034
     - +0.036
     - +0.036
   * - clk skew, slow and fast (ns)
     - 0.631, 0.231
     - 0.575, 0.218
     - 0.571, 0.216
     - 0.573, 0.217
   * - clk mean insertion delay, slow and fast (ns)
     - 3.49, 1.33
     - 3.317, 1.275
     - 3.316, 1.274
     - 3.312, 1.273
   * - SRAM clock lead, slow and fast (ns)
     - 0.84 to 1.09, 0.33 to 0.42
     - 0.813 to 1.131, 0.307 to 0.411
     - 0.818 to 1.128, 0.307 to 0.409
     - 0.815 to 1.124, 0.303 to 0.408
   * - delay cells at the SRAM inputs
     - 14
     - 8
     - 8
     - 8
   * - logic cells
     - 41,755
     - 41,755
     - 41,807
     - 41,926
   * - cell area (um2)
     - 1,026,860
     - 977,236
     - 978,818
     - 979,901
   * - wire length (um)
     - 2,613,800
     - 2,609,531
     - 2,621,125
     - 2,626,735
   * - static IR drop
     - 0.139%
     - 0.115%
     - 0.116%
     - 0.116%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20 (90)
     - 27 of 30, 19 of 20 (90)

Coverage is 99.1% of lines and 96.5% of branches on each database, as in release 1.1. No mutant newly survives: the base's survivors are 2, 17 and 21, and the ECO copies add 90, which ``make prove-persistence`` proves unreachable.

ECO A and A+B on the new base
-----------------------------

``flow/eco_a.tcl`` needed one change. The scan_en tree's nets are dont_touch, and ODB-0373 ("Attempt to connect iterm to dont_touch net scan_en_tree_0_667_net") stopped the run of commit 4dbf344 when the first new flop joined one. The script now clears the flag for that connection and sets it back. ``flow/eco_b.tcl`` is unchanged.

.. list-table::
   :header-rows: 1

   * - 
     - ECO A
     - ECO A+B
   * - cells added, removed, moved (sign-off's count; at most 150 added and 300 moved)
     - 101, 16, 0
     - 107, 0, 0
   * - cells added in the script's count
     - 115
     - 112 (107 rounding cells)
   * - frozen (ports, pins, pin order, outline, clock tree, TopMetal1, TopVia1)
     - pass, against the base
     - pass, against ECO A
   * - equivalence with the patched, resynthesized RTL
     - pass, 6 of 6
     - pass, 6 of 6
   * - ``make check-equiv-points``, ``make prove-persistence``
     - pass, and each rejects its bad input
     - pass, and each rejects its bad input
   * - scan chains
     - 956 to 957 on clk, 441 on clk_acq
     - 956 to 957 on clk, 441 on clk_acq

The new flops' SCE pins join the scan_en tree net nearest to each that has a load to spare, so the tree keeps its fanout limit.

ECO B's rounding leaves 2.33 ns of setup slack at slow on the paths from halfband2's output registers (the script's extraction), against 1.56 ns in release 1.1. Before ECO B the same paths had 5.95 ns.

Attempts
--------

The 100 mW goal was met at the first whole run with the recovery in place. Three ``make signoff`` runs were started:

1. Commit 4702554, before the eco_a.tcl change. It reached the base's ``6_final`` and its own checks (all passed) when the machine that ran it was replaced, and its results were lost.
2. Commit 4dbf344 (documents after 4702554). The base signed off (SIGNOFF PASS, 96.14 mW, setup +0.418 ns); ECO A stopped on ODB-0373, so ECO A and A+B were not built. A run of commit f4048f1, with the clock tree, EST-0026 and sizing changes but without the scan_en tree, ran beside it on 4 threads as a fallback and was stopped at its post-route ECO once the base of 4dbf344 had signed off.
3. Commit 2cc5186: the release run above.

Not run or not worked out
-------------------------

- The antenna deck with diodes counted more strictly was not run.
- The flow's extraction reads the worst path about 0.57 ns slower than sign-off's; the cause was not found.
- The 8-thread crash of the clock stage was not explained; the stage runs on 4 threads.
- The recovery's share of the saving was not measured apart from the clock tree's.
- Whether the 275 slew violations before the post-route ECO come from the recovery's downsizing was not worked out.
- No RTL change for power was made, so no design review rows were added.
