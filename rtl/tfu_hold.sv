// Registered reset and the top's copy of the pipeline hold.
// The tiles hold when their output buffers are full. We rebuild that count here one cycle late
// from the registered tex_ready and a shadow of the beats moving down the tile pipeline, so the
// top and every tile see the same hold in the same cycle without a wire back from the tiles.
module tfu_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic tex_ready,
  input  logic pass_beat,
  output logic rst_q,
  output logic hold
);

  logic       ready_q;
  logic [1:0] count_late;
  logic       entered;
  logic [9:2] beat_stage;
  logic       taken;
  logic [1:0] count_now;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    ready_q <= tex_ready;
  end

  // Output buffer count
  assign taken = (count_late != 2'd0) & ready_q;
  assign count_now = count_late + {1'b0, entered} - {1'b0, taken};
  assign hold = rst_q & (count_now == 2'd2);

  // Beats in flight, edges 2 to 9
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_late <= 2'd0;
      entered <= 1'b0;
      beat_stage <= '0;
    end else begin
      count_late <= count_now;
      entered <= beat_stage[9] & ~hold;
      if (!hold) begin
        beat_stage <= {beat_stage[8:2], pass_beat};
      end
    end
  end

endmodule
