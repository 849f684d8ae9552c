// Behavioural model of the 128x64 two-clock register file macro, with the LEF's pins.
// Read data is valid only in the cycle after a read, and a read and a write of one
// address at the same edge return unknown data.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];
  logic        write_now;
  logic [6:0]  write_line;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Write seen by the read port at the same edge
  always_comb begin
    write_now = wen_in;
    write_line = waddr_in;
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (!ren_in) begin
      rdata_out <= 'x;
    end else if (write_now && (write_line == raddr_in)) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
