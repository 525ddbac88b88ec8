module capture #(
  parameter int SPACE_LATENCY = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decision_fire,
  input  logic [15:0] decision_frame,

  input  logic [11:0] cfg_pre,
  input  logic [12:0] cfg_post,
  input  logic        cfg_auto_rearm,
  input  logic        cmd_arm,
  input  logic        cmd_disarm,
  input  logic        cmd_status,
  input  logic        cmd_clear,

  input  logic        ddc_run,
  input  logic        trigger_run,
  input  logic [15:0] adc_invalid_pairs,
  input  logic [15:0] fired_decisions,
  input  logic [15:0] frame_number,
  input  logic [15:0] dropped_packets,
  input  logic        nco_loaded,
  input  logic        window_loaded,
  input  logic        mask_loaded,
  input  logic        nco_incomplete,
  input  logic        window_incomplete,
  input  logic        mask_incomplete,
  input  logic        config_refused,
  input  logic [7:0]  reg_trigger_control,
  input  logic        reg_ddc_enable,

  output logic        write_hold,
  input  logic        write_strobe,
  input  logic        write_live,
  input  logic [11:0] write_address,
  output logic        read_request,
  output logic        read_pair,
  output logic [11:0] read_address,
  input  logic [63:0] read_data,

  output logic        seg_write,
  output logic [63:0] seg_data,
  output logic        seg_last,
  input  logic [4:0]  seg_space,
  input  logic [2:0]  seg_trailers,
  input  logic        link_up
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    FILL  = 3'd1,
    READY = 3'd2,
    POST  = 3'd3,
    DRAIN = 3'd4
  } capture_state_t;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER0,
    SEND_HEADER1,
    SEND_PAYLOAD,
    SEND_TRAILER,
    SEND_STATUS
  } send_step_t;

  typedef enum logic [3:0] {
    BEAT_HEADER0 = 4'd0,
    BEAT_HEADER1 = 4'd1,
    BEAT_PAIR    = 4'd2,
    BEAT_SINGLE  = 4'd3,
    BEAT_TRAILER = 4'd4,
    BEAT_STATUS0 = 4'd5,
    BEAT_STATUS1 = 4'd6,
    BEAT_STATUS2 = 4'd7,
    BEAT_STATUS3 = 4'd8,
    BEAT_STATUS4 = 4'd9
  } beat_kind_t;

  // Beats pass through as many stages as a drain read takes from the request
  // register to the history read bus, so every beat keeps its order.
  localparam int BEAT_STAGES = 7;

  localparam logic [11:0] K = 12'd78;

  function automatic logic [15:0] count_up(logic [15:0] value, logic clear, logic event_seen);
    logic [15:0] base;
    base = clear ? 16'd0 : value;
    if (event_seen && base != 16'hffff) begin
      base = base + 16'd1;
    end
    return base;
  endfunction

  // Sample j is counted by write_address from cycle 2j + 16 on (half-band
  // output 2j + 14, then the history bus and access registers). The decision
  // on frame f leaves the trigger in cycle 128f + 294 and is used here two
  // stages later, in cycle 128f + 296, which is also the cycle in which sample
  // 64f + 140 is counted. write_address then addresses sample 64f + 141,
  // 78 past the frame's last sample 64f + 63, so tp = write_address - 78.
  // The decision is taken in the write cycle rather than the idle one after
  // it, so that write_hold can still stop sample 64f + 141 when post <= 78.
  logic        decision_now;
  logic [15:0] decision_frame_now;

  capture_delay #(.WIDTH(17), .STAGES(2)) u_decision_delay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({decision_fire, decision_frame}),
    .q    ({decision_now, decision_frame_now})
  );

  // status from the west
  logic [15:0] status_adc_invalid;
  logic [15:0] status_fired;
  logic [15:0] status_frame;
  logic        status_trigger_run;

  capture_delay #(.WIDTH(16), .STAGES(3)) u_adc_status_delay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (adc_invalid_pairs),
    .q    (status_adc_invalid)
  );

  capture_delay #(.WIDTH(33), .STAGES(2)) u_trigger_status_delay (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({trigger_run, fired_decisions, frame_number}),
    .q    ({status_trigger_run, status_fired, status_frame})
  );

  // capture state
  capture_state_t state;
  capture_state_t state_next;
  logic [12:0]    fill_count;
  logic [12:0]    fill_next;
  logic [12:0]    post_remaining;
  logic [12:0]    post_next;
  logic           arm_pending;
  logic           arm_pending_next;
  logic           rearm_blocked;
  logic           rearm_blocked_next;
  logic           accept;
  logic           missed;
  logic           ddc_abort;
  logic           link_abort;
  logic           latch_window;
  logic           trailer_written;
  logic           segment_owed;

  // window latched at arm or resume
  logic [11:0] capture_pre;
  logic [12:0] capture_post;
  logic        capture_auto_rearm;
  logic [12:0] fill_target;
  logic [12:0] post_excess;
  logic [12:0] payload_beats;
  logic        payload_odd;
  logic [12:0] window_length;

  assign window_length = {1'b0, cfg_pre} + cfg_post;

  always_comb begin
    state_next         = state;
    fill_next          = fill_count;
    post_next          = post_remaining;
    arm_pending_next   = arm_pending;
    rearm_blocked_next = rearm_blocked;
    accept             = 1'b0;
    missed             = 1'b0;
    ddc_abort          = 1'b0;
    link_abort         = 1'b0;
    latch_window       = 1'b0;

    // history write
    // Only a capture that has counted a sample is aborted, so a stopped DDC
    // queues one status packet rather than one every two clocks.
    if (write_strobe) begin
      if (!write_live) begin
        fill_next = 13'd0;
        if (state == READY || state == POST || (state == FILL && fill_count != 13'd0)) begin
          ddc_abort  = 1'b1;
          state_next = FILL;
        end
      end else if (state == FILL) begin
        fill_next = fill_count + 13'd1;
        if (fill_count == fill_target) begin
          state_next = READY;
        end
      end else if (state == POST) begin
        post_next = post_remaining - 13'd1;
        if (post_remaining == 13'd1) begin
          state_next = DRAIN;
        end
      end
    end

    // decision
    if (decision_now) begin
      if (state_next == READY) begin
        accept     = 1'b1;
        post_next  = post_excess;
        state_next = capture_state_t'((post_excess == 13'd0) ? DRAIN : POST);
      end else if (state_next != IDLE) begin
        missed = 1'b1;
      end
    end

    // arm and disarm
    if (cmd_arm) begin
      if (state == IDLE) begin
        state_next   = FILL;
        fill_next    = 13'd0;
        latch_window = 1'b1;
      end else if (state == DRAIN) begin
        arm_pending_next = 1'b1;
      end
    end
    if (cmd_disarm) begin
      if (state == FILL || state == READY || state == POST) begin
        state_next = IDLE;
        fill_next  = 13'd0;
      end else if (state == DRAIN) begin
        arm_pending_next   = 1'b0;
        rearm_blocked_next = 1'b1;
      end
    end

    // end of drain, or the link lost under it
    if (state == DRAIN && (trailer_written || !link_up)) begin
      link_abort = !link_up;
      fill_next  = 13'd0;
      if (arm_pending_next || (capture_auto_rearm && !rearm_blocked_next)) begin
        state_next   = FILL;
        latch_window = 1'b1;
      end else begin
        state_next = IDLE;
      end
      arm_pending_next   = 1'b0;
      rearm_blocked_next = 1'b0;
    end

    // the link lost under beats of a segment that still wait in the link
    if (!link_up && segment_owed) begin
      link_abort = 1'b1;
    end
  end

  logic [11:0] trigger_point;
  logic [15:0] segment_frame;
  logic        segment_request;
  logic        status_pending;
  logic        link_up_before;
  logic        segment_start;
  logic        status_start;
  send_step_t  send_step;

  assign segment_start = link_up & (send_step == SEND_IDLE) & segment_request;
  assign status_start  = link_up & (send_step == SEND_IDLE) & ~segment_request & status_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      fill_count     <= 13'd0;
      post_remaining <= 13'd0;
      arm_pending    <= 1'b0;
      rearm_blocked  <= 1'b0;
      write_hold     <= 1'b0;
      trigger_point  <= 12'd0;
      segment_frame  <= 16'd0;
    end else begin
      state          <= state_next;
      fill_count     <= fill_next;
      post_remaining <= post_next;
      arm_pending    <= arm_pending_next;
      rearm_blocked  <= rearm_blocked_next;
      write_hold     <= (state_next == DRAIN);
      if (accept) begin
        trigger_point <= write_address - K;
        segment_frame <= decision_frame_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pre        <= 12'd0;
      capture_post       <= 13'd0;
      capture_auto_rearm <= 1'b0;
      fill_target        <= 13'd0;
      post_excess        <= 13'd0;
      payload_beats      <= 13'd0;
      payload_odd        <= 1'b0;
    end else if (latch_window) begin
      capture_pre        <= cfg_pre;
      capture_post       <= cfg_post;
      capture_auto_rearm <= cfg_auto_rearm;
      fill_target        <= {1'b0, cfg_pre} + {1'b0, K} - 13'd1;
      post_excess        <= (cfg_post > {1'b0, K}) ? cfg_post - {1'b0, K} : 13'd0;
      payload_beats      <= {1'b0, window_length[12:1]} + {12'd0, window_length[0]};
      payload_odd        <= cfg_pre[0] ^ cfg_post[0];
    end
  end

  // packet requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_request <= 1'b0;
      status_pending  <= 1'b1;
      link_up_before  <= 1'b0;
    end else begin
      link_up_before <= link_up;
      if (state != DRAIN && state_next == DRAIN) begin
        segment_request <= 1'b1;
      end else if (segment_start || link_abort) begin
        segment_request <= 1'b0;
      end
      // a return of the link is served by a status packet that starts with it
      if (cmd_status || ddc_abort || (link_up && !link_up_before && !status_start)) begin
        status_pending <= 1'b1;
      end else if (status_start) begin
        status_pending <= 1'b0;
      end
    end
  end

  // beat issue, one per clock within the segment FIFO's free space
  logic [4:0]  beats_in_flight;
  logic        can_issue;
  logic        issue;
  beat_kind_t  issue_kind;
  logic [12:0] payload_left;
  logic [11:0] read_next;
  logic [2:0]  status_index;

  assign can_issue = link_up & (beats_in_flight < seg_space);

  always_comb begin
    issue      = 1'b0;
    issue_kind = BEAT_HEADER0;
    if (can_issue) begin
      case (send_step)
        SEND_HEADER0: begin
          issue      = 1'b1;
          issue_kind = BEAT_HEADER0;
        end
        SEND_HEADER1: begin
          issue      = 1'b1;
          issue_kind = BEAT_HEADER1;
        end
        SEND_PAYLOAD: begin
          issue      = 1'b1;
          issue_kind = beat_kind_t'((payload_left == 13'd1 && payload_odd) ? BEAT_SINGLE : BEAT_PAIR);
        end
        SEND_TRAILER: begin
          issue      = 1'b1;
          issue_kind = BEAT_TRAILER;
        end
        SEND_STATUS: begin
          issue      = 1'b1;
          issue_kind = beat_kind_t'(BEAT_STATUS0 + {1'b0, status_index});
        end
        default: begin
          issue = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_step    <= SEND_IDLE;
      payload_left <= 13'd0;
      read_next    <= 12'd0;
      status_index <= 3'd0;
    end else if (!link_up) begin
      send_step <= SEND_IDLE;
    end else begin
      case (send_step)
        SEND_IDLE: begin
          if (segment_start) begin
            send_step    <= SEND_HEADER0;
            payload_left <= payload_beats;
            read_next    <= trigger_point - capture_pre;
          end else if (status_start) begin
            send_step    <= SEND_STATUS;
            status_index <= 3'd0;
          end
        end
        SEND_HEADER0: begin
          if (issue) begin
            send_step <= SEND_HEADER1;
          end
        end
        SEND_HEADER1: begin
          if (issue) begin
            send_step <= send_step_t'((payload_left == 13'd0) ? SEND_TRAILER : SEND_PAYLOAD);
          end
        end
        SEND_PAYLOAD: begin
          if (issue) begin
            payload_left <= payload_left - 13'd1;
            read_next    <= read_next + 12'd2;
            if (payload_left == 13'd1) begin
              send_step <= SEND_TRAILER;
            end
          end
        end
        SEND_TRAILER: begin
          if (issue) begin
            send_step <= SEND_IDLE;
          end
        end
        SEND_STATUS: begin
          if (issue) begin
            status_index <= status_index + 3'd1;
            if (status_index == 3'd4) begin
              send_step <= SEND_IDLE;
            end
          end
        end
        default: begin
          send_step <= SEND_IDLE;
        end
      endcase
    end
  end

  // beat pipeline, the first stage doubles as the drain read request
  logic       beat_valid [BEAT_STAGES];
  beat_kind_t beat_kind [BEAT_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < BEAT_STAGES; index++) begin
        beat_valid[index] <= 1'b0;
        beat_kind[index]  <= BEAT_HEADER0;
      end
      read_request <= 1'b0;
      read_pair    <= 1'b0;
      read_address <= 12'd0;
    end else begin
      beat_valid[0] <= issue;
      beat_kind[0]  <= issue_kind;
      for (int index = 1; index < BEAT_STAGES; index++) begin
        beat_valid[index] <= beat_valid[index - 1] & link_up;
        beat_kind[index]  <= beat_kind[index - 1];
      end
      read_request <= issue & (issue_kind == BEAT_PAIR || issue_kind == BEAT_SINGLE);
      read_pair    <= (issue_kind == BEAT_PAIR);
      if (issue) begin
        read_address <= read_next;
      end
    end
  end

  // free space accounting
  // seg_space counts a write from SPACE_LATENCY cycles after seg_write, so
  // beats stay in flight until then.
  logic [SPACE_LATENCY-1:0] write_age;

  assign write_age[0] = seg_write;

  for (genvar age = 1; age < SPACE_LATENCY; age++) begin : g_write_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_age[age] <= 1'b0;
      end else begin
        write_age[age] <= write_age[age - 1] & link_up;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_in_flight <= 5'd0;
    end else if (!link_up) begin
      beats_in_flight <= 5'd0;
    end else begin
      beats_in_flight <= beats_in_flight + {4'd0, issue} - {4'd0, write_age[SPACE_LATENCY - 1]};
    end
  end

  // segments whose trailer has not yet left on seg_axis
  logic [2:0] segments_started;
  logic [2:0] segments_delivered;

  assign segments_delivered = {seg_trailers[2], ^seg_trailers[2:1], ^seg_trailers};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segments_started <= 3'd0;
      segment_owed     <= 1'b0;
    end else if (!link_up) begin
      segments_started <= 3'd0;
      segment_owed     <= 1'b0;
    end else begin
      segments_started <= segments_started + {2'd0, segment_start};
      segment_owed     <= (segments_started != segments_delivered);
    end
  end

  // counters and sticky flags
  logic [15:0] missed_decisions;
  logic [15:0] segments_sent;
  logic [15:0] segment_sequence;
  logic [15:0] status_sequence;
  logic [12:0] payload_sent;
  logic        after_reset;
  logic        ddc_stop_abort;
  logic        link_reset_abort;
  beat_kind_t  seg_kind;
  logic        status_written;

  assign trailer_written = seg_write & (seg_kind == BEAT_TRAILER);
  assign status_written  = seg_write & (seg_kind == BEAT_STATUS4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_decisions <= 16'd0;
      segments_sent    <= 16'd0;
      segment_sequence <= 16'd0;
      status_sequence  <= 16'd0;
      payload_sent     <= 13'd0;
      after_reset      <= 1'b1;
      ddc_stop_abort   <= 1'b0;
      link_reset_abort <= 1'b0;
    end else begin
      missed_decisions <= count_up(missed_decisions, cmd_clear, missed);
      segments_sent    <= count_up(segments_sent, cmd_clear, trailer_written);
      after_reset      <= after_reset & ~cmd_clear;
      ddc_stop_abort   <= (ddc_stop_abort & ~cmd_clear) | ddc_abort;
      link_reset_abort <= (link_reset_abort & ~cmd_clear) | link_abort;
      if (trailer_written) begin
        segment_sequence <= segment_sequence + 16'd1;
      end
      if (status_written) begin
        status_sequence <= status_sequence + 16'd1;
      end
      if (beat_valid[BEAT_STAGES - 1] && beat_kind[BEAT_STAGES - 1] == BEAT_HEADER0) begin
        payload_sent <= 13'd0;
      end else if (beat_valid[BEAT_STAGES - 1] && (beat_kind[BEAT_STAGES - 1] == BEAT_PAIR || beat_kind[BEAT_STAGES - 1] == BEAT_SINGLE)) begin
        payload_sent <= payload_sent + 13'd1;
      end
    end
  end

  // output beat
  logic [63:0] beat_data;

  always_comb begin
    case (beat_kind[BEAT_STAGES - 1])
      BEAT_HEADER0: beat_data = {8'h01, 8'h00, 3'd0, payload_beats, segment_sequence, segment_frame};
      BEAT_HEADER1: beat_data = {20'd0, trigger_point, 3'd0, capture_post, 4'd0, capture_pre};
      BEAT_PAIR:    beat_data = read_data;
      BEAT_SINGLE:  beat_data = {32'd0, read_data[31:0]};
      BEAT_TRAILER: beat_data = {8'h7f, 8'h00, 3'd0, payload_sent, segment_sequence, 15'd0, 1'b1};
      BEAT_STATUS0: beat_data = {8'h02, 8'h00, 16'd3, status_sequence, 16'd0};
      BEAT_STATUS1: beat_data = {dropped_packets, missed_decisions, status_fired, status_adc_invalid};
      BEAT_STATUS2: beat_data = {16'd0, status_frame, segments_sent,
                                 link_reset_abort, ddc_stop_abort, after_reset, config_refused,
                                 mask_incomplete, window_incomplete, nco_incomplete,
                                 mask_loaded, window_loaded, nco_loaded,
                                 cfg_auto_rearm, state, status_trigger_run, ddc_run};
      BEAT_STATUS3: beat_data = {23'd0, reg_ddc_enable, reg_trigger_control, 3'd0, cfg_post, 4'd0, cfg_pre};
      BEAT_STATUS4: beat_data = {8'h7f, 8'h00, 16'd3, status_sequence, 15'd0, 1'b1};
      default:      beat_data = 64'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_write <= 1'b0;
      seg_last  <= 1'b0;
      seg_kind  <= BEAT_HEADER0;
      seg_data  <= 64'd0;
    end else begin
      seg_write <= beat_valid[BEAT_STAGES - 1] & link_up;
      seg_last  <= beat_valid[BEAT_STAGES - 1] & (beat_kind[BEAT_STAGES - 1] == BEAT_TRAILER || beat_kind[BEAT_STAGES - 1] == BEAT_STATUS4);
      if (beat_valid[BEAT_STAGES - 1]) begin
        seg_kind <= beat_kind[BEAT_STAGES - 1];
        seg_data <= beat_data;
      end
    end
  end

endmodule
