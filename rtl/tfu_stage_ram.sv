// One staging SRAM with its gated clocks and the re-read of its last line during a hold
module tfu_stage_ram
  import tfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic                 scan_en,
  input  logic                 hold,

  // Read port
  input  logic                 read,
  input  logic [LINE_BITS-1:0] read_line,
  output logic [63:0]          read_word,

  // Write port
  input  logic                 write,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [63:0]          write_word
);

  logic                 read_enable;
  logic [LINE_BITS-1:0] line;
  logic                 last_read;
  logic [LINE_BITS-1:0] last_line;
  logic                 read_clk;
  logic                 write_clk;

  // While held we read the previous line again, because the macro's output is only valid in the
  // cycle after a read and the tile still has to take that word.
  assign read_enable = hold ? last_read : read;
  assign line = hold ? last_line : read_line;

  always_ff @(posedge clk) begin
    last_read <= read_enable;
  end

  always_ff @(posedge read_clk) begin
    last_line <= line;
  end

  // Clock gates
  tfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tfu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Macro
  fakeregfile_128x64 u_regfile (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (line),
    .rdata_out (read_word),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_line),
    .wdata_in  (write_word),
    .wmask_in  ({64{1'b1}})
  );

endmodule
