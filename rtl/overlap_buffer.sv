module overlap_buffer #(
  parameter int LOG2N = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_trigger_enable,
  input  logic [31:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_clean,
  output logic        trigger_clk,
  output logic        trigger_run,
  output logic [31:0] frame_data,
  output logic        frame_eligible
);

  // cadence, run flag and start pulse
  // Phase counts cycles from cycle 2 modulo 2N. Its low LOG2N bits are the
  // cadence, and its upper bit tells even frames from odd ones.
  logic [LOG2N:0]   phase;
  logic [LOG2N-1:0] cadence;
  logic             trigger_start;

  assign cadence = phase[LOG2N-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      trigger_run   <= 1'b0;
      trigger_start <= 1'b0;
    end else begin
      phase         <= phase + 1'b1;
      trigger_start <= 1'b0;
      if (&cadence) begin
        trigger_run   <= cfg_trigger_enable;
        trigger_start <= cfg_trigger_enable & ~trigger_run;
      end
    end
  end

  // trigger path clock
  // The clock also runs during reset, so the position counters behind it
  // load their nonzero reset values on clock edges. In a two-state
  // simulation the synchronized reset starts low and never falls, and the
  // asynchronous reset alone would leave them at zero.
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (trigger_run | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(trigger_clk)
  );

  // write register
  // Sample j arrives in cycle 2j + 14, where phase holds 2j + 12.
  logic             write_enable;
  logic [LOG2N-1:0] write_address;
  logic [31:0]      write_data;
  logic             write_clean;

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable  <= sample_valid;
      write_address <= phase[LOG2N:1] - LOG2N'(6);
    end
  end

  always_ff @(posedge trigger_clk) begin
    write_data  <= sample_data;
    write_clean <= sample_clean;
  end

  // read address register
  // Frame f position k is addressed in cycle N f + 16 + k. One cycle earlier
  // read_count holds N f + k modulo 2N, and the sample is N/2 (f - 1) + k.
  // The register runs on clk because its sequence repeats every 2N cycles,
  // and a copy frozen by a stop of an odd number of grid periods would
  // address the wrong half in the first cycle after the start.
  logic [LOG2N:0]   read_count;
  logic [LOG2N-1:0] read_address;

  assign read_count = phase - (LOG2N + 1)'(13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= {read_count[LOG2N-1] ^ ~read_count[LOG2N], read_count[LOG2N-2:0]};
    end
  end

  // sample buffer
  // The macro has 256 words whatever N is, and only the lowest N are used.
  // Its clock comes from a gate of its own with the trigger path's enable,
  // so that the clock tree can take the macro's clock from a branch early
  // enough for it to lead its pin registers (the macro's clock lead in the
  // specification's clock-tree targets). On the shared trigger_clk no branch
  // in reach was early enough.
  logic [31:0] buffer_data;
  logic        buffer_clk;

  clock_gate u_buffer_clock_gate (
    .clk      (clk),
    .enable   (trigger_run | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  sram_2p #(
    .WORDS(256),
    .BITS (32)
  ) u_overlap_buffer (
    .clk          (buffer_clk),
    .write_enable (write_enable),
    .write_address(8'(write_address)),
    .write_data   (write_data),
    .read_enable  (1'b1),
    .read_address (8'(read_address)),
    .read_data    (buffer_data)
  );

  always_ff @(posedge trigger_clk) begin
    frame_data <= buffer_data;
  end

  // eligibility
  // The count of clean samples written since the start is sampled once the
  // write of a frame's last sample has updated it (cadence 12). Two frames
  // are in flight, so the flag of the frame being decided is the older one.
  logic [LOG2N:0] clean_count;
  logic [1:0]     eligible_history;

  always_ff @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_count      <= '0;
      eligible_history <= '0;
    end else if (trigger_start) begin
      clean_count      <= '0;
      eligible_history <= '0;
    end else begin
      if (write_enable) begin
        if (!write_clean) begin
          clean_count <= '0;
        end else if (!clean_count[LOG2N]) begin
          clean_count <= clean_count + 1'b1;
        end
      end
      if (phase[LOG2N-1:0] == LOG2N'(12)) begin
        eligible_history <= {eligible_history[0], clean_count[LOG2N]};
      end
    end
  end

  assign frame_eligible = eligible_history[1];

endmodule
