// Case for the four-state reset check: texel_valid without its reset term
// Beat assembly and the two-entry output FIFO of one tile, edge 10
//
// Texels of passes before a request's last are kept in an assembly register by slot.
// The last pass merges its own texels over that register and pushes the beat. The
// FIFO head drives texel_data straight from flops, and texel_ready pops it in its
// own cycle. The tile holds while both entries are full.
module tfu_out_buffer
  import tfu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_n_q,
  input  logic                        scan_en,

  input  logic                        last,
  input  logic [LANES_PER_TILE-1:0]   lane_valid,
  input  logic [LANES_PER_TILE-1:0]   lane_slot,
  input  logic [64*LANES_PER_TILE-1:0] lane_texel,
  output logic                        hold,

  input  logic                        texel_ready,
  output logic                        texel_valid,
  output logic [127:0]                texel_data
);

  localparam int SLOTS = 2;

  // This pass's texels by slot
  logic [SLOTS-1:0]       written;
  logic [SLOTS-1:0][63:0] pass_texel;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = 1'b0;
      pass_texel[s] = lane_texel[63:0];
      for (int l = 0; l < LANES_PER_TILE; l++) begin
        if (lane_valid[l] && lane_slot[l] == 1'(s)) begin
          written[s] = 1'b1;
          pass_texel[s] = lane_texel[64*l +: 64];
        end
      end
    end
  end

  // Occupancy and hold
  logic [1:0] count;
  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign hold = rst_n_q && count == 2'(OUT_BUFFER_DEPTH);
  assign push = last && !hold;
  assign pop = texel_valid && texel_ready;

  always_comb begin
    count_next = count;
    if (!rst_n_q) begin
      count_next = 2'd0;
    end else if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // texel_valid clears straight from the pin so that no beat is taken in reset
  always_ff @(posedge clk) begin
    texel_valid <= count_next != 2'd0;
  end

  // Assembly register
  logic [SLOTS-1:0][63:0] assembly;
  logic [SLOTS-1:0][63:0] beat;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic assembly_clk;

    tfu_clock_gate u_gate (
      .clk(clk),
      .enable((written[s] && !last && !hold) || !rst_n_q),
      .test_enable(scan_en),
      .gated_clk(assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      assembly[s] <= pass_texel[s];
    end

    assign beat[s] = written[s] ? pass_texel[s] : assembly[s];
  end

  // FIFO. The gate enables see only registers, so the head also reloads
  // itself when it is opened by a push that must not replace it.
  logic           head_clk;
  logic           tail_clk;
  logic [127:0]   tail;

  tfu_clock_gate u_head_gate (
    .clk(clk),
    .enable(push || count == 2'd2 || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  tfu_clock_gate u_tail_gate (
    .clk(clk),
    .enable((push && count == 2'd1) || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        texel_data <= tail;
      end
    end else if (count == 2'd0 || pop) begin
      texel_data <= beat;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= beat;
  end

endmodule
