// shadow of the trigger's persistence copy with the enable of mutant 90,
// which loads on every clk edge but the last of the frame
module persistence_enable_check #(
  parameter int LOG2N = 7
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LOG2N-1:0] cadence,
  input logic             slot_next,
  input logic [1:0]       cfg_persistence,
  input logic [1:0]       persistence
);

  logic [1:0] persistence_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      persistence_shadow <= '0;
    end else if (!(&cadence)) begin
      persistence_shadow <= cfg_persistence;
    end
  end

  always_comb begin
    if (slot_next) begin
      assert (persistence_shadow == persistence);
    end
  end

endmodule

bind trigger persistence_enable_check #(.LOG2N(LOG2N)) u_enable_check (.*);
