module segment_port (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        link_rst_n,

  output logic [63:0] seg_axis_tdata,
  output logic        seg_axis_tvalid,
  output logic        seg_axis_tlast,
  input  logic        seg_axis_tready,

  input  logic        fifo_active,
  input  logic        fifo_valid,
  input  logic [64:0] fifo_read_data,
  output logic        fifo_read,
  output logic [2:0]  trailer_gray
);

  localparam logic [63:0] ABORTED_TRAILER = {8'h7F, 8'h00, 32'hFFFF_FFFF, 16'h0000};

  logic inside_packet;
  logic flush_seen;
  logic output_free;
  logic load_abort;
  logic load_word;
  logic packet_segment;
  logic word_segment;
  logic output_trailer;
  logic [2:0] trailers_sent;
  logic [2:0] trailers_sent_next;

  assign output_free = !seg_axis_tvalid | seg_axis_tready;
  assign load_abort = output_free & inside_packet & flush_seen;
  assign load_word = output_free & !load_abort & fifo_valid;
  assign fifo_read = load_word;
  assign word_segment = inside_packet ? packet_segment : (fifo_read_data[63:56] == 8'h01);

  // output registers
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      seg_axis_tvalid <= 1'b0;
      seg_axis_tdata  <= '0;
      seg_axis_tlast  <= 1'b0;
    end else if (load_abort) begin
      seg_axis_tvalid <= 1'b1;
      seg_axis_tdata  <= ABORTED_TRAILER;
      seg_axis_tlast  <= 1'b1;
    end else if (load_word) begin
      seg_axis_tvalid <= 1'b1;
      seg_axis_tdata  <= fifo_read_data[63:0];
      seg_axis_tlast  <= fifo_read_data[64];
    end else if (seg_axis_tready) begin
      seg_axis_tvalid <= 1'b0;
    end
  end

  // packet framing across a flush
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      inside_packet  <= 1'b0;
      packet_segment <= 1'b0;
      flush_seen     <= 1'b0;
    end else begin
      if (load_abort) begin
        inside_packet <= 1'b0;
      end else if (load_word) begin
        inside_packet  <= !fifo_read_data[64];
        packet_segment <= word_segment;
      end
      if (!fifo_active) begin
        flush_seen <= 1'b1;
      end else if (load_abort | load_word) begin
        flush_seen <= 1'b0;
      end
    end
  end

  // segment trailers sent, for the clk side
  // Only a trailer loaded since the last reset of either domain counts, so the
  // count starts again with the clk side's own.
  assign trailers_sent_next = trailers_sent + 3'd1;

  always_ff @(posedge clk_acq or negedge link_rst_n) begin
    if (!link_rst_n) begin
      output_trailer <= 1'b0;
      trailers_sent  <= 3'd0;
      trailer_gray   <= 3'd0;
    end else begin
      if (load_abort) begin
        output_trailer <= 1'b0;
      end else if (load_word) begin
        output_trailer <= fifo_read_data[64] & word_segment;
      end
      if (seg_axis_tvalid && seg_axis_tready && output_trailer) begin
        trailers_sent <= trailers_sent_next;
        trailer_gray  <= trailers_sent_next ^ (trailers_sent_next >> 1);
      end
    end
  end

endmodule
