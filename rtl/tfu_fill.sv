// Fill port registers, which are also the staging SRAMs' write registers
module tfu_fill
  import tfu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_q,
  input  logic                              scan_en,

  input  logic                              fill_valid,
  input  logic [LINE_BITS-1:0]              fill_line,
  input  logic [MACROS-1:0][63:0]           fill_data,
  output logic                              fill_ready,

  output logic                              write,
  output logic [LINE_BITS-1:0]              write_line,
  output logic [MACROS-1:0][63:0]           write_data
);

  logic accept;
  logic data_clk;

  assign accept = fill_valid & fill_ready;

  // Ready clears straight from the pin
  always_ff @(posedge clk) begin
    fill_ready <= rst_n & rst_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write <= 1'b0;
    end else begin
      write <= accept;
    end
  end

  // Line and data
  tfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_line <= fill_line;
    write_data <= fill_data;
  end

endmodule
