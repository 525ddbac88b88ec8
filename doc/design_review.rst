==========================
Lanciano-DDC design review
==========================

The plan was reviewed against the requirements before design work, in three independent passes that had no part in it: ordinary operation; limits, errors and mode changes; budgets. A second reading of the plan added five cases (R-1 to R-5). Each finding below gives its failing case, its severity, the fix now in the specification, and the bench run (``+test=NAME`` of ``tb/lanciano_ddc_tb.sv``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With auto re-arm, pre = 1,000 and K = 78 (143 at the planned N = 256), a decision soon after the fill could take a trigger point whose pre-trigger samples were written before the resume, splicing up to K samples of the previous capture into the segment. With pre = 0 the trigger point itself could be a sample never written.
     - serious
     - A decision is accepted only after pre + K writes since the arm or the resume.
     - rearm, window_edges
   * - DR-2
     - Gating the trigger path by arming made the first decisions after an arm judge stale or unwritten overlap-buffer and FFT contents, and fire within one frame hop of the fill's end.
     - serious
     - The trigger path is gated by the trigger enable. A frame is eligible only if all its samples were written after the latest trigger start and are clean.
     - warmup, gate_off
   * - DR-3
     - Window and mask loads were allowed only while disarmed, when the tables' clock was off, so a load wrote nothing and reported nothing.
     - serious
     - Each table wrapper has its own clock gate, enabled while the path runs or a write to that table is pending.
     - tables
   * - DR-4
     - A reset of one domain at word 50 of a mask load made the parser read word 51 as a header, or left it expecting the rest of the load.
     - serious
     - An inside-packet bit at the clk_acq port stage discards words to the next tlast after any flush, and a marker returns the parser to idle. A load of the wrong length flags the table incomplete. Segment and status packets carry their length.
     - reset_clk, reset_acq, load_errors
   * - DR-5
     - ECO B needed about 158 cells, because synthesis removes every bit below the 16-bit decimator output.
     - serious
     - Guard and sticky bits per channel are registered beside the output and kept through synthesis.
     - synthesis run record of ECO B's added cells (``runs/``)
   * - DR-6
     - Hold at the SRAM inputs binds at the slow corner, and a 0.4 ns early SRAM clock group failed by 0.3 to 0.6 ns on about 630 inputs.
     - serious
     - The clk pin is at the north centre, each macro clock is tapped a few levels above its pin registers' leaves for a lead of about 1.0 ns, aimed again on global-route parasitics at both corners, and the rest takes delay cells (at most 650). The overlap buffer's macro has a clock gate of its own.
     - ``make own-checks`` in the run from a clean checkout of commit 32e2104 (``runs/``, make signoff): hold met with 127 delay cells, 11 of 15 leads in the band and four short (0.34 to 0.59 ns). In the make signoff run of commit 6247279 with the closure fixes (``runs/``, make signoff with the closure fixes): all 15 lead by 0.84 to 1.09 ns at slow and 0.33 to 0.42 ns at fast, with 14 delay cells, as on the development run before it and in the make signoff run of commit 1f2eafd, which built the same base (``runs/``, release 1.1).
   * - DR-7
     - The frame read start gave a read-after-write distance of 1, not 2, which put the latency one clock off.
     - minor
     - Reads start one clock after the first new sample is written, so the distance is 2 and L = 167 exactly (N = 128).
     - latency, workload
   * - DR-8
     - adc_valid low had no outcome that kept the cadence. Stalling moved L and K, and ignoring valid stored whatever the converter drove.
     - minor
     - A pair with adc_valid low enters as zero and is counted, and a frame containing a sample that depends on it makes no decision.
     - gaps
   * - DR-9
     - The outline estimate did not reach 46%.
     - minor
     - The outline is sized from the scan-inserted netlist with tie cells and fixed at RTL freeze.
     - floorplan run and the floorplan check in CI
   * - R-1
     - A register write that clears the trigger enable right after a decision could close the clock gate with the decision and xtrig_out registers at 1, freezing a level and feeding the capture a decision in every clock.
     - serious
     - Decision and xtrig_out registers are on ungated clk and are loaded with 0 whenever trigger_run is 0. Starts and stops happen only in grid cycles, never in a decision slot.
     - gate_off
   * - R-2
     - A reset of one domain cleared a FIFO pointer that could reach the other side before the reset copy, so an old word looked new and was parsed again.
     - serious
     - The reset copy is synchronized on assertion and blocks the FIFO side at once. Pointers cross through four flops, the copy through two.
     - reset_clk, reset_acq
   * - R-3
     - Stopping the DDC to load the NCO tables left a capture counting across the gap, and a late decision used a K that no longer held.
     - serious
     - A DDC stop aborts the capture as the Lanciano-DDC specification, Capture, states, and reports it. The history keeps its cadence while stopped.
     - ddc_stop
   * - R-4
     - A reset of clk during a mask load left a half-written table that the trigger could be enabled on without any error.
     - serious
     - A reset of clk marks every table not loaded, and enables are refused until full loads.
     - load_errors
   * - R-5
     - A segment cut just before its last beat reached the receiver with the right length and tlast, so two false samples were accepted.
     - serious
     - Every packet ends with a trailer beat marked complete or aborted, and the clk_acq port stage closes a cut packet with an aborted trailer.
     - reset_clk

The passes also checked and found sound the rates through the NCO, mixer and half-band stages, the overlap-buffer read scheme at every sample of a frame, the FFT's throughput and bit-reversed output with the mask read-ahead, the latency bound at N = 128, 256 and 512, the history bank mapping and drain beats, the macro rows' fit and the centre band, the pin counts per edge, the SRAM read setup at the slow corner, the I/O budgets and the routing layers.
