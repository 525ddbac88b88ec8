Release 1.3: link_reset_abort for beats that wait after the drain
=================================================================

The specification says that a capture cut by a reset of clk_acq is reported with link_reset_abort (Specification, Reset of one domain; Interface specification, Where requests meet). Up to release 1.2 the flag was raised only while the capture was in DRAIN, which ends when the trailer is written into the 16-beat segment FIFO. Up to 17 beats, in that FIFO and in the segment port's output register, could then still be owed on seg_axis, and rst_acq_n flushed them without the flag. The next segment took the next sequence number, so only the gap in the numbers showed the loss.

Result: ``make signoff`` from a clean checkout of commit 8c4a7c3 signed off the base, ECO A and ECO A+B (SIGNOFF PASS at each, with ``--record``), at 96.3, 96.5 and 96.5 mW, with setup slack at slow of +0.631, +0.622 and +0.592 ns, and every own check passed on each database with its bad input (the release run, below). The RTL change is in the segment port, the link and the capture. The block was laid out again within release 1.2's outline, pins and pin order, and the new layout needed seven changes to the flow and the ECO scripts, each found by a failed check (below).

The RTL change
--------------

- ``rtl/segment_port.sv`` counts the segment trailers that transfer on seg_axis (``trailers_sent``, and its Gray code ``trailer_gray``, 3 bits). A trailer counts only if the output register was loaded with it since the last reset of either domain (``output_trailer``, ``packet_segment``), and the count is reset by the link's combined reset copy on clk_acq, so that it starts again with the clk side's count.
- ``rtl/link.sv`` brings ``trailer_gray`` to clk through a 4-flop synchronizer (``u_sync_trailers``), as for the FIFO pointers. link_up therefore falls on clk before a count cleared by rst_acq_n arrives.
- ``rtl/capture.sv`` counts the segments started while the link is up (``segments_started``) and keeps ``segment_owed`` while that count differs from the trailers delivered. link_abort is raised when the link drops while ``segment_owed`` is set, in any state, as well as in DRAIN as before.
- The end of the drain, the history writes, the sequence numbers and the status timing are unchanged. The new crossing is listed in the sign-off configuration (``[[crossing]]``, from ``u_link.u_segment_port.trailer_gray*``).

Because the count takes four clk cycles to arrive, the flag can also be set for a segment whose trailer left on seg_axis less than four clk cycles before rst_acq_n fell. The specification states this window (Specification, Reset of one domain).

Function checks
---------------

``tb/`` is the locked testbench. Its run reset_acq now ends with a reset of clk_acq while seg_axis_tready is held low with 2 to 4 payload beats and the trailer owed. On the RTL of release 1.2 it failed twice, at cycles 7,590 and 20,736, with "link_reset_abort is 0, expected 1". With the change all twelve bench runs pass.

CI (``.ci/run``, 4 threads, empty HOME, fresh clone) passed at commit eece013 in 16 minutes 38 seconds, beside a ``make signoff`` run's synthesis and placement, and at the release commit 8c4a7c3 in 19 minutes 28 seconds, beside the release run. In that run the base's mutants were 27 of 30 and 20 of 20 caught (survivors 2, 18 and 21), and ECO A's and ECO A+B's added 90 in the control draw.

Layout
------

The RTL change adds flops in three units and a crossing, so the block was laid out again rather than mended by a metal ECO: the full flow ran from synthesis within release 1.2's outline, pins and pin order, which ``make signoff`` checks (``check-pin-order`` against ``doc/pin_order.csv``, die area in the specification's band, ``frozen`` of ECO A and ECO A+B against the new base). The flow's settings are release 1.2's. The new layout met seven causes of failure that release 1.2's did not, and each was mended in the flow:

1. **ODB-0373 in antenna repair.** ``repair_antennas`` in the base's post-route ECO joined a diode to ``scan_en_tree_2_7_net``, which the stitch step keeps dont_touch, and the run stopped. Every antenna repair of the flow and of both ECO scripts now goes through ``repair_antennas_keeping_tree`` (``flow/lib.tcl``), which lifts the flag on the tree's nets for the repair alone and sets it back.
2. **Capacitance on the extracted wiring.** ``wire20199``, an sg13g2_buf_1 driving four history data flops across 1.4 mm, read 338.7 fF at slow in sign-off's electrical check, against its 300 fF limit; ``repair_design`` sizes on its own wire estimate (EST-0027 on the routed database) and left it. Each round of the post-route ECO (``flow/eco.tcl``) now first gives every buffer or inverter over its limit on the extracted wiring the smallest drive of its family that carries the load with 30% to spare, and rounds repeat, up to three, while a capacitance, slew or hold miss remains.
3. **Early gated clock branches.** With the new placement, the 1,871 registers behind the overlap buffer's clock gate arrived 0.61 ns before the ungated registers at slow on the extracted routing, and clk skew was 1.013 ns at slow against 0.870, with five SRAM leads outside their band. At global route the clock stage had read a spread of 0.54 ns. The post-route ECO now measures each gated branch on the extraction, adds sg13g2_dlygate4sd1_1 cells at the gate's output until the branch is no longer early, and gives an SRAM whose lead exceeds 1.2 ns at slow delay cells at its clock pins while its fast lead keeps 0.35 ns.
4. **Merged Gray-code top bits, and the window unit's multipliers.** Synthesis keeps a Gray code's top bit and its binary count's top bit, which are equal, as one flop, and the name that it keeps depends on the netlist. The crossings check then found a synchronizer source that the configuration did not name. In the same run ECO A and ECO A+B each left one register undecided in equivalence (``u_window.product_imag[12]``): their references, synthesized flat from the patched RTL, came out of ABC with other multiplier structures than the base. Synthesis now keeps the window unit's hierarchy until ABC has mapped it, and flattens afterwards, so that the window module is the same in the base and the ECO A synthesis. The netlist changes with it (41,906 logic cells and 7,167 flops in synthesis, against 41,775 and 7,143), and the crossing entries name the registers that the new netlist keeps (``read_pointer[3]`` of the packet FIFO, ``write_pointer[4]`` of the segment FIFO, ``trailer_gray[2]``).
5. **sg13g2_buf_1 from repair_design.** With the delay cells in place, electrical failed on ``wire20217`` and ``wire20216`` (347 and 338 fF at slow against 300), two sg13g2_buf_1 that ``repair_design`` itself added in the ECO's later rounds. It has no wire estimate on the routed database and sizes for wire load models. Its new buffers now start at sg13g2_buf_2, whose limit is 600 fF.
6. **The own checks' bad input named a merged register.** ``make own-checks-fault`` put one register behind eight buffers, found by the name ``u_trigger.xtrig_out$_DFF_PN0_``. With the window unit mapped apart, synthesis keeps that register, which equals ``decision_fire``, as ``u_trigger.decision_fire$_DFF_PN0_``, so the bad input was never written ("invalid command name NULL") and the target failed. ``flow/fault_clocks.tcl`` now finds the register from the xtrig_out port through any buffers. On the base of the run of eece013 it put ``u_trigger.decision_fire$_DFF_PN0_`` behind eight buffers, and the own checks failed on it on cells, clk skew (0.955 ns at slow) and every SRAM lead, as they must.
7. **ECO A's reset pins on the reset's first net.** On the new base ECO A failed slack: setup -0.592 ns at slow from ``u_reset_clk.stage2`` to the overlap buffer's clock gate, and recovery -0.136 ns in shift from rst_n (31 endpoints). ECO A moves each input of a new cell to the nearest net of its buffer tree, but followed sg13g2_buf_* cells only, and this base's reset tree runs through an sg13g2_dlygate4sd3_1 that power recovery put in place of a buffer near its root. The fourteen new RESET_B pins therefore stayed on the reset's first net (2 inputs moved in all), which went over the fanout limit; ``repair_design``, sizing for wire load models, split it with an sg13g2_buf_1 driving 168 fF at 1.06 ns slew, and resized the driving inverter. A RESET_B pin now follows the tree through delay cells too, and every input joins the nearest tree net that has a load to spare under the fanout limit of eight. ``repair_design`` in ECO A and ECO B builds no sg13g2_buf_1, as in the base's post-route ECO. On the same base, ``flow/eco_a.tcl`` then moved 14 inputs, and the flow's own summary after routing read -0.010 ns of setup at slow instead of -1.455 ns (the flow reads this base 0.37 ns slower than sign-off).

The release run
---------------

``make signoff`` ran on 8 threads in a fresh clone of commit 8c4a7c3 with an empty ``build/``, from 17:22 to 21:29 (4 hours 7 minutes), and ended with exit 0. No file of the clone changed while it ran; ``runs/signoff.csv`` was rewritten by the three ``--record`` runs. Development runs of the ECO scripts, CI and the extra-rule DRC runs shared the machine for most of the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - synthesis to the base's GDS
     - 17:22
     - 19:39
   * - base sign-off run
     - 19:39
     - 20:00
   * - ECO A (``flow/eco_a.tcl``)
     - 19:39
     - 20:28
   * - ECO A sign-off run
     - 20:28
     - 21:01
   * - ECO B (``flow/eco_b.tcl``)
     - 20:28
     - 21:02
   * - ECO A+B sign-off run
     - 21:02
     - 21:28

It built the three databases, ran the sign-off run of each with ``--record``, the own checks of each with their bad inputs, ``make check-equiv-points`` and ``make prove-persistence`` with their bad inputs::

    SIGNOFF PASS lanciano_ddc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lanciano_ddc_eco_ab: 30 passed; not applicable: rebuilt, levels, faults, record

The base's synthesized netlist, placed, clock and routed databases and its ``6_final.def`` are the same files (md5) as those of the run of eece013, whose flow for the base is the same. Its GDS differs from that run's in its bytes but not in its content (``strmcmp``).

.. list-table:: Figures of the release run (sign-off, and ``make own-checks`` on each database)
   :header-rows: 1

   * - Figure
     - Release 1.2 base
     - Base
     - ECO A
     - ECO A+B
   * - power at the workload (mW)
     - 96.14
     - 96.33
     - 96.45
     - 96.49
   * - clock, sequential, combinational, macro (mW)
     - 19.92, 34.64, 14.35, 27.24
     - 20.03, 34.85, 14.22, 27.24
     - 20.08, 34.92, 14.22, 27.24
     - 20.07, 34.92, 14.26, 27.24
   * - setup slack at slow (ns)
     - +0.418
     - +0.631
     - +0.622
     - +0.592
   * - hold slack at fast (ns)
     - +0.034
     - +0.039
     - +0.044
     - +0.047
   * - clk skew, slow and fast (ns)
     - 0.575, 0.218
     - 0.548, 0.181
     - 0.535, 0.173
     - 0.532, 0.171
   * - clk mean insertion delay, slow and fast (ns)
     - 3.317, 1.275
     - 3.555, 1.337
     - 3.557, 1.338
     - 3.556, 1.337
   * - SRAM clock lead, slow and fast (ns)
     - 0.813 to 1.131, 0.307 to 0.411
     - 0.865 to 1.269, 0.320 to 0.477
     - 0.858 to 1.269, 0.315 to 0.476
     - 0.855 to 1.263, 0.314 to 0.472
   * - delay cells at the SRAM inputs
     - 8
     - 55
     - 55
     - 55
   * - logic cells (own check, against the plan of 42,000)
     - 41,755
     - 41,906
     - 41,703
     - 41,839
   * - cell area (um2)
     - 977,236
     - 974,794
     - 976,341
     - 977,528
   * - wire length (um)
     - 2,609,531
     - 2,597,911
     - 2,608,488
     - 2,615,002
   * - static IR drop
     - 0.115%
     - 0.124%
     - 0.124%
     - 0.124%
   * - coverage, lines and branches
     - 99.1%, 96.5%
     - 98.95%, 96.37%
     - 98.96%, 96.40%
     - 98.96%, 96.40%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20 (90)
     - 27 of 30, 19 of 20 (90)
   * - scan chains on clk, on clk_acq
     - 954 to 955, 441
     - 959 to 960, 448
     - 961 to 962, 448
     - 961 to 962, 448
   * - cells added, removed, moved (sign-off's count; at most 150 added and 300 moved)
     - 
     - 
     - 91, 14, 0
     - 111, 0, 0

The base's survivors are 2, 18 and 21, the same three mutants as release 1.2's 2, 17 and 21: the draw numbers them anew with the RTL. The ECO copies add 90, which ``make prove-persistence`` proves unreachable. The base's lines and branches left uncovered are in ``build/signoff/lanciano_ddc/coverage/uncovered.txt``; among them are lines of ``rtl/capture.sv`` that the bench does not reach.

The clk insertion delay is 0.24 ns longer at slow than release 1.2's, and the SRAM input delay cells went from 8 to 55. The layout is new, and its post-route ECO added 34 clock delay cells, at the gates of early branches and at the clock pins of SRAMs whose lead was high; the share of each cause was not worked out.

Attempts
--------

Each ``make signoff`` ran on 8 threads in a fresh clone with an empty ``build/``.

1. Commit 4a33fee (the RTL change and the documents): stopped with ODB-0373 in the base's post-route ECO (cause 1). On that database, a development run of the mended ``flow/eco.tcl`` and ``signoff run --only electrical,slack`` found the capacitance miss of cause 2. ECO A and ECO B ran on it without error at 4 threads.
2. Commit 274e96c: stopped early, once cause 2 was understood.
3. Commit 9f3c3d2: the base failed sign-off on crossings alone (96.38 mW, setup +0.684 ns, hold +0.034 ns) and its own checks on clk skew and five SRAM leads (cause 3). ECO A and ECO A+B failed on crossings and on equiv (cause 4); electrical passed on all three.
4. Commit 531b9a1: the base passed every own check (clk skew 0.629 ns at slow and 0.229 ns at fast, every SRAM lead in its band), crossings and equiv, and failed electrical (cause 5). Stopped during the ECOs.
5. Commits 646491f and eece013, started side by side: the machine that ran them was replaced before either ended, and their results were lost. The base of 646491f was then in its post-route ECO.
6. Commit eece013, again: the base signed off (SIGNOFF PASS, 96.33 mW, setup +0.631 ns, hold +0.039 ns) and passed every own check, but ``own-checks-fault`` failed (cause 6) and ECO A failed slack (cause 7). The run was stopped during ECO B.
7. Commit a47fd77 (cause 6 mended): stopped at global route once cause 7 was found, since its ECO A would have failed the same way.
8. Commit 8c4a7c3: the release run above.

Not run or not worked out
-------------------------

- The antenna deck with diodes counted more strictly was not run.
- The kit's extra DRC rules ran on the base alone: ``make drc-extra-base`` on the GDS of the run of eece013 (862 rules, no marker, 6,514 s). That GDS and the release run's differ in their bytes but not in content (``strmcmp``), and their DEF files are the same (md5). ECO A's and ECO A+B's GDS were not run with the extra rules.
- The post-route ECO's upsizing reads its violators from report_check_types' lines; a driver whose long name wraps the line is left to repair_design.
- Why the clock stage's global-route estimate of the gated branches (a spread of 0.54 ns) differs so much from the extraction (1.013 ns of skew at 9f3c3d2) was not worked out; the gated branches are balanced in the post-route ECO instead.
- Why the routed base's 7_grt.odb differs by md5 between the runs of eece013 and 8c4a7c3, while the databases before and after it are the same, was not looked into.
