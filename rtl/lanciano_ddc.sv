module lanciano_ddc #(
  parameter int LOG2N = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,
  output logic        xtrig_out,

  input  logic        clk_acq,
  input  logic        rst_acq_n,
  output logic [63:0] seg_axis_tdata,
  output logic        seg_axis_tvalid,
  output logic        seg_axis_tlast,
  input  logic        seg_axis_tready,
  input  logic [31:0] pkt_axis_tdata,
  input  logic        pkt_axis_tvalid,
  input  logic        pkt_axis_tlast,
  output logic        pkt_axis_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched after placement
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  logic clk_reset_n;
  logic acq_reset_n;

  reset_sync u_reset_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(clk_reset_n)
  );

  reset_sync u_reset_acq (
    .clk      (clk_acq),
    .rst_n_in (rst_acq_n),
    .scan_mode(scan_mode),
    .rst_n_out(acq_reset_n)
  );

  // configuration, commands and table bus
  logic        cfg_ddc_enable;
  logic        cfg_trigger_enable;
  logic [31:0] cfg_nco_increment;
  logic [11:0] cfg_pre;
  logic [12:0] cfg_post;
  logic        cfg_auto_rearm;
  logic        cmd_arm;
  logic        cmd_disarm;
  logic        cmd_status;
  logic        cmd_clear;
  logic        tbl_write;
  logic [1:0]  tbl_select;
  logic [7:0]  tbl_address;
  logic [31:0] tbl_data;

  // status flags
  logic        ddc_run;
  logic        trigger_run;
  logic        nco_loaded;
  logic        window_loaded;
  logic        mask_loaded;
  logic        nco_incomplete;
  logic        window_incomplete;
  logic        mask_incomplete;
  logic        config_refused;
  logic [15:0] dropped_packets;
  logic [7:0]  reg_trigger_control;
  logic        reg_ddc_enable;
  logic [15:0] adc_invalid_pairs;
  logic [15:0] fired_decisions;
  logic [15:0] frame_number;

  // ddc
  logic signed [11:0] pair_x0;
  logic signed [11:0] pair_x1;
  logic               pair_live;
  logic               pair_clean;
  logic signed [16:0] cos0;
  logic signed [16:0] sin0;
  logic signed [16:0] cos1;
  logic signed [16:0] sin1;
  logic signed [15:0] mixed_i0;
  logic signed [15:0] mixed_q0;
  logic signed [15:0] mixed_i1;
  logic signed [15:0] mixed_q1;
  logic               mixed_live;
  logic               mixed_clean;
  logic signed [18:0] filtered_i;
  logic signed [18:0] filtered_q;
  logic               filtered_live;
  logic               filtered_clean;
  logic [31:0]        sample_data;
  logic               sample_valid;
  logic               sample_live;
  logic               sample_clean;

  adc_input #(.LOG2N(LOG2N)) u_adc_input (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .adc_data         (adc_data),
    .adc_valid        (adc_valid),
    .cfg_ddc_enable   (cfg_ddc_enable),
    .cmd_clear        (cmd_clear),
    .pair_x0          (pair_x0),
    .pair_x1          (pair_x1),
    .pair_live        (pair_live),
    .pair_clean       (pair_clean),
    .adc_invalid_pairs(adc_invalid_pairs)
  );

  nco #(.LOG2N(LOG2N)) u_nco (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .cfg_ddc_enable   (cfg_ddc_enable),
    .cfg_nco_increment(cfg_nco_increment),
    .tbl_write        (tbl_write),
    .tbl_select       (tbl_select),
    .tbl_address      (tbl_address),
    .tbl_data         (tbl_data),
    .cos0             (cos0),
    .sin0             (sin0),
    .cos1             (cos1),
    .sin1             (sin1)
  );

  mixer u_mixer (
    .clk        (clk),
    .rst_n      (clk_reset_n),
    .pair_x0    (pair_x0),
    .pair_x1    (pair_x1),
    .pair_live  (pair_live),
    .pair_clean (pair_clean),
    .cos0       (cos0),
    .sin0       (sin0),
    .cos1       (cos1),
    .sin1       (sin1),
    .mixed_i0   (mixed_i0),
    .mixed_q0   (mixed_q0),
    .mixed_i1   (mixed_i1),
    .mixed_q1   (mixed_q1),
    .mixed_live (mixed_live),
    .mixed_clean(mixed_clean)
  );

  halfband1 u_halfband1 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .mixed_i0      (mixed_i0),
    .mixed_q0      (mixed_q0),
    .mixed_i1      (mixed_i1),
    .mixed_q1      (mixed_q1),
    .mixed_live    (mixed_live),
    .mixed_clean   (mixed_clean),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .filtered_live (filtered_live),
    .filtered_clean(filtered_clean)
  );

  halfband2 u_halfband2 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .filtered_i    (filtered_i),
    .filtered_q    (filtered_q),
    .filtered_live (filtered_live),
    .filtered_clean(filtered_clean),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_live   (sample_live),
    .sample_clean  (sample_clean)
  );

  // trigger path
  logic        trigger_clk;
  logic        overlap_run;
  logic [31:0] frame_data;
  logic        frame_eligible;
  logic [11:0] window_real;
  logic [11:0] window_imag;
  logic [11:0] bin_real;
  logic [11:0] bin_imag;
  logic        decision_fire;
  logic [15:0] decision_frame;

  overlap_buffer #(.LOG2N(LOG2N)) u_overlap (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .cfg_trigger_enable(cfg_trigger_enable),
    .sample_data       (sample_data),
    .sample_valid      (sample_valid),
    .sample_clean      (sample_clean),
    .trigger_clk       (trigger_clk),
    .trigger_run       (overlap_run),
    .frame_data        (frame_data),
    .frame_eligible    (frame_eligible)
  );

  window #(.LOG2N(LOG2N)) u_window (
    .clk        (clk),
    .trigger_clk(trigger_clk),
    .rst_n      (clk_reset_n),
    .scan_en    (scan_en),
    .trigger_run(overlap_run),
    .tbl_write  (tbl_write),
    .tbl_select (tbl_select),
    .tbl_address(tbl_address),
    .tbl_data   (tbl_data),
    .frame_data (frame_data),
    .window_real(window_real),
    .window_imag(window_imag)
  );

  fft #(.LOG2N(LOG2N)) u_fft (
    .clk     (trigger_clk),
    .rst_n   (clk_reset_n),
    .in_real (window_real),
    .in_imag (window_imag),
    .out_real(bin_real),
    .out_imag(bin_imag)
  );

  trigger #(.LOG2N(LOG2N)) u_trigger (
    .clk               (clk),
    .trigger_clk       (trigger_clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .cfg_trigger_enable(cfg_trigger_enable),
    .cmd_clear         (cmd_clear),
    .tbl_write         (tbl_write),
    .tbl_select        (tbl_select),
    .tbl_address       (tbl_address),
    .tbl_data          (tbl_data),
    .bin_real          (bin_real),
    .bin_imag          (bin_imag),
    .frame_eligible    (frame_eligible),
    .trigger_run       (trigger_run),
    .decision_fire     (decision_fire),
    .decision_frame    (decision_frame),
    .xtrig_out         (xtrig_out),
    .fired_decisions   (fired_decisions),
    .frame_number      (frame_number)
  );

  // history and capture
  logic        history_write_hold;
  logic        history_write_strobe;
  logic        history_write_live;
  logic [11:0] history_write_address;
  logic        history_read_request;
  logic        history_read_pair;
  logic [11:0] history_read_address;
  logic [63:0] history_read_data;
  logic        seg_write;
  logic [63:0] seg_data;
  logic        seg_last;
  logic [4:0]  seg_space;
  logic        link_up;
  logic [2:0]  seg_trailers;

  history u_history (
    .clk          (clk),
    .rst_n        (clk_reset_n),
    .scan_en      (scan_en),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_live  (sample_live),
    .write_hold   (history_write_hold),
    .write_strobe (history_write_strobe),
    .write_live   (history_write_live),
    .write_address(history_write_address),
    .read_request (history_read_request),
    .read_pair    (history_read_pair),
    .read_address (history_read_address),
    .read_data    (history_read_data)
  );

  capture u_capture (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .decision_fire      (decision_fire),
    .decision_frame     (decision_frame),
    .cfg_pre            (cfg_pre),
    .cfg_post           (cfg_post),
    .cfg_auto_rearm     (cfg_auto_rearm),
    .cmd_arm            (cmd_arm),
    .cmd_disarm         (cmd_disarm),
    .cmd_status         (cmd_status),
    .cmd_clear          (cmd_clear),
    .ddc_run            (ddc_run),
    .trigger_run        (trigger_run),
    .adc_invalid_pairs  (adc_invalid_pairs),
    .fired_decisions    (fired_decisions),
    .frame_number       (frame_number),
    .dropped_packets    (dropped_packets),
    .nco_loaded         (nco_loaded),
    .window_loaded      (window_loaded),
    .mask_loaded        (mask_loaded),
    .nco_incomplete     (nco_incomplete),
    .window_incomplete  (window_incomplete),
    .mask_incomplete    (mask_incomplete),
    .config_refused     (config_refused),
    .reg_trigger_control(reg_trigger_control),
    .reg_ddc_enable     (reg_ddc_enable),
    .write_hold         (history_write_hold),
    .write_strobe       (history_write_strobe),
    .write_live         (history_write_live),
    .write_address      (history_write_address),
    .read_request       (history_read_request),
    .read_pair          (history_read_pair),
    .read_address       (history_read_address),
    .read_data          (history_read_data),
    .seg_write          (seg_write),
    .seg_data           (seg_data),
    .seg_last           (seg_last),
    .seg_space          (seg_space),
    .seg_trailers       (seg_trailers),
    .link_up            (link_up)
  );

  // control and link
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic        pkt_last;
  logic        pkt_marker;
  logic        pkt_read;

  control #(.LOG2N(LOG2N)) u_control (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .pkt_valid          (pkt_valid),
    .pkt_data           (pkt_data),
    .pkt_last           (pkt_last),
    .pkt_marker         (pkt_marker),
    .pkt_read           (pkt_read),
    .cfg_ddc_enable     (cfg_ddc_enable),
    .cfg_trigger_enable (cfg_trigger_enable),
    .cfg_nco_increment  (cfg_nco_increment),
    .cfg_pre            (cfg_pre),
    .cfg_post           (cfg_post),
    .cfg_auto_rearm     (cfg_auto_rearm),
    .cmd_arm            (cmd_arm),
    .cmd_disarm         (cmd_disarm),
    .cmd_status         (cmd_status),
    .cmd_clear          (cmd_clear),
    .tbl_write          (tbl_write),
    .tbl_select         (tbl_select),
    .tbl_address        (tbl_address),
    .tbl_data           (tbl_data),
    .ddc_run            (ddc_run),
    .nco_loaded         (nco_loaded),
    .window_loaded      (window_loaded),
    .mask_loaded        (mask_loaded),
    .nco_incomplete     (nco_incomplete),
    .window_incomplete  (window_incomplete),
    .mask_incomplete    (mask_incomplete),
    .config_refused     (config_refused),
    .dropped_packets    (dropped_packets),
    .reg_trigger_control(reg_trigger_control),
    .reg_ddc_enable     (reg_ddc_enable)
  );

  link u_link (
    .clk            (clk),
    .rst_n          (clk_reset_n),
    .clk_acq        (clk_acq),
    .rst_acq_n      (acq_reset_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .pkt_last       (pkt_last),
    .pkt_marker     (pkt_marker),
    .pkt_read       (pkt_read),
    .seg_write      (seg_write),
    .seg_data       (seg_data),
    .seg_last       (seg_last),
    .seg_space      (seg_space),
    .link_up        (link_up),
    .seg_trailers   (seg_trailers),
    .pkt_axis_tdata (pkt_axis_tdata),
    .pkt_axis_tvalid(pkt_axis_tvalid),
    .pkt_axis_tlast (pkt_axis_tlast),
    .pkt_axis_tready(pkt_axis_tready),
    .seg_axis_tdata (seg_axis_tdata),
    .seg_axis_tvalid(seg_axis_tvalid),
    .seg_axis_tlast (seg_axis_tlast),
    .seg_axis_tready(seg_axis_tready)
  );

endmodule
