--- a/rtl/halfband2.sv
+++ b/rtl/halfband2.sv
@@ -172,6 +172,26 @@
     end
   end
 
-  assign sample_data = {sample_q, sample_i};
+  // round half to even from the guard and sticky bits
+  // The rounding is a module of its own, so that synthesis can map it apart
+  // from the window multiplier that it feeds, as the ECO does.
+  logic signed [15:0] rounded_i;
+  logic signed [15:0] rounded_q;
+
+  halfband2_rounding u_rounding_i (
+    .truncated(sample_i),
+    .guard    (guard_i),
+    .sticky   (sticky_i),
+    .rounded  (rounded_i)
+  );
+
+  halfband2_rounding u_rounding_q (
+    .truncated(sample_q),
+    .guard    (guard_q),
+    .sticky   (sticky_q),
+    .rounded  (rounded_q)
+  );
+
+  assign sample_data = {rounded_q, rounded_i};
 
 endmodule
--- /dev/null
+++ b/rtl/halfband2_rounding.sv
@@ -0,0 +1,16 @@
+(* keep_hierarchy *)
+module halfband2_rounding (
+  input  logic signed [15:0] truncated,
+  input  logic               guard,
+  input  logic               sticky,
+  output logic signed [15:0] rounded
+);
+
+  // The output never reaches full scale, but the hold keeps 32767 from
+  // wrapping.
+  logic round_up;
+
+  assign round_up = guard & (sticky | truncated[0]) & (truncated != 16'sh7fff);
+  assign rounded  = truncated + 16'(round_up);
+
+endmodule
--- a/flow/rtl.f
+++ b/flow/rtl.f
@@ -9,6 +9,7 @@
 rtl/mixer.sv
 rtl/halfband1_channel.sv
 rtl/halfband1.sv
+rtl/halfband2_rounding.sv
 rtl/halfband2.sv
 rtl/overlap_buffer.sv
 rtl/window.sv
--- a/design.json
+++ b/design.json
@@ -12,6 +12,7 @@
     "rtl/mixer.sv",
     "rtl/halfband1_channel.sv",
     "rtl/halfband1.sv",
+    "rtl/halfband2_rounding.sv",
     "rtl/halfband2.sv",
     "rtl/overlap_buffer.sv",
     "rtl/window.sv",
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -99,10 +99,10 @@
      - acc2[u] in cycle 2u + 13
    * - output
      - 
-     - y2[u] = acc2[u] bits 30:15, with guard = bit 14 and sticky = OR of bits 13:0
+     - y2[u] = acc2[u] / 2^15 rounded half to even, 16 bits
      - cycle 2u + 14
 
-Both filters have a DC gain of exactly 1. halfband1 keeps two fractional bits, and the output is scaled by one half, so the 16-bit result never overflows (the worst case is 26,160). The output is truncated. The guard and sticky registers feed nothing in the base design and are kept through synthesis, because a rounding change at this register (ECO B) needs them and would exceed its cell limit if it had to rebuild the low sum bits (DR-5).
+Both filters have a DC gain of exactly 1. halfband1 keeps two fractional bits, and the output is scaled by one half, so the 16-bit result never overflows (the worst case is 26,160). The output register holds bits 30:15 of acc2 with a guard bit (bit 14) and a sticky bit (the OR of bits 13:0) for each channel, which are kept through synthesis so that the rounding does not have to rebuild the low sum bits (DR-5). The output is rounded to nearest with ties to even. 1 is added to bits 30:15 when the guard bit is 1 and the sticky bit or bit 15 is 1, unless bits 30:15 hold 32,767, which is kept. The rounding is combinational after the register, so the sample leaves in the same cycle as before. Truncation would leave a mean error of -1/2 LSB, a DC component near -96 dBFS, which ties to even remove. The hold at 32,767 is never reached, because |acc2| is at most 5,472 (the sum of |h2|) times the largest |y1| of 156,672, so acc2 / 2^15 stays below 26,164.
 
 Decimated sample j is y2[j], a word of Q in bits 31:16 and I in bits 15:0. Its end pair is pair 2j + 1, the newest pair it depends on. It leaves halfband2 with a strobe in cycle 2j + 14, 13 cycles after its end pair's port register, together with two flags. It is live if its end pair was live. It is clean if pairs 2j - 22 to 2j + 1, the whole span of both filters, were ok.
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -490,6 +490,49 @@
     return case, check
 
 
+def build_rounding():
+    cycles = 20000
+
+    # With increment 0 both phases stay at address 0, so I = floor(3 x / 2)
+    # and Q = floor(x / 2) for an ADC level x. The filters pass DC exactly
+    # and halfband1 multiplies by 4, so every settled output of an odd mixer
+    # value is a tie. The levels give ties that round down and up, on both
+    # signs, in I and Q.
+    nco = [((-1024 & 0xFFFF) << 16) | 3072] * model.TABLE_WORDS
+    levels = (1, 2, -2, -3, 5, 6, -5, -6, 3, -1, 7, -7)
+    plateau = 160
+    index = adc_index(cycles)
+    staircase = np.array(levels)[(index // plateau) % len(levels)]
+
+    # one burst frame in twelve triggers the captures, whose windows hold
+    # many plateaus. The frames beside a burst see its edge, so they may
+    # decide as well.
+    b_slots = list(range(20, model.slot_count(cycles) - 4, 12))
+    near = np.isin(np.arange(model.slot_count(cycles)), [slot + k for slot in b_slots for k in (-1, 0, 1)])
+    spans = merge_spans(centre_span(slot, POINTS // 8) for slot in b_slots)
+    burst = 700 * np.cos(2 * np.pi * np.mod(TONE_A / (4 * POINTS) * index, 1.0)) * envelope(index, spans)
+    adc = adc_words(staircase + burst)
+    plain = model.run(model.Case("rounding", adc, 0, nco, HANN, OPEN_MASK, DEFAULT_EVENTS))
+    mask = model.table_words(plain.magnitudes[plain.eligible & ~near].max(axis=0) + QUIET_MARGIN)
+    case = model.Case(
+        "rounding", adc, 0, nco, HANN, mask, with_arm(DEFAULT_EVENTS),
+        pre=1000, post=1000, auto_rearm=1, expect_segments_min=2,
+    )
+
+    def check(result):
+        wanted = result.eligible & np.isin(np.arange(result.slots), b_slots)
+        if (wanted & ~result.decision).any() or (result.decision & ~near).any():
+            raise CaseError("decisions are not those of the bursts")
+        for name, accumulator in (("I", result.accumulator_i), ("Q", result.accumulator_q)):
+            tie = accumulator & 0x7FFF == 0x4000
+            odd = (accumulator >> 15) & 1 == 1
+            for sign in (accumulator > 0, accumulator < 0):
+                if (tie & sign & odd).sum() < 100 or (tie & sign & ~odd).sum() < 100:
+                    raise CaseError(f"{name} lacks ties of one sign or direction")
+
+    return case, check
+
+
 BUILDERS = {
     "workload": (build_workload, "sustained throughput with captures, tone B in two frames of ten"),
     "rearm": (build_rearm, "captures across auto re-arm, tone B in two frames of three"),
@@ -500,6 +543,7 @@
     "window_edges": (build_window_edges, "capture windows at their limits"),
     "ddc_stop": (build_ddc_stop, "DDC stop during a capture, restart with a second NCO table"),
     "basic": (build_basic, "strong tone, decision in every eligible frame"),
+    "rounding": (build_rounding, "ADC levels whose outputs are ties of both signs, rounded down and up"),
     "persistence": (build_persistence, "runs of violating frames, field changes, a clean frame and a trigger stop inside runs"),
 }
 
@@ -536,6 +580,8 @@
 
     words = ((result.samples_q & 0xFFFF) << 16) | (result.samples_i & 0xFFFF)
     write_lines(directory / "samples.hex", [f"{int(word):08x}" for word in words])
+    exact = zip(result.accumulator_q & 0xFFFFFFFF, result.accumulator_i & 0xFFFFFFFF)
+    write_lines(directory / "exact.hex", [f"{int(q):08x}{int(i):08x}" for q, i in exact])
     flags = result.eligible.astype(int) | (result.fires.astype(int) << 1) | (result.decision.astype(int) << 2)
     write_lines(directory / "frames.hex", [f"{int(flag):x}" for flag in flags])
     fired = [[slot, *result.fired_bins(slot)] for slot in np.nonzero(result.decision)[0]]
@@ -557,6 +603,8 @@
 second version (``nco2.hex``, ``window2.hex`` or ``mask2.hex``). The expected
 results are the decimated samples (``samples.hex``) and one digit per
 decision slot (``frames.hex``: bit 0 eligible, bit 1 fires, bit 2 decision).
+``exact.hex`` holds acc2 of every decimated sample, Q in bits 63:32 and I in
+bits 31:0, from which the output is rounded half to even.
 Each line of ``bins.txt`` gives a slot with a decision and the bins over
 their thresholds, for debugging only.
 
--- a/model/lanciano_model.py
+++ b/model/lanciano_model.py
@@ -15,6 +15,7 @@
     dtype=np.int64,
 )
 HALFBAND2_SHIFT = 15
+OUTPUT_LIMIT = (1 << 15) - 1
 CLEAN_RUN = 24
 PERSISTENCE_LIMIT = 3
 
@@ -143,10 +144,20 @@
     return full[1 : len(mixed) : 2] >> HALFBAND1_SHIFT
 
 
+def round_half_even(accumulator):
+    """Bits 30:15 of acc2, rounded to nearest with ties to even, held at 32,767."""
+    accumulator = np.asarray(accumulator, dtype=np.int64)
+    truncated = accumulator >> HALFBAND2_SHIFT
+    guard = (accumulator >> (HALFBAND2_SHIFT - 1)) & 1 == 1
+    sticky = accumulator & ((1 << (HALFBAND2_SHIFT - 1)) - 1) != 0
+    up = guard & (sticky | (truncated & 1 == 1)) & (truncated != OUTPUT_LIMIT)
+    return truncated + up
+
+
 def halfband2(stage1, count):
     full = np.convolve(stage1, HALFBAND2)
     accumulator = full[1 : 2 * count : 2]
-    return accumulator >> HALFBAND2_SHIFT, accumulator
+    return round_half_even(accumulator), accumulator
 
 
 # window, fft and mask
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -158,7 +158,8 @@
     stage1 = model.halfband1(np.full(400, level, dtype=np.int64))
     assert np.all(stage1[5:] == 4 * level)
     samples, _ = model.halfband2(stage1, 90)
-    assert np.all(samples[11:] == level >> 1)
+    half = level >> 1
+    assert np.all(samples[11:] == half + (level & 1 & half))
 
 
 def test_tone_at_nco_frequency_gives_dc():
@@ -183,6 +184,13 @@
     assert np.all(peaks == tone_bin % points)
 
 
+def nearest_even(accumulator):
+    whole, rest = divmod(accumulator, 1 << 15)
+    if whole < 32767 and (rest > 1 << 14 or (rest == 1 << 14 and whole % 2)):
+        whole += 1
+    return whole
+
+
 def direct_samples(case, start, count):
     """Mixer and filter sums evaluated one term at a time."""
     table = case.nco
@@ -208,8 +216,8 @@
 
     samples = []
     for u in range(count):
-        pair = [sum(int(h) * stage1(2 * u + 1 - i, part) for i, h in enumerate(model.HALFBAND2)) >> 15 for part in (0, 1)]
-        samples.append(tuple(pair))
+        pair = [sum(int(h) * stage1(2 * u + 1 - i, part) for i, h in enumerate(model.HALFBAND2)) for part in (0, 1)]
+        samples.append(tuple(nearest_even(value) for value in pair))
     return samples
 
 
@@ -366,3 +374,22 @@
     monkeypatch.setattr(model, "persist", restarting)
     with pytest.raises(generate_cases.CaseError, match="decision differs"):
         check(model.run(case))
+
+
+# rounding at the halfband2 output
+
+def test_rounding_takes_ties_to_even_and_holds_full_scale():
+    half = 1 << 14
+    accumulator = np.array([
+        2 * half, 2 * half + 1, 3 * half, 5 * half, 5 * half - 1,
+        -half, -3 * half, -5 * half, -5 * half + 1,
+        (32767 << 15) + half, (32767 << 15) + 2 * half - 1, (32766 << 15) + half + 1,
+    ])
+    assert model.round_half_even(accumulator).tolist() == [1, 1, 2, 2, 2, 0, -2, -2, -2, 32767, 32767, 32767]
+
+
+def test_rounding_removes_the_truncation_bias():
+    accumulator = np.random.RandomState(5).randint(-(1 << 28), 1 << 28, 200000)
+    exact = accumulator / 2.0**15
+    assert abs(np.mean((accumulator >> 15) - exact) + 0.5) < 0.01
+    assert abs(np.mean(model.round_half_even(accumulator) - exact)) < 0.01
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,6 +78,8 @@
    * - segment
      - the frame has a decision, frames increase, pre and post are the register values, payload sample i equals sample ``64F - 65 - pre + i`` of ``samples.hex``, odd pad 0, complete trailer
    * - segment
+     - each payload sample equals acc2 of ``exact.hex`` divided by 2^15 and rounded half to even, held at 32,767
+   * - segment
      - every sample from ``64F - 65 - pre`` to ``64F - 65 + max(post, 78) - 1`` was made while the DDC ran without a stop
    * - segment
      - the trigger point follows the history address: the first of an epoch equals its sample index modulo 4,096, and each later one moves by the samples skipped during the previous drain
@@ -176,8 +178,13 @@
      - runs of 1 to 7 violating frames under each persistence value, changes of the field during a run, a bad pair and one clean frame inside runs, a trigger stop after two frames of a run under p = 3
      - Lanciano-DDC specification, Persistence
      - three or more segments, decisions only where the frame and the p frames before it violate, read-back of the field
-The ``persistence`` run is not one of the twelve runs of ``design.json``. It
-is run as an extra bench with ``+test=persistence``.
+   * - ``rounding``
+     - ADC levels held long enough that the outputs of odd mixer values are exact ties, with bursts that trigger long captures
+     - Lanciano-DDC specification, Half-band decimators
+     - two or more segments, ties of both signs rounded down and up among the checked samples
+The ``persistence`` and ``rounding`` runs are not among the twelve runs of
+``design.json``. They are run as an extra bench with ``+test=persistence``
+and ``+test=rounding``.
 
 Every reset run presents a packet on ``pkt_axis`` and holds ``seg_axis_tready``
 high from the first clk_acq cycle after the reset ends.
@@ -201,6 +208,10 @@
      - greatest common divisor of the spacings between ``xtrig_out`` pulses
    * - ``trigger_latency_cycles``
      - pulse cycle less the end pair of the frame that a segment reports, largest over the segments
+   * - ``dc_spur_dbfs``
+     - mean error of the checked samples against acc2 / 2^15, in dB below full scale (32,768)
+   * - ``dc_spur_truncated_dbfs``
+     - the same for bits 30:15 of acc2 over the same samples, which is the truncated output
    * - ``cycles``
      - clk cycles simulated (every run)
 
--- a/tb/lanciano_ddc_tb.sv
+++ b/tb/lanciano_ddc_tb.sv
@@ -134,6 +134,8 @@
   int adc_count = 0;
   logic [31:0] sample_words [CYCLE_LIMIT / 2];
   int sample_count = 0;
+  logic [63:0] exact_words [CYCLE_LIMIT / 2];
+  bit exact_present = 1'b0;
   logic [3:0] frame_bits [4096];
   int frame_count = 0;
   logic [31:0] table_words [6][256];
@@ -174,6 +176,19 @@
     return "tests/cases/";
   endfunction
 
+  function automatic int read_wide_hex(string path, ref logic [63:0] values [$]);
+    int fd;
+    logic [63:0] value;
+    values.delete();
+    fd = $fopen(path, "r");
+    if (fd == 0)
+      return -1;
+    while ($fscanf(fd, "%h", value) == 1)
+      values.push_back(value);
+    $fclose(fd);
+    return values.size();
+  endfunction
+
   function automatic void read_case(string name);
     int fd;
     int count;
@@ -181,6 +196,7 @@
     string keyword;
     longint first;
     logic [31:0] values [$];
+    logic [63:0] wide_values [$];
     string table_files [6] = '{"nco", "window", "mask", "nco2", "window2", "mask2"};
 
     case_dir = {case_root(), name};
@@ -227,6 +243,14 @@
       if (i < CYCLE_LIMIT / 2)
         sample_words[i] = values[i];
 
+    count = read_wide_hex({case_dir, "/exact.hex"}, wide_values);
+    if (count != -1 && count != sample_count)
+      fail($sformatf("exact.hex has %0d lines, expected %0d", count, sample_count));
+    exact_present = (count == sample_count);
+    foreach (wide_values[i])
+      if (i < CYCLE_LIMIT / 2)
+        exact_words[i] = wide_values[i];
+
     count = read_hex({case_dir, "/frames.hex"}, values);
     frame_count = count;
     if (count < 2 || count > 4096)
@@ -657,6 +681,43 @@
     end
   endfunction
 
+  // rounding of the halfband2 output against acc2, and its error, once per sample index
+  int rounding_counted_through = -1;
+  int error_samples = 0;
+  real rounded_error_sum = 0.0;
+  real truncated_error_sum = 0.0;
+  int ties [4];
+
+  function automatic void check_rounding(int sample, logic [31:0] word);
+    logic signed [31:0] accumulator;
+    logic signed [31:0] truncated;
+    int expected;
+    int actual;
+    int kind;
+    if (!exact_present)
+      return;
+    for (int part = 0; part < 2; part++) begin
+      accumulator = exact_words[sample][32 * part +: 32];
+      truncated = accumulator >>> 15;
+      expected = truncated;
+      if (accumulator[14] && (accumulator[13:0] != 0 || truncated[0]) && truncated != 32767)
+        expected++;
+      actual = $signed(word[16 * part +: 16]);
+      if (actual != expected)
+        fail($sformatf("sample %0d %s is %0d, acc2 %0d rounds to %0d", sample, part ? "Q" : "I", actual, accumulator, expected));
+      if (sample > rounding_counted_through) begin
+        rounded_error_sum += real'(actual) - real'(accumulator) / 32768.0;
+        truncated_error_sum += real'(truncated) - real'(accumulator) / 32768.0;
+        error_samples++;
+        kind = 2 * (accumulator < 0) + truncated[0];
+        if (accumulator[14:0] == 15'h4000)
+          ties[kind]++;
+      end
+    end
+    if (sample > rounding_counted_through)
+      rounding_counted_through = sample;
+  endfunction
+
   function automatic void payload_beat(logic [63:0] data);
     int index;
     logic [31:0] low;
@@ -669,6 +730,9 @@
       high = (2 * payload_done + 1 < segment_pre + segment_post) ? sample_words[index + 1] : 32'h0;
       if (data !== {high, low})
         fail($sformatf("segment frame %0d beat %0d is %h, expected %h (samples %0d, %0d)", segment_frame, payload_done, data, {high, low}, index, index + 1));
+      check_rounding(index, data[31:0]);
+      if (2 * payload_done + 1 < segment_pre + segment_post)
+        check_rounding(index + 1, data[63:32]);
       if (index + 1 > highest_sample_checked)
         highest_sample_checked = index + 1;
     end
@@ -1681,6 +1745,33 @@
     $display("FIGURE decision_interval_cycles %0d", interval);
   endfunction
 
+  // mean error of the checked samples against acc2 / 2^15, as a DC level below full scale
+  function automatic real dbfs(real mean);
+    if (mean < 0.0)
+      mean = -mean;
+    return (mean > 1.0e-9) ? 20.0 * $log10(mean / 32768.0) : -999.0;
+  endfunction
+
+  function automatic void print_dc_spur();
+    if (!exact_present || error_samples == 0) begin
+      fail("no checked samples with acc2 to measure the DC error");
+      return;
+    end
+    $display("dc error %0.5f LSB rounded, %0.5f LSB truncated, over %0d I and Q samples",
+             rounded_error_sum / error_samples, truncated_error_sum / error_samples, error_samples);
+    $display("FIGURE dc_spur_dbfs %0.1f", dbfs(rounded_error_sum / error_samples));
+    $display("FIGURE dc_spur_truncated_dbfs %0.1f", dbfs(truncated_error_sum / error_samples));
+  endfunction
+
+  // every tie kind among the checked samples
+  function automatic void check_ties();
+    string names [4] = '{"positive rounded down", "positive rounded up", "negative rounded down", "negative rounded up"};
+    $display("ties: %0d positive down, %0d positive up, %0d negative down, %0d negative up", ties[0], ties[1], ties[2], ties[3]);
+    foreach (ties[k])
+      if (ties[k] == 0)
+        fail($sformatf("no %s tie among the checked samples", names[k]));
+  endfunction
+
   // latency from the end pair of each captured frame to its pulse
   function automatic void print_segment_latency();
     int worst = -1;
@@ -2016,7 +2107,7 @@
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
     case (test_name)
-      "workload", "rearm", "warmup", "tables", "latency", "gaps", "window_edges", "ddc_stop", "persistence": case_name = test_name;
+      "workload", "rearm", "warmup", "tables", "latency", "gaps", "window_edges", "ddc_stop", "persistence", "rounding": case_name = test_name;
       "reset_clk", "reset_acq", "load_errors", "gate_off": case_name = "basic";
       default: fail({"unknown test ", test_name});
     endcase
@@ -2030,7 +2121,7 @@
 
   initial begin
     wait (case_ready);
-    if (test_name inside {"workload", "rearm", "warmup", "tables", "latency", "gaps", "ddc_stop", "persistence"}) begin
+    if (test_name inside {"workload", "rearm", "warmup", "tables", "latency", "gaps", "ddc_stop", "persistence", "rounding"}) begin
       tready_mode = (test_name == "rearm") ? 2 : (test_name == "latency") ? 0 : 1;
       run_standard();
       if (test_name == "workload") begin
@@ -2038,7 +2129,10 @@
         $display("FIGURE fft_points %0d", POINTS);
         print_decision_interval();
         print_segment_latency();
+        print_dc_spur();
       end
+      if (test_name == "rounding")
+        check_ties();
       if (test_name == "latency")
         print_burst_latency();
       finish_bench();
