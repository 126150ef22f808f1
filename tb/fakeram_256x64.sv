`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int row = 0; row < 256; row++) mem[row] <= 'x;
        rd_out <= 'x;
      end else begin
        // Stored as written; the platform's own model ORs it into the old word.
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      // Read data is only defined after an enabled edge.
      rd_out <= 'x;
    end
  end

endmodule
