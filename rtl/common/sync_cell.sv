// Two-flop synchronizer for independent single bits.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] sync;

  // First stage samples the crossing directly, with no gate in front of it
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync <= '0;
    end else begin
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
