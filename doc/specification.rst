==========================
Lanciano-DDC specification
==========================

Lanciano-DDC is a flat block of the acquisition ASIC. It down-converts one ADC channel of two 12-bit samples per clock to complex baseband at 57.5 MS/s, watches the spectrum of the result against a per-bin mask, and keeps a 4,096-sample IQ history from which it captures a segment around each mask violation. The chip carries two copies, placed identically. The block is built in IHP SG13G2 with 15 of the kit's SRAM macros and about 42,000 standard cells, and closes at 115 MHz at the slow corner. The plan estimated 32,000 cells. Synthesis gives 41,896 logic cells with 7,120 flops, so the planned size is now 42,000.

The ports, registers and packet formats are given in the Interface Specification. This document gives the function, the numeric formats, the pipeline and its latencies, the clocking and the floorplan.

Sizing parameter
================

The FFT length N is the sizing parameter. It is 128 (``LOG2N = 7``). The plan set it at 256, to be moved to 128 or 512 after the first synthesis if that came nearer the planned size. The first synthesis gave 43,721 logic cells at N = 256 and 41,879 at N = 128, so N is 128 (``runs/``, first synthesis). All figures below are for N = 128. Every memory keeps its 256-word macro. The overlap buffer and the window and mask tables use addresses 0 to 127, and the FFT's two delay-line macros hold 64 and 32 words.

The planned size is 42,000 logic cells (buffers and tie cells aside). ``make own-checks`` fails when synthesis gives a count more than 10% away from it. The sign-off limits carry a separate ceiling of 64,000 cells, twice the requirements' first estimate of about 32,000, of which the sign-off size check allows 1.5 times. That ceiling bounds the netlist and is not the plan, so the plan's 42,000 is held only by the own check.

Clocking and reset
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Runs
   * - clk
     - 8.70 ns (115 MHz)
     - everything but the link's port stages
   * - clk_acq
     - 10.0 ns (100 MHz), asynchronous to clk
     - write side of the packet FIFO, read side of the segment FIFO, port registers of pkt_axis and seg_axis

There is no divided or generated clock. The 57.5 MS/s sample rate is a strobe on clk every second cycle.

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer (rst_n for clk, rst_acq_n for clk_acq). In scan mode the synchronizers are bypassed and the raw reset drives the domain.

Cycle numbering
---------------

Cycle c is the clock period that follows the c-th rising edge of clk after rst_n rises. The synchronized reset is released in cycle 2, so registers hold their reset values through cycle 2 and first change at the edge that begins cycle 3. A register "holds X in cycle c" when it was loaded at the edge that begins cycle c. Every timing rule of this document is stated in these numbers.

A cadence counter of 7 bits is 0 in cycle 2 and advances every cycle, so cadence(c) = (c - 2) mod 128. Units that need it keep identical copies. A cycle with cadence 0 is a grid cycle (c = 2 + 128n). The grid period equals the frame hop, so every frame starts at the same cadence.

Starting and stopping
---------------------

The DDC and the trigger path start and stop only in grid cycles. The control unit publishes the enable bits of DDC_CONTROL and TRIGGER_CONTROL, and the NCO increment, in cycles with cadence 64 only. Every unit latches its run flag (ddc_run, trigger_run) from the published bit in grid cycles. A register write performed at cadence 0 to 63 therefore takes effect at the next grid cycle, and one performed at cadence 64 to 127 at the grid cycle after that. Every unit sees the same start and stop cycle, and frame boundaries and NCO phase are repeatable from run to run. The NCO increment is latched at each DDC start.

Reset of one domain
-------------------

A reset of clk alone (rst_n) returns every clk register to its reset value. The configuration registers return to 0, every table is marked not loaded, the capture is idle, counters and sticky flags are cleared and the after_reset flag is set. Both sides of each asynchronous FIFO are flushed. The link's port stages, which are on clk_acq, stay out of reset. A segment packet that was leaving on seg_axis is closed with an aborted trailer beat, and a packet arriving on pkt_axis is discarded up to its tlast. When both domains are out of reset, one status packet reports the reset.

A reset of clk_acq alone (rst_acq_n) resets the port stages and flushes both FIFOs. The DDC, the trigger path, the configuration, the tables and the counters keep running, and a status packet follows when the link is back. A capture that is draining is aborted (link_reset_abort) and then re-arms if auto re-arm is set or an arm is pending, else it goes idle. link_reset_abort is also set when rst_acq_n falls while beats of a segment whose drain has ended still wait in the segment FIFO or the port's output register. It can also be set for a segment whose trailer left on seg_axis less than four clk cycles before rst_acq_n fell, because the count of trailers sent reaches clk through four flops.

pkt_axis_tready is low while rst_acq_n is low and from the second clk_acq edge after rst_n falls, until both sides of the packet FIFO are out of reset. Words taken before it falls are flushed with the FIFO. seg_axis_tvalid is low while clk_acq is in reset.

Each FIFO side is held in reset by its own domain's reset or by a copy of the other domain's reset. The copy is synchronized on assertion as well as on release, so FIFO registers never change in the middle of a cycle of the side that keeps running, and it blocks reads and writes at once. FIFO pointers cross through four flops, two more than the reset copy, so the block always acts before a pointer moved by the other side's reset arrives. Each reset must be held low for at least 20 ns (two clk_acq periods). A stale word can therefore never be read after a reset of one domain.

Data path
=========

Data flows west to east. The pipeline depths below are exact. They fix the trigger latency L and the history offset K.

ADC input
---------

ADC pair c is the value of adc_data and adc_valid sampled at the edge that begins cycle c. Bits 11:0 are the earlier sample x0 and bits 23:12 the later x1, each 12-bit offset binary. The port register holds the pair in cycle c and the next register holds both samples in two's complement (the MSB inverted).

A pair is live if ddc_run is 1 in its cycle, and ok if it is live and adc_valid is 1. A pair that is not ok enters the mixer as two zeros, so the cadence never changes (DR-8). Pairs with adc_valid low while the DDC runs are counted in adc_invalid_pairs. The count ok_run(c) of consecutive ok pairs ending at pair c, saturating at 24, marks which decimated samples are clean.

NCO and mixer
-------------

The 32-bit phase accumulator gives two phases per clock. For live pair c, with G the cycle of the latest DDC start and inc the increment latched then, phi0 = 2 inc (c - G) mod 2^32 goes with x0 and phi1 = phi0 + inc with x1.

Each phase reads its own 256 x 32 table (u_nco_table0, u_nco_table1, with the same contents). The top two bits of the phase are the quadrant q and the next eight the address a. The word T[a] holds S in bits 31:16 and C in bits 15:0, both signed. The quadrant map gives (cos, sin) = (C, S), (-S, C), (-C, -S) and (S, -C) for q = 0 to 3, with exact negation. A quarter-wave table holds C = round(32767 cos(2 pi a / 1024)) and S = round(32767 sin(2 pi a / 1024)), but any contents can be loaded.

The mixer forms I = floor(x cos / 2^11) and Q = floor(-x sin / 2^11) for each sample and keeps the low 16 bits. The products are 12 x 17 bits, since the quadrant map widens cos and sin by one bit for exact negation, and are exact before the shift. The output register holds the mixer samples m[2c] (from x0) and m[2c + 1] (from x1) in cycle c + 3.

Half-band decimators
--------------------

Both stages are polyphase half-band filters with fixed coefficients. I and Q are filtered alike.

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps (symmetric)
     - Output
     - Register
   * - halfband1
     - 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3
     - y1[t] = floor(sum h1[i] m[2t + 1 - i] / 2^7), 19 bits
     - y1[c] in cycle c + 7
   * - halfband2
     - 2, 0, -26, 0, 105, 0, -318, 0, 1261, 2048, 1261, 0, -318, 0, 105, 0, -26, 0, 2
     - acc2[u] = sum h2[i] y1[2u + 1 - i], 31 bits
     - acc2[u] in cycle 2u + 13
   * - output
     - 
     - y2[u] = acc2[u] bits 30:15, with guard = bit 14 and sticky = OR of bits 13:0
     - cycle 2u + 14

Both filters have a DC gain of exactly 1. halfband1 keeps two fractional bits, and the output is scaled by one half, so the 16-bit result never overflows (the worst case is 26,160). The output is truncated. The guard and sticky registers feed nothing in the base design and are kept through synthesis, because a rounding change at this register (ECO B) needs them and would exceed its cell limit if it had to rebuild the low sum bits (DR-5).

Decimated sample j is y2[j], a word of Q in bits 31:16 and I in bits 15:0. Its end pair is pair 2j + 1, the newest pair it depends on. It leaves halfband2 with a strobe in cycle 2j + 14, 13 cycles after its end pair's port register, together with two flags. It is live if its end pair was live. It is clean if pairs 2j - 22 to 2j + 1, the whole span of both filters, were ok.

Trigger path
------------

The trigger path (overlap buffer, window, FFT and mask compare) runs on a clock gated by trigger_run. The decision register and the xtrig_out register run on ungated clk and are loaded with 0 in every cycle in which trigger_run is 0, so a stop can never freeze a pulse at 1 (review case 1).

Overlap buffer
~~~~~~~~~~~~~~

Sample j is written to address j mod 128 of the two-port buffer at the edge that begins cycle 2j + 16, while trigger_run is 1. Frame f holds samples 64f - 64 to 64f + 63, so frames overlap by half and a new frame starts every 64 samples, which is every 128 cycles. Position k of frame f is read at the edge that begins cycle 128f + 17 + k and held in the pin register in cycle 128f + 18 + k. The last sample of a frame is therefore read exactly two cycles after it is written (DR-7), the reads of the new half trail their writes, and no address is written and read in the same cycle.

Window
~~~~~~

The coefficient w of position k is read from the 256 x 16 table u_window_table (unsigned). Each component becomes floor((v w + 2^19) / 2^20), clipped to 12 bits. The window output register holds position k two cycles after the pin register.

FFT
~~~

The FFT is a 128-point radix-2^2 single-path delay feedback pipeline with decimation in frequency, natural order in and bit-reversed order out. It takes one sample per clock, so it is busy in every clock. Data are 12-bit I/Q in every stage. Each butterfly output is floor((a + b) / 2) or floor((a - b) / 2), exact before the shift, so the output is the DFT divided by 128.

Seven stages with feedback delays 64, 32 (the two-port macros u_fft_delay128 and u_fft_delay64, named for the plan's N = 256), 16, 8, 4, 2 and 1 (flops) form three BF2I and BF2II pairs and a last single BF2I. Stage pair p works on blocks of M = 128 / 4^p positions (128, 32 and 8). BF2I adds and subtracts positions n and n + M/2. BF2II adds and subtracts positions n and n + M/4 within each half, after multiplying the second by -j in the second half. After each pair, position h M/2 + g M/4 + n is multiplied by W^e, e = n (h + 2g) 4^p mod 128, in one of three twiddle multipliers (12 x 13 bits). The product is rounded to nearest, ties up, and clipped to 12 bits. The last stage adds and subtracts neighbouring positions.

The twiddle table W^e = C_e - j S_e, 13-bit signed values near 2048 cos(2 pi e / 128) and 2048 sin(2 pi e / 128), is computed in logic by an integer recurrence, so RTL, model and netlist agree bit for bit. With WC = 1,072,448,455 and WS = 52,686,014 (2^30 cos and sin of 2 pi / 128, rounded), c_0 = 2^30 and s_0 = 0, each step gives c_(k+1) = floor((c_k WC - s_k WS) / 2^30) and s_(k+1) = floor((s_k WC + c_k WS) / 2^30). The first quadrant (k = 0 to 31) takes C_k = floor((c_k + 2^18) / 2^19) and S_k likewise. The other quadrants follow by the rotation (C, S) to (-S, C).

Output position m holds bin bitreverse7(m). The FFT input register holds position k of a frame in cycle t, and the output register holds position m of the same frame in cycle t + 143 + m - k. This is 127 cycles of feedback delay, 7 butterfly registers and 3 registers in each twiddle multiplier.

Mask compare and decision
~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of a bin is max(|I|, |Q|) + floor(min(|I|, |Q|) / 2). The mask table u_mask_table is read ahead with the bit-reversed position, so the 16-bit unsigned threshold of bin k arrives with its bin. A bin fires if its magnitude exceeds its threshold, and a frame fires if any of its 128 bins fires. A threshold of 3,072 or more disables its bin.

Every frame has a decision slot, four cycles after its last bin leaves the FFT, whether or not it fired. Frame f's slot is cycle 128f + 294. The frame number F = f + 2 counts slots from 0, so slot F is in cycle 128F + 38 and its frame ends with sample 64F - 65. In its slot, the decision register and xtrig_out are 1 for one cycle if the frame fired, is eligible and trigger_run is 1.

Trigger latency
~~~~~~~~~~~~~~~

The latency L runs from the port register of the pair that ends a frame (cycle 128f + 127) to the decision register (cycle 128f + 294). It is fixed at L = N + P with P = 39.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - port register to half-band output register
     - 13
   * - output register to overlap write, and read two cycles after the write
     - 5 (to the pin register)
   * - window
     - 2
   * - FFT, from the last input position to the last output position
     - 127 + 16 = 143
   * - magnitude, compare and decision
     - 4
   * - total
     - 167 = 128 + 39

The specification's bound is 2N + 48 = 304 cycles, so 137 cycles remain. The history offset below and the oscilloscope's trigger alignment use L = 167.

Warm-up and eligibility
~~~~~~~~~~~~~~~~~~~~~~~

After the trigger path or the DDC starts, the overlap buffer and the FFT's delay lines hold stale or unwritten samples. A frame is eligible only if every one of its 128 samples is clean and was written after the latest trigger start (DR-2). The overlap unit counts consecutive clean samples written since the start and clears the eligibility of frames in flight at each start. A frame that contains a sample with adc_valid low, or any sample from before a DDC start, is never decided as fired (DR-8). The first frame that can fire after a trigger start at grid cycle G is the one whose first sample is written at cycle G + 14, which is decided 420 cycles after the start.

History and capture
===================

History
-------

The history holds 4,096 samples in eight single-port 512 x 32 banks. A write counter gives each written sample an address a, stored at bank a mod 8, row a / 8, so each bank is written once every 16 cycles and two consecutive addresses are always in different banks. The write counter is 0 after rst_n, so sample j takes address j mod 4,096 until the first drain. Sample j is written, live or not, and the counter advances, unless the capture is in DRAIN in cycle 2j + 15.

The trigger point tp of an accepted decision is the history address of the decided frame's last sample. It equals the next write address at acceptance less K = 78. The capture takes the decision two cycles after its slot, in the cycle in which sample j_end + 77 is written, so K counts the 78 samples from the frame's last sample to that one.

Capture
-------

The capture unit is idle until an arm packet. An arm latches pre, post and auto re-arm and starts the fill. The fill counts history writes of live samples since the arm, since writing last resumed, or since the DDC last started (a non-live write clears it). A decision is accepted only when the fill has reached pre + K, so the whole segment and its trigger point were written in this arming (DR-1). The write in the acceptance cycle counts, so a decision in the cycle in which the fill reaches pre + 78 is accepted. The capture then writes until the samples tp to tp + post - 1 are in the history, stops writing, and drains pre + post samples from tp - pre, two per 64-bit beat. When DRAIN ends, up to 17 beats may still wait for seg_axis in the segment FIFO and the port's output register.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves on
     - To
   * - IDLE
     - arm
     - FILL
   * - FILL
     - fill count reaches pre + 78
     - READY
   * - READY
     - decision that fires
     - POST
   * - POST
     - tp + post - 1 written (at once if post <= 78)
     - DRAIN
   * - DRAIN
     - trailer written into the segment FIFO
     - FILL if auto re-arm or a pending arm, else IDLE

Decisions that fire during FILL, POST and DRAIN are counted in missed_decisions and start no capture. A disarm returns FILL, READY and POST to IDLE at once, and lets a drain finish before IDLE. An arm during a drain re-arms after it.

A DDC stop at grid cycle G aborts the capture when sample G/2, the first that is not live, is written to the history in cycle G + 16, if the capture is then in READY or POST, or in FILL with a sample counted. A capture whose last post-trigger sample is written before then ends normally. The abort sets ddc_stop_abort, queues a status packet and restarts the fill, which counts again only from the DDC's next start. A decision for a frame that ended before the stop and arrives after it is therefore never taken, and a segment never joins samples from before and after a stop (review case 3).

Pre and post are chosen by the host within pre + max(post, 78) <= 4,096, so no sample of the segment is overwritten before it is drained. pre runs from 0 to 4,095 and post from 0 to 4,096, and a write that breaks the rule is refused. The largest legal values are pre = 4,018 with post up to 78, and post = 4,096 with pre = 0.

Control and tables
==================

Configuration, table-load, arm and status-request packets arrive on pkt_axis, cross the packet FIFO and are parsed on clk. The configuration registers and the table write bus are pipelined toward the west, with a register stage about every millimetre.

Table words are written as they arrive. The NCO tables are loaded only while the DDC is stopped, and the window and mask tables only while the trigger path is stopped, because these single-port macros are read in every clock while running. The window and mask table wrappers have clock gates of their own, enabled while the trigger path runs or a write to that table is pending, so a load reaches the macro while the path is stopped (DR-3).

A table becomes loaded when a complete load of all 256 words from address 0 lands, although at N = 128 the window and mask use only the first 128. A load whose length disagrees with its header is written as far as it goes, flags the table incomplete and marks it not loaded. A reset of clk marks every table not loaded. A write that enables the DDC is refused until the NCO tables are loaded, and one that enables the trigger is refused until the window and mask tables are loaded, so the trigger can never run on a half-written or unwritten table (review case 4).

Framing survives a reset of either domain. The clk_acq packet port stage keeps an inside-packet bit that only rst_acq_n clears. After rst_acq_n the port stage takes the next word as a header. After a flush by rst_n alone it discards the rest of a packet that was arriving, up to its tlast. After every flush of the packet FIFO it writes a marker into the FIFO, which returns the parser to idle, so a data word is never parsed as a header (DR-4). Every outgoing packet ends with a trailer beat marked complete or aborted. A segment cut by a reset of clk is closed at once with an aborted trailer by the clk_acq segment port stage, so a receiver that has already counted the header's length still sees the abort (review case 5).

Clock gating
============

Clock gates are sg13g2_slgcp_1 cells behind the clock_gate wrapper, with the test enable on scan_en. They gate the trigger path while trigger_run is 0, the window and mask tables as described above, and register groups by their write enables. The overlap buffer's macro takes the trigger path's enable through a gate of its own. The NCO tables are enabled only while the DDC runs or a table write is pending.

Floorplan
=========

The outline is a 5:1 strip with its long edges north and south. It is sized so that the cells of the scan-inserted netlist, tie cells included, before timing repair and the clock tree, and the macros fill 46% of the core (DR-9). It is fixed at RTL freeze. The flow computes it from the netlist and records it in ``runs/``. For the current netlist the scan-inserted cells and tie cells take 845,233 um2 and the macros 1,081,790 um2. The flow rounds the core up to whole rows, which gives a core of 4,576.8 by 918.5 um (die 4,597.0 by 941.2 um) at 45.8%. A core of 4,579.7 by 914.8 um (242 rows) would give 46.0%. About 7,700 of the cells are tie cells, because every kit flop has a reset pin and registers without a reset tie it high.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 0.099
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 3
     - 0.289
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 2
     - 0.056
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 8
     - 0.638
   * - total
     - 
     - 15
     - 1.082

The macros stand in two rows, flush with the north and south core edges, so that the centre band stays free on Metal1 to Metal4 for the west-to-east data flow. North macros are placed R0 and south macros MX, so every macro's pin edge faces the band. Macros that work together face each other across it.

.. list-table:: Macro rows (x from the west core edge, first estimate)
   :header-rows: 1

   * - x (um)
     - North (R0)
     - South (MX)
     - Logic between
   * - 0 to 500
     - u_nco_table0
     - u_nco_table1
     - adc_input, nco, mixer
   * - 500 to 1,250
     - u_overlap_buffer
     - u_window_table
     - halfband1, halfband2, overlap read, window
   * - 1,250 to 2,000
     - u_fft_delay128
     - u_fft_delay64
     - FFT stage 1
   * - 2,000 to 2,550
     - pins clk, rst_n, xtrig_out, scan
     - u_mask_table
     - FFT stages 2 to 4, trigger
   * - 2,550 to 4,550
     - u_history_bank0 to 3
     - u_history_bank4 to 7
     - history, capture, control, link

The north row holds 3,489 um of macros, and with six channels of at least 40 um and the pin gap it needs a core at least 3,850 um wide. The tallest macros are the 512 x 32 banks at 191.34 um, so a core of about 910 um leaves a centre band of at least 527 um. Channels between macros are at least 40 um wide, with a hard placement blockage where they are too narrow for useful rows, and macros keep a 20 um halo toward the band. The trigger region around the mask table and the halfband2 output stage are placed at about 20% lower density than the logic around them, to leave room for the two ECOs.

West pins (adc_data, adc_valid) and east pins (the link, clk_acq, rst_acq_n) stand in the centre band's span of those edges. North pins stand in the gap between u_fft_delay128 and u_history_bank0, with clk at the centre of the north edge. The south edge has no pins.

Clock tree
==========

The clk pin stands at the centre of the north edge, so the trunk runs about 2.2 mm each way along the centre band rather than 4.4 mm from one end. This halves the insertion delay and the on-chip variation on uncommon clock paths. Leaves drive at most 6 sinks, below the kit's fanout limit of 8, so that a flop added by an ECO can join an existing leaf near it. Leaves are sg13g2_buf_4 cells, which drive 6 flops within 60 um inside the slew limit, and the root and branches are sg13g2_buf_16 with buffers every 200 um. The tree is the largest single consumer of power after the flops themselves, so the leaves take the smallest buffer that keeps the flops' clock edges fast; smaller leaves and branches gave slower edges, more hold repair and a wider spread.

On this strip the tree builder leaves some upper-level nets over 1 mm long, and the leaves at their far ends arrive up to 0.9 ns after the others. Gated branches arrive up to 0.3 ns late. Each leaf buffer and clock gate whose registers arrive more than 0.08 ns off the mean of its clock is therefore moved to a tree net within 400 um whose arrival makes up the difference. This runs in rounds of at most 60 moves, each measured before the next, once on placement estimates after the tree is built and again on global-route parasitics.

Hold at the SRAM inputs binds at the slow corner (0.89 ns on the 512 x 32 address and data pins, 1.02 ns on the two-port data pins) as well as at the fast one (about 0.37 ns). Each macro's clock pin is therefore tapped from the branch that clocks its pin registers, a few levels above the register leaves, for a lead of about 1.0 ns at the slow corner and 0.5 ns at the fast one, with a short uncommon path (DR-6). The taps are aimed on placement estimates after the tree is built and aimed again on global-route parasitics, where a tap more than 0.15 ns off the aim moves to a better net. The overlap buffer's macro has a clock gate of its own with the trigger path's enable, so that its tap can be taken high enough in the tree. The lead also adds to the read-data margin, and the input setup paths have more than 5 ns to spare. Inputs that still miss hold are repaired with delay cells, budgeted at up to 650 cells. The clk_acq tree is local to the east end.

The trees are held to the targets below by the project's own script (``make own-checks``), on the final database with its extracted wiring. Arrivals are taken at the register clock pins, gated branches included, late at the slow corner and early at the fast one. Skew is the spread from the earliest to the latest register. A skew of 10% of the period keeps the hold repair inside the delay-cell budget, and a mean insertion delay of at most half the period leaves the chip's tree room to balance two copies of the block against its other loads.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Figure
     - Target
   * - Skew, each clock and corner
     - at most 10% of the period (0.87 ns on clk, 1.00 ns on clk_acq)
   * - Mean insertion delay, each clock and corner
     - at most half the period (4.35 ns on clk, 5.00 ns on clk_acq)
   * - SRAM clock lead over its pin registers' mean
     - 0.7 to 1.3 ns at slow, 0.3 to 0.7 ns at fast
   * - Delay cells at the SRAM inputs
     - at most 650

Power
=====

Power at the workload (the gate-level bench's sustained run, typical corner) is at most 100.0 mW for each database: the base, ECO A and ECO A+B. Setup slack at the slow corner is at least +0.10 ns on each, so that the ECOs keep room for their changes. Global route downsizes cells on paths with more than 0.3 ns of setup slack for the same reason.

Power grid
==========

Metal1 followpins carry the rows. TopMetal1 stripes run north to south over the whole core and are the block's supply pins, where the chip's TopMetal2 straps land. Metal5 straps run east to west over each macro row and cross the macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!). Metal5 straps are added over the centre band only where the drop needs them, because signals share that layer. Signals use Metal1 to Metal5 and nothing above. The static drop limit is 3% per rail.

Scan
====

The block has full scan with 8 chains, 7 on clk and 1 on clk_acq, so no chain crosses a clock domain and no lockup latch is needed. Chains are stitched by placement and never end on a synchronizer's first stage. In shift mode scan_en and scan_mode are 1, both clocks run at 50 MHz, the reset synchronizers are bypassed and every clock gate is forced open by its test enable. The scan ports stand in the RTL, with scan_out tied low before insertion, so that the RTL, the netlist and the LEF agree.

scan_en reaches the SCE pins of every scan flop and of the 33 clock gates through a buffer tree that the flow builds by location once the chains are stitched. No net of the tree has more than 7 loads, one below the Liberty fanout limit of 8, so that a flop added by an ECO can join the nearest net. Later repair leaves the tree alone. Functional mode holds scan_en at 0 in the flow as in sign-off, and the flow judges the enable's hold at the shift clock in its shift-mode hold pass.

Flat timing across a hierarchy does not apply to this block, which is implemented flat.
