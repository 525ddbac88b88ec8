`timescale 1ns/1ps

module lanciano_ddc_tb;
  import lanciano_ddc_tb_pkg::*;

  // clocks and resets
  real clk_period = 8.7;
  real acq_period = 10.0;
  logic clk = 1'b0;
  logic clk_acq = 1'b0;
  logic rst_n = 1'b1;
  logic rst_acq_n = 1'b1;

  // the clocks stop after the verdict so that the simulation ends without $finish
  bit finished = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    while (!finished)
      #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    while (!finished)
      #(acq_period / 2.0) clk_acq = ~clk_acq;
  end

  // ports
  logic [23:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic xtrig_out;
  logic [63:0] seg_axis_tdata;
  logic seg_axis_tvalid;
  logic seg_axis_tlast;
  logic seg_axis_tready = 1'b1;
  logic [31:0] pkt_axis_tdata = '0;
  logic pkt_axis_tvalid = 1'b0;
  logic pkt_axis_tlast = 1'b0;
  logic pkt_axis_tready;
  logic [7:0] scan_out;

  lanciano_ddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .xtrig_out(xtrig_out),
    .clk_acq(clk_acq),
    .rst_acq_n(rst_acq_n),
    .seg_axis_tdata(seg_axis_tdata),
    .seg_axis_tvalid(seg_axis_tvalid),
    .seg_axis_tlast(seg_axis_tlast),
    .seg_axis_tready(seg_axis_tready),
    .pkt_axis_tdata(pkt_axis_tdata),
    .pkt_axis_tvalid(pkt_axis_tvalid),
    .pkt_axis_tlast(pkt_axis_tlast),
    .pkt_axis_tready(pkt_axis_tready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string test_name = "";
  int error_count = 0;
  int error_limit = 10;
  bit verbose = 1'b0;
  int total_cycles = 0;
  int cycle = 0;
  int epoch = 0;

  function automatic void finish_bench();
    if (!finished)
      $display("FIGURE cycles %0d", total_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    finished = 1'b1;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %s cycle %0d epoch %0d time %0t: %s", test_name, cycle, epoch, $time, message);
    if (error_count == error_limit || finished)
      finish_bench();
  endfunction

  function automatic void expect_equal(string name, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
  endfunction

  function automatic void expect_range(string name, longint actual, longint low, longint high);
    if (low > 65535)
      low = 65535;
    if (high > 65535)
      high = 65535;
    if (actual < low || actual > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, actual, low, high));
  endfunction

  int unsigned random_state = 32'h2545_f491;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // epoch state (one epoch per rst_n release)
  int stream_end = 0;
  int ddc_edges [$];
  int trigger_edges [$];
  int case_trigger_edges [$];
  int invalid_total [CYCLE_LIMIT];
  int offered_total [CYCLE_LIMIT];
  int pulse_total [CYCLE_LIMIT];
  int pulse_cycles [$];
  int accepted_frames [$];
  int ddc_stops_while_armed = 0;
  int disarms_while_armed = 0;

  // case data
  string case_dir;
  logic [24:0] adc_lines [CYCLE_LIMIT];
  int adc_count = 0;
  logic [31:0] sample_words [CYCLE_LIMIT / 2];
  int sample_count = 0;
  logic [3:0] frame_bits [4096];
  int frame_count = 0;
  logic [31:0] table_words [6][256];
  bit [5:0] table_present = '0;
  longint nco_increment_value = 0;
  int case_pre = 0;
  int case_post = 0;
  int case_auto_rearm = 0;
  int expect_segments_min = 0;
  string event_kind [$];
  int event_cycle [$];
  localparam int SOURCE_NCO2 = 3;
  localparam int SOURCE_WINDOW2 = 4;
  localparam int SOURCE_MASK2 = 5;

  function automatic int read_hex(string path, ref logic [31:0] values [$]);
    int fd;
    logic [31:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fscanf(fd, "%h", value) == 1)
      values.push_back(value);
    $fclose(fd);
    return values.size();
  endfunction

  function automatic void read_case(string name);
    int fd;
    int count;
    string line;
    string keyword;
    longint first;
    logic [31:0] values [$];
    string table_files [6] = '{"nco", "window", "mask", "nco2", "window2", "mask2"};

    case_dir = {"tests/cases/", name};
    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/case.txt"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      keyword = "";
      void'($sscanf(line, "%s %d", keyword, first));
      if (keyword == "")
        continue;
      case (keyword)
        "cycles": adc_count = int'(first);
        "nco_increment": nco_increment_value = first;
        "pre": case_pre = int'(first);
        "post": case_post = int'(first);
        "auto_rearm": case_auto_rearm = int'(first);
        "expect_segments_min": expect_segments_min = int'(first);
        "ddc_start", "ddc_stop", "trigger_start", "trigger_stop", "arm", "load_mask2", "load_window2", "load_nco2": begin
          event_kind.push_back(keyword);
          event_cycle.push_back(int'(first));
        end
        default: fail({"unknown keyword in case.txt: ", keyword});
      endcase
    end
    $fclose(fd);

    count = read_hex({case_dir, "/adc.hex"}, values);
    if (count != adc_count || count <= 0 || count >= CYCLE_LIMIT - 1024)
      fail($sformatf("adc.hex has %0d lines, case.txt says %0d", count, adc_count));
    foreach (values[i])
      if (i < CYCLE_LIMIT)
        adc_lines[i] = values[i][24:0];

    count = read_hex({case_dir, "/samples.hex"}, values);
    sample_count = count;
    if (count != (adc_count - 1) / 2)
      fail($sformatf("samples.hex has %0d lines, expected %0d", count, (adc_count - 1) / 2));
    foreach (values[i])
      if (i < CYCLE_LIMIT / 2)
        sample_words[i] = values[i];

    count = read_hex({case_dir, "/frames.hex"}, values);
    frame_count = count;
    if (count < 2 || count > 4096)
      fail($sformatf("frames.hex has %0d lines", count));
    foreach (values[i])
      if (i < 4096)
        frame_bits[i] = values[i][3:0];

    foreach (table_files[t]) begin
      count = read_hex({case_dir, "/", table_files[t], ".hex"}, values);
      if (count == 256) begin
        table_present[t] = 1'b1;
        foreach (values[i])
          table_words[t][i] = values[i];
      end else if (t < 3 || count != -1) begin
        fail($sformatf("%s.hex has %0d lines", table_files[t], count));
      end
    end
    if (event_kind.size() == 0)
      fail("case.txt lists no events");
    plan_events();

    // the decision bits must follow from the other two under the case's own schedule
    foreach (event_kind[i])
      if (event_kind[i] == "trigger_start" || event_kind[i] == "trigger_stop")
        case_trigger_edges.push_back(event_cycle[i]);
    trigger_edges = case_trigger_edges;
    for (int frame = 2; frame < frame_count; frame++)
      if (decision_under_schedule(frame) != frame_bits[frame][2])
        fail($sformatf("frames.hex line %0d: decision bit does not follow from the eligible and fires bits", frame));
    trigger_edges.delete();
  endfunction

  // epoch helpers
  function automatic int cadence(int at);
    return ((at - 2) % POINTS + POINTS) % POINTS;
  endfunction

  function automatic int slot_cycle(int frame);
    return POINTS * frame + SLOT_OFFSET;
  endfunction

  function automatic int last_sample(int frame);
    return (POINTS / 2) * frame - POINTS / 2 - 1;
  endfunction

  function automatic int latest_slot(int at);
    return (at < SLOT_OFFSET) ? 0 : (at - SLOT_OFFSET) / POINTS;
  endfunction

  function automatic bit running(bit trigger_path, int at);
    int count = 0;
    if (trigger_path) begin
      foreach (trigger_edges[i])
        if (trigger_edges[i] <= at)
          count++;
    end else begin
      foreach (ddc_edges[i])
        if (ddc_edges[i] <= at)
          count++;
    end
    return count[0];
  endfunction

  function automatic bit running_throughout(bit trigger_path, int first, int last);
    if (!running(trigger_path, first))
      return 1'b0;
    if (trigger_path) begin
      foreach (trigger_edges[i])
        if (trigger_edges[i] > first && trigger_edges[i] <= last)
          return 1'b0;
    end else begin
      foreach (ddc_edges[i])
        if (ddc_edges[i] > first && ddc_edges[i] <= last)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int edges_between(bit trigger_path, int first, int last);
    int count = 0;
    if (trigger_path) begin
      foreach (trigger_edges[i])
        if (trigger_edges[i] > first && trigger_edges[i] <= last)
          count++;
    end else begin
      foreach (ddc_edges[i])
        if (ddc_edges[i] > first && ddc_edges[i] <= last)
          count++;
    end
    return count;
  endfunction

  bit frames_short_reported = 1'b0;

  function automatic bit schedule_follows_case(int at);
    int own = 0;
    int planned = 0;
    foreach (trigger_edges[i])
      if (trigger_edges[i] <= at)
        own++;
    foreach (case_trigger_edges[i])
      if (case_trigger_edges[i] <= at)
        planned++;
    if (own != planned)
      return 1'b0;
    for (int i = 0; i < own; i++)
      if (trigger_edges[i] != case_trigger_edges[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // eligible by the model, fires, and every sample of the frame written since the latest start
  function automatic bit decision_under_schedule(int frame);
    int first_write = 2 * (last_sample(frame) - POINTS + 1) + 15;
    return frame_bits[frame][1] && frame_bits[frame][0] && running_throughout(1'b1, first_write, slot_cycle(frame));
  endfunction

  function automatic bit expected_decision(int frame);
    if (frame < 2 || 2 * last_sample(frame) + 1 > stream_end)
      return 1'b0;
    if (frame >= frame_count) begin
      if (!frames_short_reported)
        fail($sformatf("frames.hex ends before frame %0d", frame));
      frames_short_reported = 1'b1;
      return 1'b0;
    end
    if (schedule_follows_case(slot_cycle(frame)))
      return frame_bits[frame][2];
    return decision_under_schedule(frame);
  endfunction

  function automatic int total_at(int which, int at);
    if (at < 0)
      return 0;
    if (which == 0) begin
      if (at > cycle + 1)
        at = cycle + 1;
      return invalid_total[at];
    end
    if (at > cycle - 1)
      at = cycle - 1;
    if (at < 0)
      return 0;
    return pulse_total[at];
  endfunction

  // adc stream, replayed from line 0 after every rst_n release
  always @(negedge clk) begin
    logic [24:0] word;
    int pair;
    if (!rst_n) begin
      adc_valid <= 1'b0;
      adc_data <= '0;
    end else begin
      word = (cycle < stream_end) ? adc_lines[cycle] : 25'h0;
      adc_valid <= word[24];
      adc_data <= word[23:0];
      pair = cycle + 1;
      if (pair < CYCLE_LIMIT) begin
        invalid_total[pair] = invalid_total[pair - 1] + ((running(1'b0, pair) && !word[24]) ? 1 : 0);
        offered_total[pair] = offered_total[pair - 1] + ((running(1'b0, pair) && word[24]) ? 1 : 0);
      end
    end
  end

  // xtrig_out against the decision slots
  int clk_reset_edges = 0;
  realtime clk_rise = 0.0;

  function automatic void check_xtrig();
    bit expected = 1'b0;
    if (cycle >= SLOT_OFFSET && (cycle - SLOT_OFFSET) % POINTS == 0)
      expected = expected_decision((cycle - SLOT_OFFSET) / POINTS);
    if (xtrig_out !== expected)
      fail($sformatf("xtrig_out is %b in cycle %0d, expected %b", xtrig_out, cycle, expected));
    if (cycle > 0 && cycle < CYCLE_LIMIT)
      pulse_total[cycle] = pulse_total[cycle - 1] + (xtrig_out === 1'b1 ? 1 : 0);
    if (xtrig_out === 1'b1)
      pulse_cycles.push_back(cycle);
    if (cycle >= CYCLE_LIMIT - 2)
      fail("epoch longer than the bench can track");
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      check_xtrig();
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    total_cycles++;
    clk_rise = $realtime;
    if (!rst_n) begin
      clk_reset_edges++;
      if (clk_reset_edges > 1 && xtrig_out !== 1'b0)
        fail("xtrig_out high during rst_n");
    end else begin
      clk_reset_edges = 0;
    end
  end

  // xtrig_out at rst_n assertion
  always @(negedge rst_n) begin
    #0.1;
    if (!rst_n && xtrig_out !== 1'b0)
      fail("xtrig_out still high 0.1 ns after rst_n fell");
  end

  // pkt_axis driver state
  logic pkt_accepted = 1'b0;
  logic [31:0] tx_words [$];
  bit tx_lasts [$];
  int tx_accepted = 0;
  bit tx_busy = 1'b0;
  bit tx_cut = 1'b0;
  int tx_gap_percent = 0;

  always @(posedge clk_acq)
    pkt_accepted <= pkt_axis_tvalid && pkt_axis_tready;

  // seg_axis_tready pattern
  int tready_mode = 0;
  int tready_force = -1;
  int tready_count = 0;

  always @(negedge clk_acq) begin
    if (tready_force >= 0) begin
      seg_axis_tready <= tready_force[0];
    end else if (tready_mode == 0) begin
      seg_axis_tready <= 1'b1;
    end else if (tready_count > 0) begin
      tready_count--;
    end else begin
      seg_axis_tready <= !seg_axis_tready;
      if (!seg_axis_tready)
        tready_count = (tready_mode == 1) ? 1 + random_below(24) : 20 + random_below(280);
      else
        tready_count = (tready_mode == 1) ? 1 + random_below(8) : 100 + random_below(1400);
    end
  end

  // expected register state
  bit model_ddc_enable;
  bit model_trigger_enable;
  bit model_auto_rearm;
  int model_pre;
  int model_post;
  int model_previous_pre;
  int model_previous_post;
  int model_trigger_control;
  bit [2:0] model_loaded;
  bit [2:0] model_incomplete;
  bit model_config_refused;
  bit model_after_reset;
  bit model_ddc_stop_abort;
  bit model_link_reset_abort;
  int model_dropped;
  int clear_cycle;
  int segments_at_clear;

  // capture spans for missed_decisions
  typedef struct {
    int possible_start;
    int certain_start;
    int certain_end;
    int possible_end;
    bit rearm;
  } armed_span;
  armed_span spans [$];
  bit span_open = 1'b0;
  bit span_closing = 1'b0;

  // segment and status parsing
  localparam int PARSE_IDLE = 0;
  localparam int PARSE_INFO = 1;
  localparam int PARSE_PAYLOAD = 2;
  localparam int PARSE_TRAILER = 3;
  localparam int PARSE_STATUS = 4;
  localparam int PARSE_SKIP = 5;

  int parse_state = PARSE_IDLE;
  bit packet_is_segment;
  int packet_epoch;
  int packet_sequence;
  int packet_length;
  int packet_header_cycle;
  int segment_frame;
  int segment_pre;
  int segment_post;
  int segment_point;
  int payload_done;
  int status_beat_count;
  logic [63:0] status_beats [3];
  int segment_sequence_expected = 0;
  int status_sequence_expected = 0;
  bit segment_sequence_slack = 1'b0;
  bit status_sequence_slack = 1'b0;
  bit abort_allowed = 1'b0;
  int aborted_packets = 0;
  int link_aborted_segments = 0;
  int complete_segments = 0;
  int complete_segments_all = 0;
  int last_beat_cycle = 0;
  int highest_sample_checked = -1;
  int last_segment_frame = -1;
  status_report status_log [$];
  int status_credit = 0;
  bit status_free = 1'b0;
  int status_free_seen = 0;
  int seg_reset_edges = 0;
  int acq_clk_reset_edges = 0;
  bit seg_hold = 1'b0;
  logic [63:0] seg_held_data;
  logic seg_held_last;
  int complete_segments_at_request = 0;
  int segment_frames_log [$];
  int segment_epochs_log [$];

  // trigger point chain
  bit point_chain = 1'b0;
  bit point_first_done = 1'b0;
  int point_lag = 0;
  int point_advance_low = 0;
  int point_advance_high = NEVER;

  function automatic bit window_allowed(int pre, int post);
    return (pre == model_pre && post == model_post) || (pre == model_previous_pre && post == model_previous_post);
  endfunction

  function automatic void segment_info(logic [63:0] data);
    int first;
    int last;
    int lag;
    int advance;

    segment_pre = data[11:0];
    segment_post = data[28:16];
    segment_point = data[43:32];
    if (data[15:12] != 0 || data[31:29] != 0 || data[63:44] != 0)
      fail($sformatf("segment beat 1 has reserved bits set: %h", data));
    if (packet_length != ceil_half(segment_pre + segment_post))
      fail($sformatf("segment length %0d for pre %0d post %0d", packet_length, segment_pre, segment_post));
    if (packet_epoch != epoch)
      return;

    if (!expected_decision(segment_frame))
      fail($sformatf("segment for frame %0d, which has no decision", segment_frame));
    if (segment_frame <= last_segment_frame)
      fail($sformatf("segment for frame %0d after frame %0d", segment_frame, last_segment_frame));
    last_segment_frame = segment_frame;
    accepted_frames.push_back(segment_frame);
    if (!window_allowed(segment_pre, segment_post))
      fail($sformatf("segment window pre %0d post %0d, register holds %0d %0d", segment_pre, segment_post, model_pre, model_post));

    // the whole window was written live within one run of the DDC
    first = 2 * (last_sample(segment_frame) - segment_pre) + 1;
    last = 2 * (last_sample(segment_frame) + max_of(segment_post, HISTORY_OFFSET) - 1) + 1;
    if (!running_throughout(1'b0, first, last))
      fail($sformatf("segment for frame %0d covers pairs %0d to %0d, not all live in one DDC run", segment_frame, first, last));

    // history address against the sample index
    lag = ((last_sample(segment_frame) - segment_point) % HISTORY_SAMPLES + HISTORY_SAMPLES) % HISTORY_SAMPLES;
    if (lag >= HISTORY_SAMPLES / 2)
      lag -= HISTORY_SAMPLES;
    if (point_chain) begin
      if (!point_first_done) begin
        if (lag != 0)
          fail($sformatf("first trigger point %0d for sample %0d", segment_point, last_sample(segment_frame)));
      end else if (point_advance_high - point_advance_low < HISTORY_SAMPLES - 64) begin
        advance = ((lag - point_lag) % HISTORY_SAMPLES + HISTORY_SAMPLES) % HISTORY_SAMPLES;
        if (advance < point_advance_low || advance > point_advance_high)
          fail($sformatf("trigger point %0d moved by %0d samples, expected %0d to %0d", segment_point, advance, point_advance_low, point_advance_high));
      end
    end
    point_lag = lag;
    point_first_done = 1'b1;
    point_chain = 1'b1;

    if (span_open && !spans[$].rearm) begin
      spans[$].certain_end = slot_cycle(segment_frame);
      span_closing = 1'b1;
    end
  endfunction

  function automatic void payload_beat(logic [63:0] data);
    int index;
    logic [31:0] low;
    logic [31:0] high;
    index = last_sample(segment_frame) - segment_pre + 2 * payload_done;
    if (index < 0 || index + 1 >= sample_count) begin
      fail($sformatf("segment for frame %0d reaches sample %0d outside the case data", segment_frame, index));
    end else begin
      low = sample_words[index];
      high = (2 * payload_done + 1 < segment_pre + segment_post) ? sample_words[index + 1] : 32'h0;
      if (data !== {high, low})
        fail($sformatf("segment frame %0d beat %0d is %h, expected %h (samples %0d, %0d)", segment_frame, payload_done, data, {high, low}, index, index + 1));
      if (index + 1 > highest_sample_checked)
        highest_sample_checked = index + 1;
    end
    payload_done++;
    if (payload_done == packet_length)
      parse_state = PARSE_TRAILER;
  endfunction

  function automatic void end_status();
    status_report report;
    report.sequence_number = packet_sequence;
    report.epoch = packet_epoch;
    report.header_cycle = packet_header_cycle;
    report.adc_invalid_pairs = status_beats[0][15:0];
    report.fired_decisions = status_beats[0][31:16];
    report.missed_decisions = status_beats[0][47:32];
    report.dropped_packets = status_beats[0][63:48];
    report.ddc_run = status_beats[1][0];
    report.trigger_run = status_beats[1][1];
    report.capture_state = status_beats[1][4:2];
    report.auto_rearm = status_beats[1][5];
    report.loaded = status_beats[1][8:6];
    report.incomplete = status_beats[1][11:9];
    report.config_refused = status_beats[1][12];
    report.after_reset = status_beats[1][13];
    report.ddc_stop_abort = status_beats[1][14];
    report.link_reset_abort = status_beats[1][15];
    report.segments_sent = status_beats[1][31:16];
    report.frame_number = status_beats[1][47:32];
    report.pre = status_beats[2][11:0];
    report.post = status_beats[2][28:16];
    report.trigger_control = status_beats[2][39:32];
    report.ddc_control = status_beats[2][40];
    report.segments_seen = complete_segments;
    if (status_beats[1][63:48] != 0)
      fail($sformatf("status beat 2 has reserved bits set: %h", status_beats[1]));
    if (status_beats[2][15:12] != 0 || status_beats[2][31:29] != 0 || status_beats[2][63:41] != 0)
      fail($sformatf("status beat 3 has reserved bits set: %h", status_beats[2]));
    if (report.capture_state > STATE_DRAIN)
      fail($sformatf("status capture state %0d", report.capture_state));
    status_log.push_back(report);
    if (verbose)
      $display("cycle %0d epoch %0d: status %0d invalid %0d fired %0d missed %0d dropped %0d run %b%b state %0d rearm %b loaded %b incomplete %b flags %b%b%b%b segments %0d frame %0d window %0d %0d control %0h %0h",
               cycle, packet_epoch, report.sequence_number, report.adc_invalid_pairs, report.fired_decisions, report.missed_decisions,
               report.dropped_packets, report.ddc_run, report.trigger_run, report.capture_state, report.auto_rearm, report.loaded,
               report.incomplete, report.config_refused, report.after_reset, report.ddc_stop_abort, report.link_reset_abort,
               report.segments_sent, report.frame_number, report.pre, report.post, report.trigger_control, report.ddc_control);
    if (status_free) begin
      status_free_seen++;
      if (!report.ddc_stop_abort)
        fail("status packet during the DDC stop without ddc_stop_abort");
    end else if (status_credit > 0) begin
      status_credit--;
    end else begin
      fail($sformatf("status packet %0d that nothing asked for", report.sequence_number));
    end
  endfunction

  function automatic void start_packet(logic [63:0] data, logic last);
    packet_epoch = epoch;
    packet_header_cycle = cycle;
    packet_sequence = data[31:16];
    packet_length = data[47:32];
    if (last) begin
      fail($sformatf("tlast on a header beat %h", data));
      return;
    end
    if (rst_n)
      abort_allowed = 1'b0;
    if (data[63:56] == 8'h01) begin
      packet_is_segment = 1'b1;
      segment_frame = data[15:0];
      if (data[55:48] != 0)
        fail($sformatf("segment header has reserved bits set: %h", data));
      if (packet_sequence != segment_sequence_expected && !(segment_sequence_slack && packet_sequence == (segment_sequence_expected + 1) % 65536))
        fail($sformatf("segment sequence %0d, expected %0d", packet_sequence, segment_sequence_expected));
      segment_sequence_expected = (packet_sequence + 1) % 65536;
      segment_sequence_slack = 1'b0;
      parse_state = PARSE_INFO;
    end else if (data[63:56] == 8'h02) begin
      packet_is_segment = 1'b0;
      if (data[55:48] != 0 || packet_length != 3 || data[15:0] != 0)
        fail($sformatf("status header %h", data));
      if (packet_sequence != status_sequence_expected && !(status_sequence_slack && packet_sequence == (status_sequence_expected + 1) % 65536))
        fail($sformatf("status sequence %0d, expected %0d", packet_sequence, status_sequence_expected));
      status_sequence_expected = (packet_sequence + 1) % 65536;
      status_sequence_slack = 1'b0;
      status_beat_count = 0;
      parse_state = PARSE_STATUS;
    end else begin
      fail($sformatf("unknown packet header %h", data));
      parse_state = PARSE_SKIP;
    end
  endfunction

  function automatic void end_packet();
    parse_state = PARSE_IDLE;
    if (!packet_is_segment) begin
      end_status();
      return;
    end
    complete_segments_all++;
    if (verbose)
      $display("cycle %0d epoch %0d: segment %0d frame %0d pre %0d post %0d point %0d", cycle, packet_epoch, packet_sequence, segment_frame, segment_pre, segment_post, segment_point);
    segment_frames_log.push_back(segment_frame);
    segment_epochs_log.push_back(packet_epoch);
    if (packet_epoch != epoch)
      return;
    complete_segments++;
    point_advance_low = max_of(0, packet_length / 2 - 2);
    point_advance_high = (cycle - slot_cycle(segment_frame) - 2 * max_of(0, segment_post - HISTORY_OFFSET)) / 2 + 8;
    if (span_closing) begin
      spans[$].possible_end = cycle;
      span_open = 1'b0;
      span_closing = 1'b0;
    end
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    last_beat_cycle = cycle;
    if (parse_state == PARSE_IDLE) begin
      start_packet(data, last);
      return;
    end
    if (parse_state == PARSE_SKIP) begin
      if (last)
        parse_state = PARSE_IDLE;
      return;
    end
    if (last && !data[0]) begin
      if (data !== 64'h7F00_FFFF_FFFF_0000)
        fail($sformatf("malformed aborted trailer %h", data));
      if (!abort_allowed)
        fail("aborted trailer without a clk reset");
      aborted_packets++;
      if (verbose)
        $display("cycle %0d epoch %0d: aborted trailer after %0d payload beats", cycle, epoch, payload_done);
      abort_allowed = 1'b0;
      parse_state = PARSE_IDLE;
      return;
    end
    if (last) begin
      if (parse_state != PARSE_TRAILER) begin
        fail($sformatf("tlast on beat %h before the end of the packet", data));
        parse_state = PARSE_IDLE;
        return;
      end
      if (data !== {8'h7F, 8'h00, packet_length[15:0], packet_sequence[15:0], 16'h0001})
        fail($sformatf("trailer %h, expected length %0d sequence %0d", data, packet_length, packet_sequence));
      end_packet();
      return;
    end
    case (parse_state)
      PARSE_INFO: begin
        segment_info(data);
        payload_done = 0;
        parse_state = (packet_length > 0) ? PARSE_PAYLOAD : PARSE_TRAILER;
      end
      PARSE_PAYLOAD: payload_beat(data);
      PARSE_STATUS: begin
        status_beats[status_beat_count] = data;
        status_beat_count++;
        if (status_beat_count == 3)
          parse_state = PARSE_TRAILER;
      end
      default: begin
        fail($sformatf("beat %h without tlast where the trailer belongs", data));
        parse_state = PARSE_SKIP;
      end
    endcase
  endfunction

  always @(posedge clk_acq) begin
    if (!rst_acq_n) begin
      seg_reset_edges++;
      if (seg_reset_edges > 1 && seg_axis_tvalid !== 1'b0)
        fail("seg_axis_tvalid high during rst_acq_n");
      if (seg_reset_edges > 1 && pkt_axis_tready !== 1'b0)
        fail("pkt_axis_tready high during rst_acq_n");
      seg_hold = 1'b0;
      if (parse_state != PARSE_IDLE) begin
        if (packet_is_segment && parse_state != PARSE_SKIP) begin
          link_aborted_segments++;
          segment_sequence_expected = packet_sequence;
        end else if (parse_state != PARSE_SKIP) begin
          status_sequence_expected = packet_sequence;
        end
        parse_state = PARSE_IDLE;
      end
    end else begin
      seg_reset_edges = 0;
      if (!rst_n)
        acq_clk_reset_edges++;
      else
        acq_clk_reset_edges = 0;
      if (acq_clk_reset_edges > 3 && pkt_axis_tready !== 1'b0)
        fail("pkt_axis_tready high during rst_n");
      if (seg_hold && (seg_axis_tvalid !== 1'b1 || seg_axis_tdata !== seg_held_data || seg_axis_tlast !== seg_held_last))
        fail("seg_axis beat changed before it was accepted");
      if (seg_axis_tvalid === 1'b1 && seg_axis_tready)
        take_beat(seg_axis_tdata, seg_axis_tlast);
      seg_hold = (seg_axis_tvalid === 1'b1) && !seg_axis_tready;
      seg_held_data = seg_axis_tdata;
      seg_held_last = seg_axis_tlast;
    end
  end

  // epochs
  function automatic void reset_model();
    model_ddc_enable = 1'b0;
    model_trigger_enable = 1'b0;
    model_auto_rearm = 1'b0;
    model_pre = 0;
    model_post = 0;
    model_previous_pre = 0;
    model_previous_post = 0;
    model_trigger_control = 0;
    model_loaded = '0;
    model_incomplete = '0;
    model_config_refused = 1'b0;
    model_after_reset = 1'b1;
    model_ddc_stop_abort = 1'b0;
    model_link_reset_abort = 1'b0;
    model_dropped = 0;
    clear_cycle = -1;
    segments_at_clear = 0;
  endfunction

  // the stream stops after the last pair of the last sample in samples.hex, so later frames cannot decide
  function automatic void begin_epoch();
    epoch++;
    stream_end = 2 * sample_count;
    ddc_edges.delete();
    trigger_edges.delete();
    pulse_cycles.delete();
    accepted_frames.delete();
    spans.delete();
    span_open = 1'b0;
    span_closing = 1'b0;
    ddc_stops_while_armed = 0;
    disarms_while_armed = 0;
    invalid_total[0] = 0;
    offered_total[0] = 0;
    pulse_total[0] = 0;
    reset_model();
    segment_sequence_expected = 0;
    status_sequence_expected = 0;
    segment_sequence_slack = 1'b0;
    status_sequence_slack = 1'b0;
    complete_segments = 0;
    last_segment_frame = -1;
    last_beat_cycle = 0;
    link_aborted_segments = 0;
    point_chain = 1'b1;
    point_first_done = 1'b0;
    point_advance_low = 0;
    point_advance_high = NEVER;
    status_credit++;
  endfunction

  task automatic release_clk_reset();
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    begin_epoch();
  endtask

  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    rst_acq_n = 1'b0;
    repeat (8)
      @(posedge clk_acq);
    #(acq_period * 0.4);
    rst_acq_n = 1'b1;
    repeat (6)
      @(posedge clk);
    release_clk_reset();
  endtask

  // rst_n alone, asserted between clock edges
  task automatic clk_reset_pulse(int length, bit in_pulse = 1'b0);
    int aborted_before;
    bit was_inside;
    int tries = 0;
    @(posedge clk_acq);
    #(acq_period * 0.3);

    // With in_pulse, rst_n falls while xtrig_out is high and more than 3 ns
    // before the next clk edge, so a reset that waits for clk shows at the port.
    while (in_pulse && !(xtrig_out === 1'b1 && $realtime - clk_rise > 0.1 && $realtime - clk_rise < clk_period * 0.6)) begin
      if (++tries > 2000) begin
        fail("no xtrig_out pulse to assert rst_n in");
        break;
      end
      @(posedge clk_acq);
      #(acq_period * 0.3);
    end

    was_inside = (parse_state != PARSE_IDLE);
    aborted_before = aborted_packets;
    rst_n = 1'b0;
    abort_allowed = 1'b1;
    tready_force = 1;
    repeat (length)
      @(posedge clk_acq);
    if (was_inside && aborted_packets == aborted_before)
      fail("segment packet cut by rst_n was not closed by an aborted trailer");
    if (parse_state != PARSE_IDLE)
      fail("packet still open at the end of rst_n");
    release_clk_reset();
  endtask

  // rst_acq_n alone
  task automatic acq_reset_assert();
    @(posedge clk_acq);
    #(acq_period * 0.3);
    rst_acq_n = 1'b0;
    pkt_axis_tvalid = 1'b0;
    segment_sequence_slack = 1'b1;
    status_sequence_slack = 1'b1;
    point_chain = 1'b0;
    if (span_open && !spans[$].rearm) begin
      spans[$].certain_end = cycle;
      spans[$].possible_end = cycle + 64;
      span_open = 1'b0;
      span_closing = 1'b0;
    end
  endtask

  task automatic acq_reset_release(int length);
    tready_force = 1;
    repeat (length)
      @(posedge clk_acq);
    #(acq_period * 0.4);
    rst_acq_n = 1'b1;
    status_credit++;
  endtask

  // outcome of packets, predicted when they are sent
  function automatic void refuse_write();
    model_config_refused = 1'b1;
    model_dropped++;
  endfunction

  function automatic void set_enable(bit trigger_path, bit value);
    int edge_cycle;
    if (trigger_path ? (model_trigger_enable == value) : (model_ddc_enable == value))
      return;
    if (cadence(cycle) > POINTS / 8)
      fail($sformatf("enable write sent at cadence %0d", cadence(cycle)));
    edge_cycle = cycle - cadence(cycle) + POINTS;
    if (trigger_path) begin
      model_trigger_enable = value;
      trigger_edges.push_back(edge_cycle);
    end else begin
      model_ddc_enable = value;
      ddc_edges.push_back(edge_cycle);
      if (!value && span_open) begin
        ddc_stops_while_armed++;
        model_ddc_stop_abort = 1'b1;
      end
    end
  endfunction

  function automatic void predict_register(int address, logic [31:0] value);
    case (address)
      DDC_CONTROL: begin
        if (value[0] && !model_loaded[TABLE_NCO])
          refuse_write();
        else
          set_enable(1'b0, value[0]);
      end
      NCO_INCREMENT: ;
      TRIGGER_CONTROL: begin
        if (value[0] && !(model_loaded[TABLE_WINDOW] && model_loaded[TABLE_MASK])) begin
          refuse_write();
        end else begin
          set_enable(1'b1, value[0]);
          model_trigger_control = value[0];
        end
      end
      CAPTURE_WINDOW: begin
        if (window_legal(value[11:0], value[28:16])) begin
          model_previous_pre = model_pre;
          model_previous_post = model_post;
          model_pre = value[11:0];
          model_post = value[28:16];
        end else begin
          refuse_write();
        end
      end
      CAPTURE_CONTROL: model_auto_rearm = value[0];
      CLEAR: begin
        if (value[0]) begin
          model_config_refused = 1'b0;
          model_after_reset = 1'b0;
          model_ddc_stop_abort = 1'b0;
          model_link_reset_abort = 1'b0;
          model_dropped = 0;
          clear_cycle = cycle;
          segments_at_clear = complete_segments;
        end
      end
      default: model_dropped++;
    endcase
  endfunction

  // a table load; tlast_at counts data words (0 puts tlast on the header)
  bit table_accepted;
  int table_epoch;

  function automatic void prepare_table(int select, int start, int count, int tlast_at, int source, logic [31:0] upper, bit garbage);
    bit run_now;
    bit run_later;
    logic [31:0] word;

    tx_words = '{table_header(select, count, start)};
    tx_lasts = '{tlast_at == 0};
    for (int i = 0; i < tlast_at; i++) begin
      word = table_words[source][(start + i) % 256];
      if (select != TABLE_NCO)
        word = (word & 32'h0000_ffff) | upper;
      if (garbage)
        word = (select == TABLE_MASK) ? 32'h0000_ffff : 32'h0;
      if (i == tlast_at - 1 && upper != 0)
        word = (word & 32'h0000_ffff) | 32'h3000_0000;
      tx_words.push_back(word);
      tx_lasts.push_back(i == tlast_at - 1);
    end

    run_now = running(select != TABLE_NCO, cycle);
    run_later = running(select != TABLE_NCO, cycle + 64);
    if (run_now != run_later)
      fail("table load sent within 64 cycles of a run change");
    table_accepted = (select == TABLE_NCO) ? (!model_ddc_enable && !run_now) : (!model_trigger_enable && !run_now);
    table_epoch = epoch;
    if (select == 3 || count == 0 || !table_accepted)
      model_dropped++;
  endfunction

  function automatic void finish_table(int select, int start, int count, int tlast_at);
    if (tx_cut || epoch != table_epoch || select == 3 || count == 0 || !table_accepted)
      return;
    if (tlast_at == count) begin
      if (count == 256 && start == 0) begin
        model_loaded[select] = 1'b1;
        model_incomplete[select] = 1'b0;
      end
    end else begin
      model_loaded[select] = 1'b0;
      model_incomplete[select] = 1'b1;
    end
  endfunction

  function automatic void note_arm();
    if (!span_open) begin
      spans.push_back('{cycle, cycle + 64, NEVER, NEVER, model_auto_rearm});
      span_open = 1'b1;
      span_closing = 1'b0;
    end
  endfunction

  function automatic void note_disarm();
    if (span_open) begin
      disarms_while_armed++;
      if (spans[$].certain_end > cycle)
        spans[$].certain_end = cycle;
      span_open = 1'b0;
      span_closing = 1'b0;
    end
  endfunction

  // status checks
  localparam int CHECK_STATE = 1;
  localparam int CHECK_MISSED = 2;
  localparam int SKIP_WINDOW = 4;
  localparam int SKIP_TABLES = 8;
  localparam int SKIP_COUNTERS = 16;

  function automatic void missed_bounds(output int low, output int high);
    int frame;
    bit certain;
    bit possible;
    bit is_accepted;
    low = 0;
    high = 0;
    foreach (pulse_cycles[p]) begin
      frame = (pulse_cycles[p] - SLOT_OFFSET) / POINTS;
      is_accepted = 1'b0;
      foreach (accepted_frames[a])
        if (accepted_frames[a] == frame)
          is_accepted = 1'b1;
      if (is_accepted || pulse_cycles[p] <= clear_cycle)
        continue;
      certain = 1'b0;
      possible = 1'b0;
      foreach (spans[s]) begin
        if (pulse_cycles[p] > spans[s].certain_start && pulse_cycles[p] < spans[s].certain_end)
          certain = 1'b1;
        if (pulse_cycles[p] >= spans[s].possible_start && pulse_cycles[p] <= spans[s].possible_end)
          possible = 1'b1;
      end
      if (certain && pulse_cycles[p] > clear_cycle + 64)
        low++;
      if (certain || possible)
        high++;
    end
    // a capture cut by a DDC stop, a link reset or a disarm in post accepted a decision without a segment
    low = max_of(0, low - ddc_stops_while_armed - link_aborted_segments - disarms_while_armed);
  endfunction

  function automatic void check_status(status_report report, int request_cycle, int flags, int state = -1);
    int first = request_cycle;
    int last = report.header_cycle;
    int low;
    int high;
    int clear_low;
    int clear_high;

    if (report.epoch != epoch) begin
      fail("status packet from an earlier epoch");
      return;
    end

    // counters
    clear_low = (clear_cycle < 0) ? -1 : clear_cycle + 64;
    clear_high = clear_cycle;
    if (!(flags & SKIP_COUNTERS)) begin
      expect_range("adc_invalid_pairs", report.adc_invalid_pairs,
                   total_at(0, first) - total_at(0, clear_low), total_at(0, last) - total_at(0, clear_high));
      expect_range("fired_decisions", report.fired_decisions,
                   total_at(1, first - 4) - total_at(1, clear_low), total_at(1, last) - total_at(1, clear_high));
    end
    expect_equal("dropped_packets", report.dropped_packets, (model_dropped > 65535) ? 65535 : model_dropped);
    if (flags & CHECK_MISSED) begin
      missed_bounds(low, high);
      expect_range("missed_decisions", report.missed_decisions, low, high);
    end

    // flags and state
    if (edges_between(1'b0, first - 8, last) == 0)
      expect_equal("ddc_run", report.ddc_run, running(1'b0, last));
    if (edges_between(1'b1, first - 8, last) == 0)
      expect_equal("trigger_run", report.trigger_run, running(1'b1, last));
    if (flags & CHECK_STATE)
      expect_equal("capture state", report.capture_state, state);
    expect_equal("auto_rearm", report.auto_rearm, model_auto_rearm);
    if (!(flags & SKIP_TABLES)) begin
      expect_equal("loaded flags", report.loaded, model_loaded);
      expect_equal("incomplete flags", report.incomplete, model_incomplete);
    end
    expect_equal("config_refused", report.config_refused, model_config_refused);
    expect_equal("after_reset", report.after_reset, model_after_reset);
    expect_equal("ddc_stop_abort", report.ddc_stop_abort, model_ddc_stop_abort);
    expect_equal("link_reset_abort", report.link_reset_abort, model_link_reset_abort);
    expect_range("segments sent", report.segments_sent, complete_segments_at_request - segments_at_clear,
                 report.segments_seen + link_aborted_segments - segments_at_clear);
    expect_range("frame number", report.frame_number, latest_slot(first), latest_slot(last));

    // registers
    if (!(flags & SKIP_WINDOW)) begin
      expect_equal("pre register", report.pre, model_pre);
      expect_equal("post register", report.post, model_post);
    end
    expect_equal("TRIGGER_CONTROL", report.trigger_control, model_trigger_control);
    expect_equal("DDC_CONTROL", report.ddc_control, model_ddc_enable);
  endfunction

  // the status packet that follows a reset release
  function automatic void check_reset_fields(status_report report);
    if (report.epoch != epoch)
      fail("status after the reset belongs to an earlier epoch");
    expect_equal("status sequence after reset", report.sequence_number, 0);
    expect_equal("capture state after reset", report.capture_state, STATE_IDLE);
    expect_equal("segments after reset", report.segments_sent, 0);
    expect_equal("adc_invalid_pairs after reset", report.adc_invalid_pairs, 0);
    expect_equal("fired_decisions after reset", report.fired_decisions, 0);
    expect_equal("missed_decisions after reset", report.missed_decisions, 0);
    expect_equal("dropped_packets after reset", report.dropped_packets, 0);
    expect_equal("ddc_run after reset", report.ddc_run, 0);
    expect_equal("trigger_run after reset", report.trigger_run, 0);
    expect_equal("auto_rearm after reset", report.auto_rearm, 0);
    expect_equal("loaded flags after reset", report.loaded, 0);
    expect_equal("incomplete flags after reset", report.incomplete, 0);
    expect_equal("config_refused after reset", report.config_refused, 0);
    expect_equal("after_reset after reset", report.after_reset, 1);
    expect_equal("ddc_stop_abort after reset", report.ddc_stop_abort, 0);
    expect_equal("link_reset_abort after reset", report.link_reset_abort, 0);
    expect_range("frame number after reset", report.frame_number, 0, latest_slot(report.header_cycle));
    expect_equal("pre after reset", report.pre, 0);
    expect_equal("post after reset", report.post, 0);
    expect_equal("TRIGGER_CONTROL after reset", report.trigger_control, 0);
    expect_equal("DDC_CONTROL after reset", report.ddc_control, 0);
  endfunction

  // one status packet is checked at a time, when it arrives
  bit check_pending = 1'b0;
  int check_index = 0;
  bit check_after_reset = 1'b0;
  int check_flags = 0;
  int check_state = -1;
  int check_from = 0;

  function automatic void expect_status(bit after_reset, int flags, int state, int from);
    if (check_pending)
      fail("an expected status packet did not arrive");
    check_pending = 1'b1;
    check_index = status_log.size();
    check_after_reset = after_reset;
    check_flags = flags;
    check_state = state;
    check_from = from;
  endfunction

  function automatic void expect_reset_status();
    expect_status(1'b1, 0, -1, 0);
  endfunction

  initial forever begin
    wait (check_pending && status_log.size() > check_index);
    if (check_after_reset)
      check_reset_fields(status_log[check_index]);
    else
      check_status(status_log[check_index], check_from, check_flags, check_state);
    check_pending = 1'b0;
  end

  task automatic wait_checked();
    int limit = total_cycles + 20000;
    while (check_pending) begin
      @(negedge clk);
      if (total_cycles > limit) begin
        fail("timeout waiting for a status packet");
        check_pending = 1'b0;
      end
    end
  endtask

  // packet commands, run one at a time by the pkt_axis driver
  localparam int COMMAND_REGISTER = 0;
  localparam int COMMAND_TABLE = 1;
  localparam int COMMAND_ARM = 2;
  localparam int COMMAND_DISARM = 3;
  localparam int COMMAND_RAW = 4;
  localparam int COMMAND_STATUS = 5;

  int command_kind = 0;
  int command_arguments [7];
  logic [31:0] command_words [$];
  bit command_immediate = 1'b0;
  int command_requests = 0;
  int command_done = 0;

  task automatic command(int kind, int a0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0, int a5 = 0, int a6 = 0, bit immediate = 1'b0);
    command_kind = kind;
    command_arguments = '{a0, a1, a2, a3, a4, a5, a6};
    command_immediate = immediate;
    tx_busy = 1'b1;
    command_requests++;
    wait (command_done == command_requests);
  endtask

  initial forever begin
    wait (command_requests != command_done);
    tx_lasts.delete();
    case (command_kind)
      COMMAND_REGISTER: begin
        predict_register(command_arguments[0], command_arguments[1]);
        tx_words = '{register_header(command_arguments[0]), command_arguments[1]};
      end
      COMMAND_TABLE: begin
        prepare_table(command_arguments[0], command_arguments[1], command_arguments[2], command_arguments[3],
                      command_arguments[4], command_arguments[5], command_arguments[6][0]);
      end
      COMMAND_ARM: begin
        note_arm();
        tx_words = '{ARM_WORD};
      end
      COMMAND_DISARM: begin
        note_disarm();
        tx_words = '{DISARM_WORD};
      end
      COMMAND_RAW: begin
        tx_words = command_words;
        if (command_arguments[0] != 0)
          model_dropped++;
      end
      default: begin
        if (status_credit != 0)
          fail("status request while another status packet is due");
        status_credit = 1;
        complete_segments_at_request = complete_segments;
        expect_status(1'b0, command_arguments[0], command_arguments[1], cycle);
        tx_words = '{STATUS_WORD};
      end
    endcase
    if (tx_lasts.size() == 0)
      foreach (tx_words[i])
        tx_lasts.push_back(i == tx_words.size() - 1);
    if (verbose)
      $display("cycle %0d epoch %0d: command %0d (%0d, %0h), %0d words", cycle, epoch, command_kind, command_arguments[0], command_arguments[1], tx_words.size());

    tx_accepted = 0;
    tx_cut = 1'b0;
    if (!command_immediate)
      @(negedge clk_acq);
    while (tx_accepted < tx_words.size()) begin
      if (!rst_acq_n) begin
        tx_cut = 1'b1;
        break;
      end
      pkt_axis_tvalid = 1'b1;
      pkt_axis_tdata = tx_words[tx_accepted];
      pkt_axis_tlast = tx_lasts[tx_accepted];
      @(negedge clk_acq);
      while (!pkt_accepted && rst_acq_n)
        @(negedge clk_acq);
      if (!rst_acq_n) begin
        tx_cut = 1'b1;
        break;
      end
      tx_accepted++;
      if (tx_gap_percent > 0 && tx_accepted < tx_words.size() && random_below(100) < tx_gap_percent) begin
        pkt_axis_tvalid = 1'b0;
        repeat (1 + random_below(4))
          @(negedge clk_acq);
      end
    end
    pkt_axis_tvalid = 1'b0;
    pkt_axis_tlast = 1'b0;
    tx_busy = 1'b0;

    if (command_kind == COMMAND_TABLE)
      finish_table(command_arguments[0], command_arguments[1], command_arguments[2], command_arguments[3]);
    if (command_kind == COMMAND_STATUS)
      wait_checked();
    command_done = command_requests;
  end

  task automatic write_register(int address, logic [31:0] value, bit immediate = 1'b0);
    command(COMMAND_REGISTER, address, value, 0, 0, 0, 0, 0, immediate);
  endtask

  task automatic send_table(int select, int start, int count, int tlast_at, int source, logic [31:0] upper = 32'h0, bit immediate = 1'b0, bit garbage = 1'b0);
    command(COMMAND_TABLE, select, start, count, tlast_at, source, upper, garbage, immediate);
  endtask

  task automatic send_arm();
    command(COMMAND_ARM, 0);
  endtask

  task automatic send_disarm();
    command(COMMAND_DISARM, 0);
  endtask

  task automatic send_raw(logic [31:0] words [$], bit counts_as_dropped);
    command_words = words;
    command(COMMAND_RAW, counts_as_dropped);
  endtask

  task automatic request_status(int flags = 0, int state = -1);
    command(COMMAND_STATUS, flags, state);
  endtask

  // waiting
  task automatic at_cycle(int target, int slack = -1);
    if (slack >= 0 && cycle > target + slack)
      fail($sformatf("schedule overrun: wanted cycle %0d", target));
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic int next_cadence(int value);
    int target = cycle - cadence(cycle) + value;
    if (target < cycle)
      target += POINTS;
    return target;
  endfunction

  task automatic wait_segments(int count, int timeout);
    int limit = total_cycles + timeout;
    while (complete_segments < count) begin
      @(negedge clk);
      if (total_cycles > limit) begin
        fail($sformatf("timeout waiting for %0d segments, have %0d", count, complete_segments));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int idle);
    int limit = total_cycles + 40000;
    while (parse_state != PARSE_IDLE || cycle - last_beat_cycle < idle || cycle < idle) begin
      @(negedge clk);
      if (total_cycles > limit) begin
        fail("timeout waiting for seg_axis to go quiet");
        return;
      end
    end
  endtask

  task automatic wait_payload(int done, int remaining);
    int limit = total_cycles + 20000;
    while (!(parse_state == PARSE_PAYLOAD && payload_done >= done && packet_length - payload_done >= remaining)) begin
      @(negedge clk_acq);
      if (total_cycles > limit) begin
        fail("timeout waiting for a segment payload");
        return;
      end
    end
  endtask

  // case events
  int event_index = 0;

  int event_send [$];

  function automatic int latest_event(string kind, int limit);
    int found = -1;
    foreach (event_kind[i])
      if (event_kind[i] == kind && event_cycle[i] <= limit)
        found = event_cycle[i];
    return found;
  endfunction

  // enabling writes start 2 cycles after the grid cycle before the event, reloads 8 cycles into the stop
  function automatic void plan_events();
    int grid;
    int stop;
    foreach (event_kind[i]) begin
      grid = event_cycle[i];
      case (event_kind[i])
        "arm": event_send.push_back(grid + 8);
        "load_mask2", "load_window2": begin
          stop = latest_event("trigger_stop", grid);
          event_send.push_back(((stop < 0) ? grid : stop) + 8);
        end
        "load_nco2": begin
          stop = latest_event("ddc_stop", grid);
          event_send.push_back(((stop < 0) ? grid : stop) + 8);
        end
        default: event_send.push_back(grid - POINTS + 2);
      endcase
    end
  endfunction

  task automatic enable_write(int address, logic [31:0] value, int grid);
    int edges_before = (address == DDC_CONTROL) ? ddc_edges.size() : trigger_edges.size();
    at_cycle(grid - POINTS + 2, 8);
    write_register(address, value);
    if (address == DDC_CONTROL && ddc_edges.size() != edges_before && ddc_edges[$] != grid)
      fail($sformatf("DDC change lands at cycle %0d, case wants %0d", ddc_edges[$], grid));
    if (address == TRIGGER_CONTROL && trigger_edges.size() != edges_before && trigger_edges[$] != grid)
      fail($sformatf("trigger change lands at cycle %0d, case wants %0d", trigger_edges[$], grid));
  endtask

  task automatic perform_event(int index, bit skip_arm);
    int grid = event_cycle[index];
    int source;
    case (event_kind[index])
      "ddc_start": begin
        // the increment follows the enable in the same grid period, so a start
        // that latched it a period early would take the old value
        enable_write(DDC_CONTROL, 1, grid);
        write_register(NCO_INCREMENT, nco_increment_value[31:0]);
        if (cadence(cycle) > POINTS / 8)
          fail($sformatf("NCO_INCREMENT write for the start at %0d ends at cadence %0d", grid, cadence(cycle)));
      end
      "ddc_stop": begin
        enable_write(DDC_CONTROL, 0, grid);
        if (model_ddc_stop_abort)
          fork
            ddc_stop_window(grid);
          join_none
      end
      "trigger_start": enable_write(TRIGGER_CONTROL, 1, grid);
      "trigger_stop": enable_write(TRIGGER_CONTROL, 0, grid);
      "arm": begin
        if (!skip_arm) begin
          at_cycle(event_send[index], 40);
          send_arm();
        end
      end
      "load_mask2", "load_window2", "load_nco2": begin
        source = (event_kind[index] == "load_mask2") ? SOURCE_MASK2 : (event_kind[index] == "load_window2") ? SOURCE_WINDOW2 : SOURCE_NCO2;
        if (!table_present[source])
          fail({event_kind[index], " without its table file"});
        at_cycle(event_send[index]);
        send_table(source - 3, 0, 256, 256, source);
      end
    endcase
  endtask

  task automatic run_events(int until_send, bit skip_arm = 1'b0);
    while (event_index < event_kind.size() && event_send[event_index] <= until_send) begin
      perform_event(event_index, skip_arm);
      event_index++;
    end
  endtask

  // a DDC stop that aborts a capture may queue a status packet at every later non-live write
  task automatic ddc_stop_window(int grid);
    int restart;
    int seen;
    int this_epoch = epoch;
    at_cycle(grid);
    seen = status_free_seen;
    status_free = 1'b1;
    restart = NEVER;
    while (cycle < restart + 1000) begin
      @(negedge clk);
      if (model_ddc_enable && restart == NEVER)
        restart = ddc_edges[$];
      if (epoch != this_epoch || cycle > grid + 20000)
        break;
    end
    status_free = 1'b0;
    if (status_free_seen == seen)
      fail("no status packet after the DDC stop aborted the capture");
  endtask

  task automatic setup_case(bit immediate = 1'b0);
    send_table(TABLE_NCO, 0, 256, 256, TABLE_NCO, 32'h0, immediate);
    send_table(TABLE_WINDOW, 0, 256, 256, TABLE_WINDOW);
    send_table(TABLE_MASK, 0, 256, 256, TABLE_MASK);
    write_register(CAPTURE_WINDOW, window_word(case_pre, case_post));
    write_register(CAPTURE_CONTROL, case_auto_rearm);
  endtask

  task automatic start_case();
    power_up();
    expect_reset_status();
    setup_case(1'b1);
  endtask

  // end of a run
  task automatic finish_run(bit truncate, int minimum_segments);
    int stop_send;

    // disarm before a capture could need samples past the stream
    if (span_open) begin
      at_cycle(stream_end + 100 - 2 * max_of(model_post, HISTORY_OFFSET));
      send_disarm();
    end
    if (truncate && cycle < stream_end)
      stream_end = cycle;
    at_cycle(stream_end + POINTS + 104);
    tready_mode = 0;
    tready_force = -1;
    wait_quiet(600);
    if (model_ddc_enable) begin
      stop_send = next_cadence(2);
      at_cycle(stop_send);
      write_register(DDC_CONTROL, 0);
      at_cycle(ddc_edges[$] + 32);
    end
    wait_cycles(64);
    request_status(CHECK_STATE | CHECK_MISSED, STATE_IDLE);
    if (complete_segments_all < minimum_segments)
      fail($sformatf("%0d complete segments, at least %0d expected", complete_segments_all, minimum_segments));
  endtask

  // figures
  function automatic void print_throughput();
    int first_pair;
    int last_pair;
    real rate;
    if (ddc_edges.size() == 0 || highest_sample_checked < 0) begin
      fail("no checked samples to measure throughput");
      return;
    end
    first_pair = ddc_edges[0];
    last_pair = 2 * highest_sample_checked + 1;
    if (last_pair <= first_pair) begin
      fail("throughput span is empty");
      return;
    end
    rate = 2.0 * real'(offered_total[last_pair] - offered_total[first_pair - 1]) / real'(last_pair - first_pair + 1);
    $display("FIGURE adc_samples_per_clock %0.3f", rate);
  endfunction

  function automatic void print_decision_interval();
    int interval = 0;
    if (pulse_cycles.size() < 2) begin
      fail("fewer than two decisions to measure the decision interval");
      return;
    end
    for (int i = 1; i < pulse_cycles.size(); i++)
      interval = gcd(pulse_cycles[i] - pulse_cycles[i - 1], interval);
    $display("FIGURE decision_interval_cycles %0d", interval);
  endfunction

  // latency from the end pair of each captured frame to its pulse
  function automatic void print_segment_latency();
    int worst = -1;
    int nearest;
    foreach (segment_frames_log[s]) begin
      if (segment_epochs_log[s] != epoch)
        continue;
      nearest = -1;
      foreach (pulse_cycles[p])
        if (nearest < 0 || (pulse_cycles[p] - slot_cycle(segment_frames_log[s])) ** 2 < (nearest - slot_cycle(segment_frames_log[s])) ** 2)
          nearest = pulse_cycles[p];
      if (nearest >= 0 && nearest - (2 * last_sample(segment_frames_log[s]) + 1) > worst)
        worst = nearest - (2 * last_sample(segment_frames_log[s]) + 1);
    end
    if (worst < 0)
      fail("no captured decision to measure the trigger latency");
    else
      $display("FIGURE trigger_latency_cycles %0d", worst);
  endfunction

  // latency from each burst in the adc stream to the first pulse after it
  function automatic void print_burst_latency();
    int burst_end = -1;
    int quiet = 0;
    int worst = -1;
    int sample;
    int frame_end;
    int matched = 0;
    int x0;
    int x1;
    for (int line = 0; line <= adc_count; line++) begin
      bit loud = 1'b0;
      if (line < adc_count) begin
        x0 = adc_lines[line][11:0];
        x1 = adc_lines[line][23:12];
        loud = (x0 > 2048 + 512 || x0 < 2048 - 512 || x1 > 2048 + 512 || x1 < 2048 - 512);
      end
      if (loud) begin
        burst_end = line + 1;
        quiet = 0;
      end else if (burst_end > 0) begin
        quiet++;
      end
      if (burst_end > 0 && quiet == 64) begin
        sample = burst_end / 2;
        frame_end = POINTS * (sample / (POINTS / 2)) + POINTS - 1;
        foreach (pulse_cycles[p])
          if (pulse_cycles[p] > burst_end) begin
            if (pulse_cycles[p] - frame_end > worst)
              worst = pulse_cycles[p] - frame_end;
            matched++;
            break;
          end
        burst_end = -1;
      end
    end
    if (matched == 0) begin
      fail("no burst followed by a decision");
      return;
    end
    $display("FIGURE trigger_latency_cycles %0d", worst);
  endfunction

  // runs
  task automatic run_standard();
    start_case();
    run_events(NEVER);
    finish_run(1'b0, expect_segments_min);
  endtask

  task automatic run_window_edges();
    int windows [4][2] = '{'{0, 1}, '{0, 0}, '{4096 - HISTORY_OFFSET, HISTORY_OFFSET}, '{0, 4096}};
    int refused [4][2] = '{'{4000, 200}, '{4097 - HISTORY_OFFSET, 0}, '{1, 4096}, '{0, 4097}};
    start_case();
    run_events(NEVER, 1'b1);
    at_cycle(event_cycle[event_kind.size() - 1] + 600);
    foreach (windows[w]) begin
      if (windows[w][0] != model_pre || windows[w][1] != model_post)
        write_register(CAPTURE_WINDOW, window_word(windows[w][0], windows[w][1]));
      send_arm();
      wait_segments(w + 1, 30000);
      wait_cycles(100);
    end
    foreach (refused[r])
      write_register(CAPTURE_WINDOW, window_word(refused[r][0], refused[r][1]));
    wait_cycles(64);
    request_status(CHECK_STATE, STATE_IDLE);
    finish_run(1'b1, 4);
  endtask

  task automatic run_gate_off();
    int restart;
    int quiet_segments;
    start_case();
    run_events(NEVER);
    wait_segments(2, 20000);

    // trigger off with the capture armed and frames firing every slot
    at_cycle(next_cadence(2));
    write_register(TRIGGER_CONTROL, 32'h30);
    at_cycle(trigger_edges[$] + 600);
    send_disarm();
    wait_quiet(400);
    request_status(CHECK_STATE, STATE_IDLE);
    quiet_segments = complete_segments;

    // re-arm while off: the capture fills and waits
    send_arm();
    wait_cycles(2 * (model_pre + HISTORY_OFFSET) + 600);
    request_status(CHECK_STATE, STATE_READY);
    if (complete_segments != quiet_segments || parse_state != PARSE_IDLE)
      fail("segment captured while the trigger was off");

    // trigger on again with the reserved field written
    at_cycle(next_cadence(2));
    restart = complete_segments;
    write_register(TRIGGER_CONTROL, 32'h31);

    // trigger_run read back between the broadcast and the start
    // A status that came back after the grid cycle would skip the run bit, so
    // its arrival is checked as well.
    at_cycle(next_cadence(POINTS / 2 + 8));
    request_status(CHECK_STATE, STATE_READY);
    if (status_log[$].header_cycle >= trigger_edges[$])
      fail("status requested before the trigger start arrived after it");

    wait_segments(restart + 2, 20000);
    request_status();
    finish_run(1'b1, 4);
  endtask

  task automatic run_reset_clk();
    start_case();
    run_events(NEVER);
    tready_mode = 1;
    wait_segments(2, 20000);

    // rst_n inside an xtrig_out pulse with a segment stalled half way
    wait_payload(2, 20);
    tready_force = 0;
    repeat (30)
      @(posedge clk_acq);
    clk_reset_pulse(40, 1'b1);
    tready_force = -1;
    tready_mode = 0;
    expect_reset_status();

    // rst_n during the first table load after the release
    fork
      send_table(TABLE_NCO, 0, 256, 256, TABLE_NCO, 32'h0, 1'b1, 1'b1);
    join_none
    while (tx_accepted < 100 || !tx_busy)
      @(negedge clk_acq);
    clk_reset_pulse(30);
    expect_reset_status();
    while (tx_busy)
      @(negedge clk);

    // tables are not loaded after rst_n, so both enables are refused, and nothing of the cut load ran
    write_register(TRIGGER_CONTROL, 1);
    write_register(DDC_CONTROL, 1);
    wait_cycles(32);
    request_status(CHECK_STATE, STATE_IDLE);

    // a clean reset before the case runs again, because the set-up needs the full time before the DDC start
    clk_reset_pulse(20);
    expect_reset_status();
    setup_case(1'b1);
    event_index = 0;
    run_events(NEVER);
    at_cycle(9000);
    finish_run(1'b1, 4);
  endtask

  task automatic run_reset_acq();
    int stop_grid;
    start_case();
    run_events(NEVER);
    tready_mode = 1;
    wait_segments(2, 20000);

    // rst_acq_n with a segment stalled half way, so the drain is cut
    wait_payload(2, 30);
    tready_force = 0;
    repeat (20)
      @(posedge clk_acq);
    acq_reset_assert();
    model_link_reset_abort = 1'b1;
    complete_segments_at_request = complete_segments;
    acq_reset_release(12);
    expect_status(1'b0, SKIP_WINDOW | SKIP_COUNTERS, -1, cycle);
    tready_force = 1;
    fork
      write_register(CAPTURE_WINDOW, window_word(64, 80), 1'b1);
    join_none
    wait_checked();
    while (tx_busy)
      @(negedge clk);
    tready_force = -1;
    wait_segments(complete_segments + 2, 20000);

    // rst_acq_n during a mask load with the trigger stopped
    at_cycle(next_cadence(2));
    write_register(TRIGGER_CONTROL, 0);
    stop_grid = trigger_edges[$];
    at_cycle(stop_grid + 8);
    fork
      send_table(TABLE_MASK, 0, 256, 256, TABLE_MASK, 32'h5000_0000);
    join_none
    while (tx_accepted < 60 || !tx_busy)
      @(negedge clk_acq);
    acq_reset_assert();
    while (tx_busy)
      @(negedge clk);
    model_loaded[TABLE_MASK] = 1'b0;
    model_incomplete[TABLE_MASK] = 1'b1;
    complete_segments_at_request = complete_segments;
    acq_reset_release(10);
    expect_status(1'b0, SKIP_WINDOW | SKIP_TABLES | SKIP_COUNTERS, -1, cycle);
    fork
      write_register(CAPTURE_WINDOW, window_word(64, 64), 1'b1);
    join_none
    wait_checked();
    tready_force = -1;
    while (tx_busy)
      @(negedge clk);
    write_register(TRIGGER_CONTROL, 1);
    request_status();
    send_table(TABLE_MASK, 0, 256, 256, TABLE_MASK);
    request_status();
    at_cycle(next_cadence(2));
    write_register(TRIGGER_CONTROL, 1);
    wait_segments(complete_segments + 2, 20000);

    // rst_acq_n while the last beats of a segment wait at the port, long after they left the history
    write_register(CLEAR, 1);
    request_status();
    while (!(parse_state == PARSE_PAYLOAD && packet_length - payload_done >= 2 && packet_length - payload_done <= 4))
      @(negedge clk_acq);
    tready_force = 0;
    repeat (200)
      @(posedge clk_acq);
    acq_reset_assert();
    model_link_reset_abort = 1'b1;
    complete_segments_at_request = complete_segments;
    acq_reset_release(12);
    expect_status(1'b0, SKIP_WINDOW | SKIP_COUNTERS, -1, cycle);
    wait_checked();
    tready_force = -1;
    wait_segments(complete_segments + 2, 20000);
    finish_run(1'b1, 6);
  endtask

  task automatic run_load_errors();
    tx_gap_percent = 10;
    power_up();
    expect_reset_status();

    // wrong lengths
    send_table(TABLE_MASK, 0, 256, 100, TABLE_MASK);
    send_table(TABLE_WINDOW, 0, 4, 6, TABLE_WINDOW);
    send_table(TABLE_NCO, 0, 256, 0, TABLE_NCO);
    wait_cycles(32);
    request_status();

    // malformed packets
    send_raw('{32'h0000_0000}, 1'b1);
    send_raw('{32'h7123_4567, 32'h1, 32'h2}, 1'b1);
    send_raw('{32'hf000_0000}, 1'b1);
    send_table(3, 0, 4, 4, TABLE_MASK);
    send_table(TABLE_MASK, 0, 0, 1, TABLE_MASK);
    send_raw('{register_header(CAPTURE_WINDOW)}, 1'b1);
    send_raw('{register_header(CAPTURE_WINDOW), window_word(10, 10), STATUS_WORD}, 1'b1);
    send_raw('{ARM_WORD, 32'h0}, 1'b1);
    send_raw('{DISARM_WORD, 32'h0}, 1'b1);
    send_raw('{STATUS_WORD, 32'h0}, 1'b1);
    write_register(6, 32'h1);
    write_register(8'hff, 32'h1);

    // enables refused with the tables incomplete
    write_register(DDC_CONTROL, 1);
    write_register(TRIGGER_CONTROL, 1);
    wait_cycles(32);
    request_status();

    // CLEAR only with bit 0 set
    write_register(CLEAR, 32'h0);
    wait_cycles(32);
    request_status();
    write_register(CLEAR, 32'h1);
    wait_cycles(32);
    request_status();

    // complete loads that leave the flags alone
    send_table(TABLE_MASK, 5, 10, 10, TABLE_MASK);
    send_table(TABLE_MASK, 1, 256, 256, TABLE_MASK);
    wait_cycles(32);
    request_status();

    // rst_n during a mask load whose words look like packets
    fork
      send_table(TABLE_MASK, 0, 256, 256, TABLE_MASK, 32'h5000_0000);
    join_none
    while (tx_accepted < 120 || !tx_busy)
      @(negedge clk_acq);
    clk_reset_pulse(30);
    expect_reset_status();
    while (tx_busy)
      @(negedge clk);
    tx_gap_percent = 0;
    write_register(TRIGGER_CONTROL, 1);
    wait_cycles(32);
    request_status(CHECK_STATE, STATE_IDLE);

    // a clean reset before the case runs
    clk_reset_pulse(20);
    expect_reset_status();
    setup_case(1'b1);
    event_index = 0;

    // loads refused while a path is enabled but not yet running, then while running
    run_events(event_send[0]);
    at_cycle(event_send[0] + 40);
    send_table(TABLE_NCO, 0, POINTS, POINTS, TABLE_NCO, 32'h0, 1'b0, 1'b1);
    run_events(event_send[1]);
    at_cycle(event_send[1] + 40);
    send_table(TABLE_MASK, 0, POINTS, POINTS, TABLE_MASK, 32'h0, 1'b0, 1'b1);
    run_events(NEVER);
    at_cycle(3000);
    send_table(TABLE_WINDOW, 0, 256, 256, TABLE_WINDOW, 32'h0, 1'b0, 1'b1);
    send_table(TABLE_NCO, 0, 256, 256, TABLE_NCO, 32'h0, 1'b0, 1'b1);
    send_raw('{32'hf000_0000}, 1'b1);
    send_raw('{ARM_WORD, 32'h0}, 1'b1);
    write_register(NCO_INCREMENT, nco_increment_value[31:0] ^ 32'h0100_0000);
    wait_cycles(64);
    request_status();
    at_cycle(9000);
    finish_run(1'b1, 4);
  endtask

  // watchdog
  initial begin
    while (!finished && $time < 1.0e6)
      #1000;
    if (!finished) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // set-up, then one process per kind of run so that each stays a small coroutine
  bit case_ready = 1'b0;

  initial begin
    string case_name;
    void'($value$plusargs("max_errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    case (test_name)
      "workload", "rearm", "warmup", "tables", "latency", "gaps", "window_edges", "ddc_stop": case_name = test_name;
      "reset_clk", "reset_acq", "load_errors", "gate_off": case_name = "basic";
      default: fail({"unknown test ", test_name});
    endcase
    if (error_count == 0)
      read_case(case_name);
    if (error_count == 0)
      case_ready = 1'b1;
    else
      finish_bench();
  end

  initial begin
    wait (case_ready);
    if (test_name inside {"workload", "rearm", "warmup", "tables", "latency", "gaps", "ddc_stop"}) begin
      tready_mode = (test_name == "rearm") ? 2 : (test_name == "latency") ? 0 : 1;
      run_standard();
      if (test_name == "workload") begin
        print_throughput();
        $display("FIGURE fft_points %0d", POINTS);
        print_decision_interval();
        print_segment_latency();
      end
      if (test_name == "latency")
        print_burst_latency();
      finish_bench();
    end
  end

  initial begin
    wait (case_ready);
    if (test_name == "window_edges") begin
      run_window_edges();
      finish_bench();
    end
  end

  initial begin
    wait (case_ready);
    if (test_name == "gate_off") begin
      run_gate_off();
      finish_bench();
    end
  end

  initial begin
    wait (case_ready);
    if (test_name == "reset_clk") begin
      run_reset_clk();
      finish_bench();
    end
  end

  initial begin
    wait (case_ready);
    if (test_name == "reset_acq") begin
      run_reset_acq();
      finish_bench();
    end
  end

  initial begin
    wait (case_ready);
    if (test_name == "load_errors") begin
      run_load_errors();
      finish_bench();
    end
  end

endmodule
