--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -13,6 +13,7 @@
 
   output logic        cfg_ddc_enable,
   output logic        cfg_trigger_enable,
+  output logic [1:0]  cfg_persistence,
   output logic [31:0] cfg_nco_increment,
   output logic [11:0] cfg_pre,
   output logic [12:0] cfg_post,
@@ -74,9 +75,11 @@
   logic [LOG2N-1:0] cadence;
   logic        trigger_run;
   logic        trigger_enable;
+  logic [1:0]  persistence;
   logic [31:0] nco_increment;
   logic        broadcast_ddc_enable;
   logic        broadcast_trigger_enable;
+  logic [1:0]  broadcast_persistence;
   logic [31:0] broadcast_nco_increment;
 
   logic [7:0]  register_address;
@@ -119,6 +122,7 @@
   logic [31:0] bus_data           [BUS_STAGES+1];
   logic        bus_ddc_enable     [BUS_STAGES+1];
   logic        bus_trigger_enable [BUS_STAGES+1];
+  logic [1:0]  bus_persistence    [BUS_STAGES+1];
   logic [31:0] bus_nco_increment  [BUS_STAGES+1];
 
   // cadence and run flags
@@ -129,6 +133,7 @@
       cadence                  <= '0;
       broadcast_ddc_enable     <= 1'b0;
       broadcast_trigger_enable <= 1'b0;
+      broadcast_persistence    <= '0;
       broadcast_nco_increment  <= '0;
       ddc_run                  <= 1'b0;
       trigger_run              <= 1'b0;
@@ -137,6 +142,7 @@
       if (cadence == BROADCAST_CADENCE - 1'b1) begin
         broadcast_ddc_enable     <= reg_ddc_enable;
         broadcast_trigger_enable <= trigger_enable;
+        broadcast_persistence    <= persistence;
         broadcast_nco_increment  <= nco_increment;
       end
       if (&cadence) begin
@@ -304,6 +310,7 @@
       reg_ddc_enable <= 1'b0;
       nco_increment  <= '0;
       trigger_enable <= 1'b0;
+      persistence    <= '0;
       cfg_pre        <= '0;
       cfg_post       <= '0;
       cfg_auto_rearm <= 1'b0;
@@ -317,6 +324,7 @@
         end
         ADDRESS_TRIGGER_CONTROL: begin
           trigger_enable <= pkt_data[0];
+          persistence    <= pkt_data[5:4];
         end
         ADDRESS_CAPTURE_WINDOW: begin
           cfg_pre  <= write_pre;
@@ -331,8 +339,7 @@
     end
   end
 
-  // reserved persistence field [5:4] reads 0 in the base design
-  assign reg_trigger_control = {7'b0000000, trigger_enable};
+  assign reg_trigger_control = {2'b00, persistence, 3'b000, trigger_enable};
 
   // commands, counter and flags
   always_ff @(posedge clk or negedge rst_n) begin
@@ -427,6 +434,7 @@
 
   assign bus_ddc_enable[0] = broadcast_ddc_enable;
   assign bus_trigger_enable[0] = broadcast_trigger_enable;
+  assign bus_persistence[0] = broadcast_persistence;
   assign bus_nco_increment[0] = broadcast_nco_increment;
 
   // Bus stages toward the west end, one per millimetre. They delay the
@@ -442,6 +450,7 @@
       .tbl_data_in           (bus_data[stage]),
       .cfg_ddc_enable_in     (bus_ddc_enable[stage]),
       .cfg_trigger_enable_in (bus_trigger_enable[stage]),
+      .cfg_persistence_in    (bus_persistence[stage]),
       .cfg_nco_increment_in  (bus_nco_increment[stage]),
       .tbl_write_out         (bus_write[stage+1]),
       .tbl_select_out        (bus_select[stage+1]),
@@ -449,6 +458,7 @@
       .tbl_data_out          (bus_data[stage+1]),
       .cfg_ddc_enable_out    (bus_ddc_enable[stage+1]),
       .cfg_trigger_enable_out(bus_trigger_enable[stage+1]),
+      .cfg_persistence_out   (bus_persistence[stage+1]),
       .cfg_nco_increment_out (bus_nco_increment[stage+1])
     );
   end
@@ -459,6 +469,7 @@
   assign tbl_data = bus_data[BUS_STAGES];
   assign cfg_ddc_enable = bus_ddc_enable[BUS_STAGES];
   assign cfg_trigger_enable = bus_trigger_enable[BUS_STAGES];
+  assign cfg_persistence = bus_persistence[BUS_STAGES];
   assign cfg_nco_increment = bus_nco_increment[BUS_STAGES];
 
 endmodule
--- a/rtl/lanciano_ddc.sv
+++ b/rtl/lanciano_ddc.sv
@@ -50,6 +50,7 @@
   // configuration, commands and table bus
   logic        cfg_ddc_enable;
   logic        cfg_trigger_enable;
+  logic [1:0]  cfg_persistence;
   logic [31:0] cfg_nco_increment;
   logic [11:0] cfg_pre;
   logic [12:0] cfg_post;
@@ -236,6 +237,7 @@
     .rst_n             (clk_reset_n),
     .scan_en           (scan_en),
     .cfg_trigger_enable(cfg_trigger_enable),
+    .cfg_persistence   (cfg_persistence),
     .cmd_clear         (cmd_clear),
     .tbl_write         (tbl_write),
     .tbl_select        (tbl_select),
@@ -343,6 +345,7 @@
     .pkt_read           (pkt_read),
     .cfg_ddc_enable     (cfg_ddc_enable),
     .cfg_trigger_enable (cfg_trigger_enable),
+    .cfg_persistence    (cfg_persistence),
     .cfg_nco_increment  (cfg_nco_increment),
     .cfg_pre            (cfg_pre),
     .cfg_post           (cfg_post),
--- a/rtl/table_bus_stage.sv
+++ b/rtl/table_bus_stage.sv
@@ -8,6 +8,7 @@
   input  logic [31:0] tbl_data_in,
   input  logic        cfg_ddc_enable_in,
   input  logic        cfg_trigger_enable_in,
+  input  logic [1:0]  cfg_persistence_in,
   input  logic [31:0] cfg_nco_increment_in,
 
   output logic        tbl_write_out,
@@ -16,6 +17,7 @@
   output logic [31:0] tbl_data_out,
   output logic        cfg_ddc_enable_out,
   output logic        cfg_trigger_enable_out,
+  output logic [1:0]  cfg_persistence_out,
   output logic [31:0] cfg_nco_increment_out
 );
 
@@ -27,6 +29,7 @@
       tbl_data_out           <= '0;
       cfg_ddc_enable_out     <= 1'b0;
       cfg_trigger_enable_out <= 1'b0;
+      cfg_persistence_out    <= '0;
       cfg_nco_increment_out  <= '0;
     end else begin
       tbl_write_out          <= tbl_write_in;
@@ -35,6 +38,7 @@
       tbl_data_out           <= tbl_data_in;
       cfg_ddc_enable_out     <= cfg_ddc_enable_in;
       cfg_trigger_enable_out <= cfg_trigger_enable_in;
+      cfg_persistence_out    <= cfg_persistence_in;
       cfg_nco_increment_out  <= cfg_nco_increment_in;
     end
   end
--- a/rtl/trigger.sv
+++ b/rtl/trigger.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        cfg_trigger_enable,
+  input  logic [1:0]  cfg_persistence,
   input  logic        cmd_clear,
   input  logic        tbl_write,
   input  logic [1:0]  tbl_select,
@@ -38,9 +39,10 @@
   // decision slot at cadence 36 (N = 128), registered from the cycle before
   localparam logic [LOG2N-1:0] SLOT_CADENCE = LOG2N'(BIN_CADENCE + 2);
 
-  // cadence and run flag
+  // cadence, run flag and persistence
   logic [LOG2N-1:0] cadence;
   logic             slot_next;
+  logic [1:0]       persistence;
 
   assign slot_next = (cadence == SLOT_CADENCE);
 
@@ -48,10 +50,12 @@
     if (!rst_n) begin
       cadence     <= '0;
       trigger_run <= 1'b0;
+      persistence <= '0;
     end else begin
       cadence <= cadence + 1'b1;
       if (&cadence) begin
         trigger_run <= cfg_trigger_enable;
+        persistence <= cfg_persistence;
       end
     end
   end
@@ -159,15 +163,25 @@
   end
 
   // decision and cross trigger
-  logic decision_next;
+  // The count holds the number of violating frames just before this one,
+  // saturating at 3. A slot whose frame does not violate clears it, and so
+  // does every slot while the trigger is stopped.
+  logic       frame_violates;
+  logic [1:0] violation_count;
+  logic       decision_next;
 
-  assign decision_next = trigger_run & slot_next & frame_fires & eligible;
+  assign frame_violates = trigger_run & frame_fires & eligible;
+  assign decision_next  = slot_next & frame_violates & (violation_count >= persistence);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      decision_fire <= 1'b0;
-      xtrig_out     <= 1'b0;
+      violation_count <= '0;
+      decision_fire   <= 1'b0;
+      xtrig_out       <= 1'b0;
     end else begin
+      if (slot_next) begin
+        violation_count <= frame_violates ? violation_count + 2'(~&violation_count) : 2'd0;
+      end
       decision_fire <= decision_next;
       xtrig_out     <= decision_next;
     end
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -431,6 +431,65 @@
     return case, check
 
 
+def build_persistence():
+    cycles = 30000
+
+    # runs of 1 to 5 violating frames under each field value, then a run of
+    # 7 that a bad pair splits into 3 and 2 by making frames 173 and 174
+    # ineligible
+    starts = (24, 60, 96, 132)
+    runs = [(first + offset, length) for first in starts for offset, length in zip((0, 5, 11, 18, 26), range(1, 6))]
+    runs.append((170, 7))
+
+    # two runs of 3 with one clean frame between them under p = 2, then a
+    # long run that a trigger stop cuts after two frames under p = 3
+    runs += [(184, 3), (188, 3), (200, 24)]
+    b_slots = [slot + k for slot, length in runs for k in range(length)]
+    split = (173, 174)
+    bad_pair = 2 * (model.frame_last_sample(split[0]) - HOP // 2) + 1
+    stop, restart = 202, 206
+
+    # the field changes in the middle of a run of 5 at slot 88
+    changes = [(57, 3), (88, 0), (130, 1), (180, 2), (195, 3)]
+    events = with_arm(DEFAULT_EVENTS) + [(f"persistence{value}", grid_cycle(slot)) for slot, value in changes]
+    events += [("trigger_stop", grid_cycle(stop)), ("trigger_start", grid_cycle(restart))]
+
+    index = adc_index(cycles)
+    spans = merge_spans(centre_span(slot) for slot in b_slots)
+    signal = tone(index, TONE_A, 700, TONE_A_PHASE) + tone(index, TONE_B, 900, 1.1) * envelope(index, spans)
+    adc = adc_words(signal, 19, invalid=[(bad_pair, 1)])
+    plain = probe("persistence", adc)
+    quiet = plain.eligible & ~np.isin(np.arange(plain.slots), b_slots)
+    mask = model.table_words(plain.magnitudes[quiet].max(axis=0) + QUIET_MARGIN)
+    case = model.Case(
+        "persistence", adc, INCREMENT, NCO_TABLE, HANN, mask, sorted(events, key=lambda event: event[1]),
+        pre=300, post=300, auto_rearm=1, expect_segments_min=3, persistence=2,
+    )
+
+    def check(result):
+        slots = np.arange(result.slots)
+        running = result.trigger_run[[model.slot_cycle(slot) for slot in slots]]
+        violating = result.eligible & result.fires & running
+        if not np.array_equal(violating, result.eligible & running & np.isin(slots, b_slots)):
+            raise CaseError("violating frames differ from the runs of tone B")
+        if result.eligible[list(split)].any() or not result.eligible[[split[0] - 1, split[1] + 1]].all():
+            raise CaseError("the bad pair does not split the last run")
+        if violating[187] or not violating[[186, 188]].all():
+            raise CaseError("frame 187 does not break the runs beside it")
+        if not violating[[stop - 2, stop - 1]].all() or violating[stop:restart + 1].any():
+            raise CaseError("the trigger stop does not cut a run after two frames")
+        field = np.full(result.slots, case.persistence)
+        for slot, value in changes:
+            field[slot:] = value
+        wanted = np.array([s >= field[s] and violating[s - field[s] : s + 1].all() for s in slots])
+        expect_decisions(result, wanted)
+        if (result.decision == violating).all():
+            raise CaseError("the field changes no decision")
+        expect_alignment_sensitive(case, result, violating)
+
+    return case, check
+
+
 BUILDERS = {
     "workload": (build_workload, "sustained throughput with captures, tone B in two frames of ten"),
     "rearm": (build_rearm, "captures across auto re-arm, tone B in two frames of three"),
@@ -441,6 +500,7 @@
     "window_edges": (build_window_edges, "capture windows at their limits"),
     "ddc_stop": (build_ddc_stop, "DDC stop during a capture, restart with a second NCO table"),
     "basic": (build_basic, "strong tone, decision in every eligible frame"),
+    "persistence": (build_persistence, "runs of violating frames, field changes, a clean frame and a trigger stop inside runs"),
 }
 
 
@@ -462,6 +522,8 @@
         f"post {case.post}",
         f"auto_rearm {case.auto_rearm}",
     ]
+    if case.persistence:
+        settings.append(f"persistence {case.persistence}")
     settings += [f"{name} {cycle}" for name, cycle in sorted(case.events, key=lambda event: event[1])]
     settings.append(f"expect_segments_min {case.expect_segments_min}")
     write_lines(directory / "case.txt", settings)
@@ -498,6 +560,13 @@
 Each line of ``bins.txt`` gives a slot with a decision and the bins over
 their thresholds, for debugging only.
 
+A case that sets the persistence field of TRIGGER_CONTROL gives its value in
+``case.txt`` (``persistence``), to be written with the first trigger start.
+Events ``persistence0`` to ``persistence3`` give the grid cycle from which a
+new value is in effect. Without them the field is 0. The decision bit
+already follows the field, so it is not the AND of bits 0 and 1 in such a
+case.
+
 In ``workload`` and ``rearm`` every threshold is {margin} above the largest
 magnitude of its bin over the eligible frames without tone B. Tone A lies on
 an exact bin with a phase that puts the bin on an axis of the I/Q plane, so
--- a/model/lanciano_model.py
+++ b/model/lanciano_model.py
@@ -16,6 +16,7 @@
 )
 HALFBAND2_SHIFT = 15
 CLEAN_RUN = 24
+PERSISTENCE_LIMIT = 3
 
 # round(2^30 cos(2 pi / N)), round(2^30 sin(2 pi / N))
 ROTATION = {
@@ -31,6 +32,7 @@
     "trigger_start": ("trigger", 1),
     "trigger_stop": ("trigger", 0),
 }
+PERSISTENCE_EVENTS = {f"persistence{value}": value for value in range(PERSISTENCE_LIMIT + 1)}
 
 
 def grid_cycle(index, points=FFT_POINTS):
@@ -258,6 +260,7 @@
     nco2: list = None
     window2: list = None
     mask2: list = None
+    persistence: int = 0
 
     @property
     def cycles(self):
@@ -279,6 +282,7 @@
     thresholds: np.ndarray
     eligible: np.ndarray
     fires: np.ndarray
+    persistence: np.ndarray
     decision: np.ndarray
 
     @property
@@ -378,6 +382,28 @@
     return clean_count
 
 
+def _persistence_at(case, slot_cycles, points):
+    """Field in effect at each slot: the case's value until the latest change at a grid cycle."""
+    changes = sorted((cycle, PERSISTENCE_EVENTS[name]) for name, cycle in case.events if name in PERSISTENCE_EVENTS)
+    for cycle, _ in changes:
+        if (cycle - FIRST_GRID_CYCLE) % points:
+            raise ValueError(f"persistence change at {cycle} is not a grid cycle")
+    field = np.full(len(slot_cycles), case.persistence, dtype=np.int64)
+    for cycle, value in changes:
+        field[slot_cycles >= cycle] = value
+    return field
+
+
+def persist(violates, field):
+    """A violating frame decides when at least field frames just before it violated as well."""
+    decision = np.zeros(len(violates), dtype=bool)
+    count = 0
+    for slot, violating in enumerate(violates):
+        decision[slot] = violating and count >= field[slot]
+        count = min(count + 1, PERSISTENCE_LIMIT) if violating else 0
+    return decision
+
+
 def run(case):
     cycles = case.cycles
     points = case.points
@@ -426,7 +452,8 @@
     magnitudes = bins_from_positions(magnitude(out_i, out_q))
 
     fires = np.any(magnitudes > thresholds, axis=1)
-    decision = eligible & fires & trigger_run[slot_cycles]
+    persistence = _persistence_at(case, slot_cycles, points)
+    decision = persist(eligible & fires & trigger_run[slot_cycles], persistence)
 
     return Result(
         samples_i=samples_i,
@@ -442,5 +469,6 @@
         thresholds=thresholds,
         eligible=eligible,
         fires=fires,
+        persistence=persistence,
         decision=decision,
     )
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -307,3 +307,62 @@
     case, check = generate_cases.build_gaps()
     with pytest.raises(generate_cases.CaseError, match=message):
         check(model.run(case))
+
+
+# persistence
+
+def sliding_rule(violates, field):
+    return [slot >= field and all(violates[slot - field : slot + 1]) for slot in range(len(violates))]
+
+
+@pytest.mark.parametrize("field", [0, 1, 2, 3])
+def test_persistence_is_a_run_of_violating_frames(field):
+    violates = np.random.RandomState(21 + field).rand(400) > 0.3
+    decision = model.persist(violates, np.full(len(violates), field))
+    assert decision.tolist() == sliding_rule(violates.tolist(), field)
+    assert decision.sum() > 10
+
+
+def test_persistence_counts_on_after_a_change():
+    violates = np.ones(12, dtype=bool)
+    violates[5] = False
+    field = np.array([3] * 8 + [0] * 4)
+    assert np.nonzero(model.persist(violates, field))[0].tolist() == [3, 4, 8, 9, 10, 11]
+
+
+def test_persistence_follows_events_at_grid_cycles():
+    signal = tone_signal(8000, 23, 1200)
+    case = adc_case(signal, generate_cases.DEFAULT_EVENTS)
+    case.mask = [100] * 256
+    base = model.run(case)
+    assert np.array_equal(base.decision, base.eligible & base.fires & base.trigger_run[[model.slot_cycle(s) for s in range(base.slots)]])
+
+    change = model.grid_cycle(40)
+    case.persistence = 2
+    case.events = case.events + [("persistence0", change)]
+    result = model.run(case)
+    first = np.nonzero(base.decision)[0][0]
+    later = np.array([model.slot_cycle(s) >= change for s in range(result.slots)])
+    assert np.array_equal(result.decision[later], base.decision[later])
+    assert np.nonzero(result.decision & ~later)[0][0] == first + 2
+
+    case.events = case.events + [("persistence1", change + 64)]
+    with pytest.raises(ValueError, match="not a grid cycle"):
+        model.run(case)
+
+
+def test_persistence_check_rejects_a_count_that_restarts_after_a_decision(monkeypatch):
+    case, check = generate_cases.build_persistence()
+    check(model.run(case))
+
+    def restarting(violates, field):
+        decision = np.zeros(len(violates), dtype=bool)
+        count = 0
+        for slot, violating in enumerate(violates):
+            decision[slot] = violating and count >= field[slot]
+            count = 0 if decision[slot] or not violating else min(count + 1, model.PERSISTENCE_LIMIT)
+        return decision
+
+    monkeypatch.setattr(model, "persist", restarting)
+    with pytest.raises(generate_cases.CaseError, match="decision differs"):
+        check(model.run(case))
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -39,7 +39,7 @@
      - out
      - clk
      - north
-     - one-cycle pulse in the decision slot of a frame that fires
+     - one-cycle pulse in the slot of each decision
    * - clk_acq
      - in
      - 
@@ -150,8 +150,8 @@
      - latched at each DDC start
    * - 0x02
      - TRIGGER_CONTROL
-     - [0] enable, [5:4] reserved
-     - a write of 1 to enable is refused unless window_loaded and mask_loaded; the reserved field ignores writes and reads 0
+     - [0] enable, [5:4] persistence
+     - a write of 1 to enable is refused unless window_loaded and mask_loaded
    * - 0x03
      - CAPTURE_WINDOW
      - [11:0] pre, [28:16] post
@@ -165,7 +165,7 @@
      - [0] clear
      - a write with bit 0 set clears the counters and sticky flags; the register itself holds nothing
 
-A refused write leaves the register unchanged, sets config_refused and adds 1 to dropped_packets. The NCO increment and the enables take effect at grid cycles as the specification describes. CAPTURE_WINDOW and CAPTURE_CONTROL are latched by the capture at an arm and at each re-arm, so a write during a capture changes only the next one. The phase increment for a frequency f is round(f 2^32 / 230 MHz).
+A refused write leaves the register unchanged, sets config_refused and adds 1 to dropped_packets. The NCO increment, the enables and the persistence field take effect at grid cycles as the specification describes. A persistence value p (0 to 3) makes the trigger fire only on p + 1 consecutive violating frames. CAPTURE_WINDOW and CAPTURE_CONTROL are latched by the capture at an arm and at each re-arm, so a write during a capture changes only the next one. The phase increment for a frequency f is round(f 2^32 / 230 MHz).
 
 Packets out (seg_axis)
 ======================
@@ -265,6 +265,12 @@
      - Aborted when the first sample that is not live is written to the history (cycle G + 16 for a stop at grid cycle G), if the capture is then in READY or POST, or in FILL with a sample counted. ddc_stop_abort is set, a status packet is sent and the capture returns to FILL, which counts again from the next DDC start. A segment whose last post-trigger sample is written before then is sent whole.
    * - Trigger stop while a frame fires
      - No decision or xtrig_out pulse after the stop cycle; frames in flight at the next start are not eligible.
+   * - Trigger stop during a run of violating frames
+     - The count of violating frames is cleared; after the restart a run begins with the first eligible frame.
+   * - Persistence written during a run of violating frames
+     - In effect from the grid cycle at which an enable written at that time would take effect; the count goes on and is compared with the new value.
+   * - Arm, disarm or CLEAR during a run of violating frames
+     - The count and the field are not touched; the capture takes the decision at the end of the run as any other.
    * - rst_n alone while a packet arrives
      - The packet is discarded up to its tlast. pkt_axis_tready is low from the second clk_acq edge after rst_n falls until both FIFO sides are out of reset.
    * - rst_n alone while a segment or status packet leaves
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -137,7 +137,20 @@
 
 The magnitude of a bin is max(|I|, |Q|) + floor(min(|I|, |Q|) / 2). The mask table u_mask_table is read ahead with the bit-reversed position, so the 16-bit unsigned threshold of bin k arrives with its bin. A bin fires if its magnitude exceeds its threshold, and a frame fires if any of its 128 bins fires. A threshold of 3,072 or more disables its bin.
 
-Every frame has a decision slot, four cycles after its last bin leaves the FFT, whether or not it fired. Frame f's slot is cycle 128f + 294. The frame number F = f + 2 counts slots from 0, so slot F is in cycle 128F + 38 and its frame ends with sample 64F - 65. In its slot, the decision register and xtrig_out are 1 for one cycle if the frame fired, is eligible and trigger_run is 1.
+Every frame has a decision slot, four cycles after its last bin leaves the FFT, whether or not it fired. Frame f's slot is cycle 128f + 294. The frame number F = f + 2 counts slots from 0, so slot F is in cycle 128F + 38 and its frame ends with sample 64F - 65. A frame violates the mask if it fired, is eligible and trigger_run is 1 in its slot. In its slot, the decision register and xtrig_out are 1 for one cycle if the frame violates and the p frames of the slots just before it violated as well, where p is the persistence field TRIGGER_CONTROL[5:4]. The trigger therefore fires in the slot of the (p + 1)-th consecutive violating frame and in the slot of every further violating frame of the same run. With p = 0, the reset value, every violating frame fires.
+
+Persistence
+~~~~~~~~~~~
+
+The trigger unit counts violating frames in a 2-bit register on clk, with reset. In every slot the count becomes min(count + 1, 3) if the frame violates and 0 if it does not, and the decision compares the count from before the slot with p. Frame F is thus decided as fired exactly when frames F - p to F all violate.
+
+Slots follow each other every 128 cycles without exception, so a run is broken by every slot whose frame does not violate, whatever the reason. This includes a frame below its mask, a frame that is not eligible (a sample with adc_valid low or from outside a DDC run, or the warm-up after a trigger start), and every slot while trigger_run is 0. A frame that makes no decision clears the count rather than holding it, because it gives no evidence that the violation went on, and a run must never join frames from both sides of a gap or a stop.
+
+The field is published by the control unit at cadence 64 and latched by the trigger unit in every grid cycle, together with the enable and whether or not the trigger runs. A write performed at cadence 0 to 63 is therefore in effect from the next grid cycle, whose slot follows 36 cycles later, and one performed at cadence 64 to 127 a grid period later. A change leaves the count alone. The next slot compares the run so far with the new value, so lowering p can fire on the next violating frame of a run that is already long enough, and raising p delays the next decision of a run.
+
+Arm, disarm, CLEAR and a reset of clk_acq touch neither the count nor the field. A trigger stop clears the count in the first slot after it, and the frames in flight at the next start are not eligible, so a run after a restart begins with its first eligible frame. The first decision after a trigger start at grid cycle G comes no earlier than cycle G + 420 + 128p. A reset of clk clears the count and sets p to 0.
+
+xtrig_out and the capture see only the decision, which is made in the slot of the last frame of the run and behaves exactly as a decision with p = 0. The latency L, the trigger point tp and the frame number F are those of that frame. The fill rule pre + K, the states of the capture and missed_decisions apply to that decision alone, so the earlier frames of the run need not lie in the current arming. The p + 1 frames of a run span samples j_end - 127 - 64p to j_end, where j_end is the last sample of the decided frame, so a segment with pre >= 127 + 64p holds all of them. Frames overlap by half, so one short burst in the shared half can make two consecutive frames violate, and p = 1 does not by itself reject a burst shorter than a frame.
 
 Trigger latency
 ~~~~~~~~~~~~~~~
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,7 +3,10 @@
 
 ``lanciano_ddc_tb`` drives Lanciano-DDC at its ports only and checks it
 against the cases that the reference model writes to ``tests/cases``. It is
-written from the specification and does not look inside the design. One run
+written from the specification and does not look inside the design. The
+cases are read from the ``tests/cases`` folder beside the ``tb`` folder that
+holds the bench source, so a copy of the sources with its own cases is
+checked against those. One run
 is selected with ``+test=NAME``, and the clk period is taken from
 ``+period_ns`` (8.7 ns by default). clk_acq runs at 10 ns with its own phase.
 
@@ -86,11 +89,21 @@
      - low during rst_acq_n, and from the third clk_acq edge of rst_n on
 
 Frame F has a decision when bit 2 of its line in ``frames.hex`` is set, as
-long as the trigger starts and stops sent so far are those of the case. A run
-that adds its own (``gate_off``, ``reset_acq``) takes bits 0 and 1 instead and
-requires every sample of the frame to be written after the latest start of
-its own schedule. When a case is read, bit 2 is checked against bits 0 and 1
-under the case's schedule.
+long as the trigger starts, stops and persistence values sent so far are
+those of the case. A run that adds its own (``gate_off``, ``reset_acq``)
+takes bits 0 and 1 instead. A frame then violates when both bits are set and
+every sample of the frame was written after the latest start of the run's own
+schedule, and it has a decision when it and the p frames of the slots just
+before it violate, with p the persistence field in effect at its slot. When a
+case is read, bit 2 is checked against bits 0 and 1 under the case's
+schedule by the same rule.
+
+The persistence value of a case (``persistence`` in ``case.txt``) is written
+with the first trigger start, and every later TRIGGER_CONTROL write keeps the
+field unless a ``persistenceN`` event changes it. Such an event is sent like
+an enable, so the new value is in effect from its grid cycle. The bench keeps
+the field in its register model, so every status packet checks the read-back
+value of TRIGGER_CONTROL bits 5:4.
 
 The expected register state is kept by the bench from the packets it sends,
 following the specification's rules for refused writes, table loads and
@@ -158,7 +171,13 @@
    * - ``gate_off``
      - trigger disabled while every frame fires, re-armed while off, enabled again with a status request at cadence 72 of the period before the start
      - R-1, DR-2, Lanciano-DDC specification, Starting and stopping
-     - decisions stop at the grid cycle, capture waits in READY, trigger_run still 0 in the status that returns before the start, reserved field reads 0
+     - decisions stop at the grid cycle, capture waits in READY, trigger_run still 0 in the status that returns before the start, persistence 3 written with the stop and kept at the restart, so the fourth eligible frame decides first
+   * - ``persistence``
+     - runs of 1 to 7 violating frames under each persistence value, changes of the field during a run, a bad pair and one clean frame inside runs, a trigger stop after two frames of a run under p = 3
+     - Lanciano-DDC specification, Persistence
+     - three or more segments, decisions only where the frame and the p frames before it violate, read-back of the field
+The ``persistence`` run is not one of the twelve runs of ``design.json``. It
+is run as an extra bench with ``+test=persistence``.
 
 Every reset run presents a packet on ``pkt_axis`` and holds ``seg_axis_tready``
 high from the first clk_acq cycle after the reset ends.
--- a/tb/lanciano_ddc_tb.sv
+++ b/tb/lanciano_ddc_tb.sv
@@ -116,6 +116,10 @@
   int ddc_edges [$];
   int trigger_edges [$];
   int case_trigger_edges [$];
+  int field_edges [$];
+  int field_values [$];
+  int case_field_edges [$];
+  int case_field_values [$];
   int invalid_total [CYCLE_LIMIT];
   int offered_total [CYCLE_LIMIT];
   int pulse_total [CYCLE_LIMIT];
@@ -138,6 +142,7 @@
   int case_pre = 0;
   int case_post = 0;
   int case_auto_rearm = 0;
+  int case_persistence = 0;
   int expect_segments_min = 0;
   string event_kind [$];
   int event_cycle [$];
@@ -158,6 +163,17 @@
     return values.size();
   endfunction
 
+  // The cases are read from the tree that holds this file, so that a copy of
+  // the sources with other cases runs against its own.
+  function automatic string case_root();
+    string file = `__FILE__;
+    string tail = "tb/lanciano_ddc_tb.sv";
+    int start = file.len() - tail.len();
+    if (start >= 0 && file.substr(start, file.len() - 1) == tail)
+      return {file.substr(0, start - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   function automatic void read_case(string name);
     int fd;
     int count;
@@ -167,7 +183,7 @@
     logic [31:0] values [$];
     string table_files [6] = '{"nco", "window", "mask", "nco2", "window2", "mask2"};
 
-    case_dir = {"tests/cases/", name};
+    case_dir = {case_root(), name};
     fd = $fopen({case_dir, "/case.txt"}, "r");
     if (fd == 0) begin
       fail({"cannot open ", case_dir, "/case.txt"});
@@ -185,7 +201,9 @@
         "post": case_post = int'(first);
         "auto_rearm": case_auto_rearm = int'(first);
         "expect_segments_min": expect_segments_min = int'(first);
-        "ddc_start", "ddc_stop", "trigger_start", "trigger_stop", "arm", "load_mask2", "load_window2", "load_nco2": begin
+        "persistence": case_persistence = int'(first);
+        "ddc_start", "ddc_stop", "trigger_start", "trigger_stop", "arm", "load_mask2", "load_window2", "load_nco2",
+        "persistence0", "persistence1", "persistence2", "persistence3": begin
           event_kind.push_back(keyword);
           event_cycle.push_back(int'(first));
         end
@@ -232,14 +250,32 @@
     plan_events();
 
     // the decision bits must follow from the other two under the case's own schedule
-    foreach (event_kind[i])
+    foreach (event_kind[i]) begin
       if (event_kind[i] == "trigger_start" || event_kind[i] == "trigger_stop")
         case_trigger_edges.push_back(event_cycle[i]);
+      if (event_kind[i] == "trigger_start" && case_trigger_edges.size() == 1)
+        add_field_edge(case_field_edges, case_field_values, event_cycle[i], case_persistence);
+      if (event_kind[i].substr(0, 10) == "persistence")
+        add_field_edge(case_field_edges, case_field_values, event_cycle[i], event_kind[i].substr(11, 11).atoi());
+    end
     trigger_edges = case_trigger_edges;
+    field_edges = case_field_edges;
+    field_values = case_field_values;
     for (int frame = 2; frame < frame_count; frame++)
       if (decision_under_schedule(frame) != frame_bits[frame][2])
         fail($sformatf("frames.hex line %0d: decision bit does not follow from the eligible and fires bits", frame));
     trigger_edges.delete();
+    field_edges.delete();
+    field_values.delete();
+  endfunction
+
+  // only changes are kept, starting from the reset value 0
+  function automatic void add_field_edge(ref int edges [$], ref int values [$], input int at, input int value);
+    int current = (values.size() == 0) ? 0 : values[$];
+    if (value != current) begin
+      edges.push_back(at);
+      values.push_back(value);
+    end
   endfunction
 
   // epoch helpers
@@ -318,15 +354,47 @@
     for (int i = 0; i < own; i++)
       if (trigger_edges[i] != case_trigger_edges[i])
         return 1'b0;
+    own = 0;
+    planned = 0;
+    foreach (field_edges[i])
+      if (field_edges[i] <= at)
+        own++;
+    foreach (case_field_edges[i])
+      if (case_field_edges[i] <= at)
+        planned++;
+    if (own != planned)
+      return 1'b0;
+    for (int i = 0; i < own; i++)
+      if (field_edges[i] != case_field_edges[i] || field_values[i] != case_field_values[i])
+        return 1'b0;
     return 1'b1;
   endfunction
 
+  function automatic int field_at(int at);
+    int value = 0;
+    foreach (field_edges[i])
+      if (field_edges[i] <= at)
+        value = field_values[i];
+    return value;
+  endfunction
+
   // eligible by the model, fires, and every sample of the frame written since the latest start
-  function automatic bit decision_under_schedule(int frame);
+  function automatic bit frame_violates(int frame);
     int first_write = 2 * (last_sample(frame) - POINTS + 1) + 15;
+    if (frame < 2 || frame >= frame_count)
+      return 1'b0;
     return frame_bits[frame][1] && frame_bits[frame][0] && running_throughout(1'b1, first_write, slot_cycle(frame));
   endfunction
 
+  // the frame and the p frames of the slots just before it violate, with p in effect at its slot
+  function automatic bit decision_under_schedule(int frame);
+    int field = field_at(slot_cycle(frame));
+    for (int back = 0; back <= field; back++)
+      if (!frame_violates(frame - back))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic bit expected_decision(int frame);
     if (frame < 2 || 2 * last_sample(frame) + 1 > stream_end)
       return 1'b0;
@@ -454,6 +522,7 @@
   int model_previous_pre;
   int model_previous_post;
   int model_trigger_control;
+  int model_persistence;
   bit [2:0] model_loaded;
   bit [2:0] model_incomplete;
   bit model_config_refused;
@@ -817,6 +886,7 @@
     model_previous_pre = 0;
     model_previous_post = 0;
     model_trigger_control = 0;
+    model_persistence = 0;
     model_loaded = '0;
     model_incomplete = '0;
     model_config_refused = 1'b0;
@@ -834,6 +904,8 @@
     stream_end = 2 * sample_count;
     ddc_edges.delete();
     trigger_edges.delete();
+    field_edges.delete();
+    field_values.delete();
     pulse_cycles.delete();
     accepted_frames.delete();
     spans.delete();
@@ -952,6 +1024,16 @@
     end
   endfunction
 
+  // the field takes effect at the same grid cycle as an enable written with it
+  function automatic void set_persistence(int value);
+    if (value == model_persistence)
+      return;
+    if (cadence(cycle) > POINTS / 8)
+      fail($sformatf("persistence write sent at cadence %0d", cadence(cycle)));
+    add_field_edge(field_edges, field_values, cycle - cadence(cycle) + POINTS, value);
+    model_persistence = value;
+  endfunction
+
   function automatic void predict_register(int address, logic [31:0] value);
     case (address)
       DDC_CONTROL: begin
@@ -966,7 +1048,8 @@
           refuse_write();
         end else begin
           set_enable(1'b1, value[0]);
-          model_trigger_control = value[0];
+          set_persistence(value[5:4]);
+          model_trigger_control = value & 32'h31;
         end
       end
       CAPTURE_WINDOW: begin
@@ -1451,6 +1534,8 @@
 
   task automatic perform_event(int index, bit skip_arm);
     int grid = event_cycle[index];
+    int field = model_persistence;
+    int changes;
     int source;
     case (event_kind[index])
       "ddc_start": begin
@@ -1468,8 +1553,19 @@
             ddc_stop_window(grid);
           join_none
       end
-      "trigger_start": enable_write(TRIGGER_CONTROL, 1, grid);
-      "trigger_stop": enable_write(TRIGGER_CONTROL, 0, grid);
+      "trigger_start": begin
+        if (trigger_edges.size() == 0)
+          field = case_persistence;
+        enable_write(TRIGGER_CONTROL, (field << 4) | 1, grid);
+      end
+      "trigger_stop": enable_write(TRIGGER_CONTROL, field << 4, grid);
+      "persistence0", "persistence1", "persistence2", "persistence3": begin
+        changes = field_edges.size();
+        field = event_kind[index].substr(11, 11).atoi();
+        enable_write(TRIGGER_CONTROL, (field << 4) | model_trigger_enable, grid);
+        if (field_edges.size() != changes && field_edges[$] != grid)
+          fail($sformatf("persistence change lands at cycle %0d, case wants %0d", field_edges[$], grid));
+      end
       "arm": begin
         if (!skip_arm) begin
           at_cycle(event_send[index], 40);
@@ -1682,7 +1778,8 @@
     run_events(NEVER);
     wait_segments(2, 20000);
 
-    // trigger off with the capture armed and frames firing every slot
+    // trigger off with the capture armed and frames firing every slot, and
+    // persistence 3 written with the stop
     at_cycle(next_cadence(2));
     write_register(TRIGGER_CONTROL, 32'h30);
     at_cycle(trigger_edges[$] + 600);
@@ -1698,7 +1795,7 @@
     if (complete_segments != quiet_segments || parse_state != PARSE_IDLE)
       fail("segment captured while the trigger was off");
 
-    // trigger on again with the reserved field written
+    // trigger on again, so the fourth eligible frame decides first
     at_cycle(next_cadence(2));
     restart = complete_segments;
     write_register(TRIGGER_CONTROL, 32'h31);
@@ -1919,7 +2016,7 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
     case (test_name)
-      "workload", "rearm", "warmup", "tables", "latency", "gaps", "window_edges", "ddc_stop": case_name = test_name;
+      "workload", "rearm", "warmup", "tables", "latency", "gaps", "window_edges", "ddc_stop", "persistence": case_name = test_name;
       "reset_clk", "reset_acq", "load_errors", "gate_off": case_name = "basic";
       default: fail({"unknown test ", test_name});
     endcase
@@ -1933,7 +2030,7 @@
 
   initial begin
     wait (case_ready);
-    if (test_name inside {"workload", "rearm", "warmup", "tables", "latency", "gaps", "ddc_stop"}) begin
+    if (test_name inside {"workload", "rearm", "warmup", "tables", "latency", "gaps", "ddc_stop", "persistence"}) begin
       tready_mode = (test_name == "rearm") ? 2 : (test_name == "latency") ? 0 : 1;
       run_standard();
       if (test_name == "workload") begin
