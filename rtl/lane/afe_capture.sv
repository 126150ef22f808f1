// AFE pin registers of the lane, inputs and outputs.
module afe_capture #(
  parameter int DFE_TAPS = kabru_pkg::DFE_TAPS
) (
  input  logic                                          clk,
  input  logic                                          rst_n,

  // AFE INPUTS
  input  logic [2*kabru_pkg::SYMBOLS-1:0]               afe_data,
  input  logic [kabru_pkg::SYMBOLS-1:0]                 afe_err,
  input  logic [kabru_pkg::SYMBOLS-1:0]                 afe_mon,
  output logic [2*kabru_pkg::SYMBOLS-1:0]               rx_data,
  output logic [kabru_pkg::SYMBOLS-1:0]                 rx_err,
  output logic [kabru_pkg::SYMBOLS-1:0]                 rx_mon,

  // LOOP CODE AND HELD CONFIGURATION
  input  logic [kabru_pkg::PI_BITS-1:0]                 pi_code_next,
  input  logic [DFE_TAPS*kabru_pkg::DFE_BITS-1:0]       held_dfe,
  input  logic [kabru_pkg::CTLE_BITS-1:0]               held_ctle,
  input  logic [3*kabru_pkg::THRESH_BITS-1:0]           held_thresh,
  input  logic [kabru_pkg::ELEVEL_BITS-1:0]             held_elevel,
  input  logic [kabru_pkg::OFFSET_BITS-1:0]             held_offset,
  input  logic                                          rx_load,

  // AFE OUTPUTS
  output logic [kabru_pkg::PI_BITS-1:0]                 afe_pi_code,
  output logic [DFE_TAPS*kabru_pkg::DFE_BITS-1:0]       afe_dfe,
  output logic [kabru_pkg::CTLE_BITS-1:0]               afe_ctle,
  output logic [3*kabru_pkg::THRESH_BITS-1:0]           afe_thresh,
  output logic [kabru_pkg::ELEVEL_BITS-1:0]             afe_elevel,
  output logic [kabru_pkg::OFFSET_BITS-1:0]             afe_mon_offset
);

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data <= '0;
      rx_err  <= '0;
      rx_mon  <= '0;
    end else begin
      rx_data <= afe_data;
      rx_err  <= afe_err;
      rx_mon  <= afe_mon;
    end
  end

  // INTERPOLATOR CODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afe_pi_code <= '0;
    end else begin
      afe_pi_code <= pi_code_next;
    end
  end

  // WEIGHTS AND OFFSET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afe_dfe        <= '0;
      afe_ctle       <= '0;
      afe_thresh     <= '0;
      afe_elevel     <= '0;
      afe_mon_offset <= '0;
    end else if (rx_load) begin
      afe_dfe        <= held_dfe;
      afe_ctle       <= held_ctle;
      afe_thresh     <= held_thresh;
      afe_elevel     <= held_elevel;
      afe_mon_offset <= held_offset;
    end
  end

endmodule
