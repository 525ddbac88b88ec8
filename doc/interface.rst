====================================
Lanciano-DDC interface specification
====================================

This document gives what is seen at the ports of lanciano_ddc: the signals, the packets in and out, the registers, the status, and the outcome wherever two requests meet on one address or resource. Cycle numbers, the grid and the data path are defined in the Lanciano-DDC specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - clk
     - in
     - 
     - north
     - 115 MHz main clock
   * - rst_n
     - in
     - async
     - north
     - reset of the clk domain, active low
   * - adc_data[23:0]
     - in
     - clk
     - west
     - two 12-bit offset-binary samples, bits 11:0 the earlier
   * - adc_valid
     - in
     - clk
     - west
     - samples valid; low makes both samples zero
   * - xtrig_out
     - out
     - clk
     - north
     - one-cycle pulse in the decision slot of a frame that fires
   * - clk_acq
     - in
     - 
     - east
     - 100 MHz link clock, asynchronous to clk
   * - rst_acq_n
     - in
     - async
     - east
     - reset of the clk_acq domain, active low
   * - seg_axis_tdata[63:0], seg_axis_tvalid, seg_axis_tlast
     - out
     - clk_acq
     - east
     - AXI4-Stream of segment and status packets
   * - seg_axis_tready
     - in
     - clk_acq
     - east
     - 
   * - pkt_axis_tdata[31:0], pkt_axis_tvalid, pkt_axis_tlast
     - in
     - clk_acq
     - east
     - AXI4-Stream of control packets
   * - pkt_axis_tready
     - out
     - clk_acq
     - east
     - 
   * - scan_en, scan_mode
     - in
     - 
     - north
     - scan shift enable and test mode, 0 in functional use
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - clk (chains 0 to 6), clk_acq (chain 7)
     - north
     - scan chains

Both AXI4-Stream ports follow the usual rules. A beat transfers in a clk_acq cycle in which tvalid and tready are both 1, and tvalid, tdata and tlast hold until then. seg_axis outputs and pkt_axis_tready come straight from registers, and pkt_axis inputs are registered before use. The block has no tkeep, tstrb or tuser, and every beat is full.

Packets in (pkt_axis)
=====================

A packet is a header word followed by its data words, with tlast on the last word. Bits 31:28 of the header give the type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Header fields
     - Data words
   * - 1
     - register write
     - [7:0] register address
     - exactly 1
   * - 2
     - table load
     - [27:26] table (0 both NCO tables, 1 window, 2 mask), [24:16] count (1 to 256), [7:0] start address
     - count
   * - 3
     - arm
     - 
     - none
   * - 4
     - disarm
     - 
     - none
   * - 5
     - status request
     - 
     - none

Header bits not listed are ignored. A register write is performed when its data word arrives with tlast. A packet is performed 7 or 8 clk cycles after the clk cycle in which its tlast transfers on pkt_axis, an arm 8 or 9. Table word i goes to address (start + i) mod 256 as it arrives. NCO words are 32 bits, with S in bits 31:16 and C in bits 15:0. Window and mask words use bits 15:0.

Every packet below is dropped and adds 1 to dropped_packets. A dropped packet is discarded up to and including its tlast.

- A header of type 0 or 6 to 15, or a table load of table 3, or of count 0 or above 256.
- A register write whose header carries tlast, or whose data word does not.
- A register write to an address not in the register table.
- An arm, disarm or status request whose header does not carry tlast.
- An NCO table load while DDC_CONTROL.enable or ddc_run is 1, and a window or mask table load while TRIGGER_CONTROL.enable or trigger_run is 1. The table and its flags are not touched.

A table load is complete when its count-th data word carries tlast. If tlast comes earlier, or the count-th word lacks it, the words up to that point are written, the rest is discarded up to tlast, and the load is incomplete: the table's incomplete flag is set and its loaded flag cleared. An incomplete load is not counted as dropped. A complete load of 256 words from address 0 sets the loaded flag and clears the incomplete flag. A complete shorter load leaves both flags as they are.

Registers
=========

All registers are 0 after rst_n. They are written by register-write packets and read back in status packets. Bits outside the listed fields are ignored and read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Write rule
   * - 0x00
     - DDC_CONTROL
     - [0] enable
     - a write of 1 is refused unless nco_loaded
   * - 0x01
     - NCO_INCREMENT
     - [31:0] phase increment per sample
     - latched at each DDC start
   * - 0x02
     - TRIGGER_CONTROL
     - [0] enable, [5:4] reserved
     - a write of 1 to enable is refused unless window_loaded and mask_loaded; the reserved field ignores writes and reads 0
   * - 0x03
     - CAPTURE_WINDOW
     - [11:0] pre, [28:16] post
     - refused unless pre + max(post, 78) <= 4096 and post <= 4096
   * - 0x04
     - CAPTURE_CONTROL
     - [0] auto_rearm
     - 
   * - 0x05
     - CLEAR
     - [0] clear
     - a write with bit 0 set clears the counters and sticky flags; the register itself holds nothing

A refused write leaves the register unchanged, sets config_refused and adds 1 to dropped_packets. The NCO increment and the enables take effect at grid cycles as the specification describes. CAPTURE_WINDOW and CAPTURE_CONTROL are latched by the capture at an arm and at each re-arm, so a write during a capture changes only the next one. The phase increment for a frequency f is round(f 2^32 / 230 MHz).

Packets out (seg_axis)
======================

Every packet has a header, a payload and one trailer beat, which alone carries tlast. Bits not listed are 0.

Segment packet
--------------

A segment of pre + post samples takes P = ceil((pre + post) / 2) payload beats and 3 + P beats in all.

.. list-table::
   :header-rows: 1

   * - Beat
     - Fields
   * - 0 (header)
     - [63:56] 0x01, [47:32] P, [31:16] segment sequence number, [15:0] frame number F
   * - 1 (header)
     - [11:0] pre, [28:16] post, [43:32] trigger point tp
   * - 2 + b (payload)
     - [31:0] sample at history address tp - pre + 2b, [63:32] sample at tp - pre + 2b + 1 (0 beyond the segment's last sample)
   * - 2 + P (trailer)
     - [63:56] 0x7F, [47:32] payload beats sent, [31:16] segment sequence number, [0] 1

A sample word holds Q in bits 31:16 and I in bits 15:0. The segment sequence number is 0 for the first segment after rst_n and counts by one. After a segment cut by a reset of clk_acq, the next segment carries the cut segment's number or the one after it. The frame number F is that of the accepted decision: the segment's samples are the decimated samples 64F - 65 - pre to 64F - 66 + post, and tp is the history address of sample 64F - 65.

Status packet
-------------

.. list-table::
   :header-rows: 1

   * - Beat
     - Fields
   * - 0 (header)
     - [63:56] 0x02, [47:32] 3, [31:16] status sequence number
   * - 1 (counters)
     - [15:0] adc_invalid_pairs, [31:16] fired_decisions, [47:32] missed_decisions, [63:48] dropped_packets
   * - 2 (state)
     - [0] ddc_run, [1] trigger_run, [4:2] capture state, [5] auto_rearm, [6] nco_loaded, [7] window_loaded, [8] mask_loaded, [9] nco_incomplete, [10] window_incomplete, [11] mask_incomplete, [12] config_refused, [13] after_reset, [14] ddc_stop_abort, [15] link_reset_abort, [31:16] segments sent, [47:32] frame number of the latest slot
   * - 3 (configuration)
     - [11:0] pre, [28:16] post, [39:32] TRIGGER_CONTROL[7:0], [40] DDC_CONTROL.enable
   * - 4 (trailer)
     - [63:56] 0x7F, [47:32] 3, [31:16] status sequence number, [0] 1

Capture states are 0 IDLE, 1 FILL, 2 READY, 3 POST and 4 DRAIN. Counters are 16 bits and saturate. adc_invalid_pairs counts clk cycles with adc_valid low while the DDC runs. fired_decisions counts xtrig_out pulses. missed_decisions counts decisions that fired during FILL, POST or DRAIN. segments sent counts the segments whose drain ended and is a counter like those of beat 1. Counters and the sticky flags (config_refused, after_reset, ddc_stop_abort, link_reset_abort) are cleared by rst_n and by a CLEAR write, and rst_n then sets after_reset. The status sequence number is 0 in the first status packet after rst_n and counts by one. A reset of clk_acq may skip the numbers of status packets that it flushed.

Each beat is sampled after the packet's cause and before it leaves. adc_invalid_pairs, fired_decisions, trigger_run and the frame number of the latest slot may be up to three clk cycles older than the other fields of their beat. Whether an event within three clk cycles of a CLEAR is counted before or after it is free.

A status packet is sent after a status request, once after each release of rst_n, when the link returns after a reset of clk_acq, and after a ddc_stop_abort. Requests that are pending together give one packet. A status packet never interrupts another packet. With seg_axis_tready at 1 and no other packet leaving, the header of a status packet transfers within 20 clk cycles of its cause, and that of a segment within 20 clk cycles of the start of its drain.

Aborted trailer
---------------

If the segment FIFO is flushed by a reset of clk while a packet is leaving, the clk_acq segment port stage ends the packet with one trailer beat with tlast in which [63:56] is 0x7F, bits 47:16 are all ones and bit 0 is 0. A receiver discards any packet whose trailer has bit 0 clear.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table load while the path that reads the table runs, or while its enable is set
     - The load is dropped whole and counted; the table and its flags are untouched.
   * - Enable write while a table load is in progress
     - Packets are parsed one at a time, so the enable is handled after the load ends.
   * - Enable write with a table not loaded or incomplete
     - Refused, config_refused set, counted.
   * - NCO_INCREMENT written while the DDC runs
     - Stored; used from the next DDC start.
   * - CAPTURE_WINDOW or CAPTURE_CONTROL written during a capture
     - Stored; the capture keeps what it latched at its arm or re-arm.
   * - Illegal CAPTURE_WINDOW
     - Refused, config_refused set, counted.
   * - Status request during a segment packet
     - The status packet follows the segment's trailer.
   * - Several status causes before one is sent
     - One status packet.
   * - Decision that fires during FILL, POST or DRAIN
     - Counted in missed_decisions; no capture.
   * - Decision in IDLE
     - Ignored and not counted as missed (fired_decisions still counts it).
   * - Arm during IDLE
     - FILL with the registers' pre, post and auto_rearm.
   * - Arm during FILL, READY or POST
     - No effect.
   * - Arm during DRAIN
     - The drain finishes, then FILL.
   * - Disarm during FILL, READY or POST
     - IDLE at once; no segment. A decision or DDC-stop abort in the cycle in which the disarm is performed is still counted and reported as it would be without the disarm.
   * - Disarm during DRAIN
     - The drain finishes, then IDLE; a pending arm and auto re-arm are dropped.
   * - DDC stop during FILL, READY or POST
     - Aborted when the first sample that is not live is written to the history (cycle G + 16 for a stop at grid cycle G), if the capture is then in READY or POST, or in FILL with a sample counted. ddc_stop_abort is set, a status packet is sent and the capture returns to FILL, which counts again from the next DDC start. A segment whose last post-trigger sample is written before then is sent whole.
   * - Trigger stop while a frame fires
     - No decision or xtrig_out pulse after the stop cycle; frames in flight at the next start are not eligible.
   * - rst_n alone while a packet arrives
     - The packet is discarded up to its tlast. pkt_axis_tready is low from the second clk_acq edge after rst_n falls until both FIFO sides are out of reset.
   * - rst_n alone while a segment or status packet leaves
     - The packet is ended with an aborted trailer; a status packet with after_reset follows.
   * - rst_n alone during a table load
     - Every table is marked not loaded; enables are refused until full loads.
   * - rst_acq_n alone while a packet arrives
     - The port stage and the packet FIFO are reset, and a marker returns the parser to idle. A cut packet is not performed. It counts in dropped_packets only if its words so far had already made it a dropped packet. A table load so cut is incomplete.
   * - rst_acq_n alone while a segment leaves
     - A draining capture is aborted (link_reset_abort) and re-arms if auto re-arm is set or an arm is pending, else it goes idle. A status packet follows when the link returns. link_reset_abort is also set when the drain has ended but beats of the segment still wait in the segment FIFO or the port's output register.
   * - First transfer after a reset ends
     - Accepted in the first cycle in which pkt_axis_tready is 1; seg_axis_tvalid may rise in the first clk_acq cycle after reset.
   * - Write side and read side of a FIFO in the same cycle
     - Independent; the Gray pointers make the order free.
