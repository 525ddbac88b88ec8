module link (
  input  logic        clk,
  // each reset is also sampled as data by the other domain's reset copy
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_mode,
  input  logic        scan_en,

  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic        pkt_last,
  output logic        pkt_marker,
  input  logic        pkt_read,

  input  logic        seg_write,
  input  logic [63:0] seg_data,
  input  logic        seg_last,
  output logic [4:0]  seg_space,
  output logic        link_up,
  output logic [2:0]  seg_trailers,

  input  logic [31:0] pkt_axis_tdata,
  input  logic        pkt_axis_tvalid,
  input  logic        pkt_axis_tlast,
  output logic        pkt_axis_tready,

  output logic [63:0] seg_axis_tdata,
  output logic        seg_axis_tvalid,
  output logic        seg_axis_tlast,
  input  logic        seg_axis_tready
);

  logic        acq_reset_synced_n;
  logic        clk_reset_synced_n;
  logic        acq_reset_copy_n;
  logic        clk_reset_copy_n;
  logic        clk_side_rst_n;
  logic        acq_side_rst_n;

  logic        packet_write;
  logic [33:0] packet_write_data;
  logic        packet_write_active;
  logic [3:0]  packet_free;
  logic        packet_read;
  logic        packet_valid;
  logic [33:0] packet_read_data;
  logic        link_up_synced;

  logic        segment_read;
  logic        segment_active;
  logic        segment_valid;
  logic [64:0] segment_read_data;
  logic [2:0]  trailer_gray;

  // reset copies
  // Each copy is asserted and released on its own clock, so a FIFO side stops
  // between two of its edges and always two edges before a pointer that the
  // other side's reset moved can pass the four-flop pointer synchronizers.
  sync2 u_sync_acq_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rst_acq_n),
    .q    (acq_reset_synced_n)
  );

  sync2 u_sync_clk_reset (
    .clk  (clk_acq),
    .rst_n(rst_acq_n),
    .d    (rst_n),
    .q    (clk_reset_synced_n)
  );

  assign acq_reset_copy_n = scan_mode ? rst_acq_n : acq_reset_synced_n;
  assign clk_reset_copy_n = scan_mode ? rst_n : clk_reset_synced_n;
  assign clk_side_rst_n = rst_n & acq_reset_copy_n;
  assign acq_side_rst_n = rst_acq_n & clk_reset_copy_n;

  // packet path
  packet_port u_packet_port (
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_n),
    .pkt_axis_tdata (pkt_axis_tdata),
    .pkt_axis_tvalid(pkt_axis_tvalid),
    .pkt_axis_tlast (pkt_axis_tlast),
    .pkt_axis_tready(pkt_axis_tready),
    .fifo_rst_n     (acq_side_rst_n),
    .fifo_active    (packet_write_active),
    .reader_active  (link_up_synced),
    .fifo_free      (packet_free),
    .fifo_write     (packet_write),
    .fifo_write_data(packet_write_data)
  );

  async_fifo #(.WIDTH(34), .DEPTH(8)) u_packet_fifo (
    .write_clk   (clk_acq),
    .write_rst_n (acq_side_rst_n),
    .scan_en     (scan_en),
    .write_enable(packet_write),
    .write_data  (packet_write_data),
    .write_active(packet_write_active),
    .write_free  (packet_free),
    .read_clk    (clk),
    .read_rst_n  (clk_side_rst_n),
    .read_enable (packet_read),
    .read_active (link_up),
    .read_valid  (packet_valid),
    .read_data   (packet_read_data)
  );

  sync2 u_sync_link_up (
    .clk  (clk_acq),
    .rst_n(acq_side_rst_n),
    .d    (link_up),
    .q    (link_up_synced)
  );

  // packet output register
  assign packet_read = packet_valid & (!pkt_valid | pkt_read);

  always_ff @(posedge clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      pkt_valid  <= 1'b0;
      pkt_data   <= '0;
      pkt_last   <= 1'b0;
      pkt_marker <= 1'b0;
    end else begin
      if (!pkt_valid | pkt_read) begin
        pkt_valid <= packet_valid;
      end
      if (packet_read) begin
        pkt_data   <= packet_read_data[31:0];
        pkt_last   <= packet_read_data[32];
        pkt_marker <= packet_read_data[33];
      end
    end
  end

  // segment path
  async_fifo #(.WIDTH(65), .DEPTH(16)) u_segment_fifo (
    .write_clk   (clk),
    .write_rst_n (clk_side_rst_n),
    .scan_en     (scan_en),
    .write_enable(seg_write),
    .write_data  ({seg_last, seg_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_active(),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_free  (seg_space),
    .read_clk    (clk_acq),
    .read_rst_n  (acq_side_rst_n),
    .read_enable (segment_read),
    .read_active (segment_active),
    .read_valid  (segment_valid),
    .read_data   (segment_read_data)
  );

  segment_port u_segment_port (
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_n),
    .link_rst_n     (acq_side_rst_n),
    .seg_axis_tdata (seg_axis_tdata),
    .seg_axis_tvalid(seg_axis_tvalid),
    .seg_axis_tlast (seg_axis_tlast),
    .seg_axis_tready(seg_axis_tready),
    .fifo_active    (segment_active),
    .fifo_valid     (segment_valid),
    .fifo_read_data (segment_read_data),
    .fifo_read      (segment_read),
    .trailer_gray   (trailer_gray)
  );

  // Four flops, as for the FIFO pointers, so that link_up falls before a
  // count cleared by rst_acq_n arrives.
  sync4 #(.WIDTH(3)) u_sync_trailers (
    .clk  (clk),
    .rst_n(clk_side_rst_n),
    .d    (trailer_gray),
    .q    (seg_trailers)
  );

endmodule
