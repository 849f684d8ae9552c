// Pass scheduler and pass register.
// The request at the head of the queue issues one pass at every edge that is not held. In a pass
// each SRAM reads the line of the lowest unserved texel that needs it, every unserved texel on that
// SRAM and line is served with it, and with one lane a tile a lane also takes at most one texel of
// its pair. A served mask carries the request over its passes, and the head pops at the edge of its
// last pass, while a configuration packet takes one slot and writes the descriptor table instead.
module tfu_pass_sched
  import tfu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_q,
  input  logic                                   scan_en,
  input  logic                                   hold,

  // Queue head
  input  logic                                   head_valid,
  input  logic                                   head_config,
  input  logic [TEXELS-1:0][LINE_BITS-1:0]       head_line,
  input  logic [TEXELS-1:0][5:0]                 head_offset,
  input  logic [TEXELS-1:0][DESC_INDEX_BITS-1:0] head_desc,
  output logic                                   head_pop,
  output logic                                   table_write,

  // Descriptor lookup
  output logic [LANES-1:0][DESC_INDEX_BITS-1:0]  lookup_index,
  input  logic [LANES-1:0][DESC_BITS-1:0]        lookup_desc,

  // Pass register
  output logic                                   pass_valid,
  output logic                                   pass_last,
  output logic [MACROS-1:0]                      pass_read,
  output logic [MACROS-1:0][LINE_BITS-1:0]       pass_line,
  output logic [LANES-1:0]                       pass_lane_valid,
  output logic [LANES-1:0]                       pass_lane_slot,
  output logic [LANES-1:0][2:0]                  pass_word,
  output logic [LANES-1:0][2:0]                  pass_offset,
  output logic [LANES-1:0][DESC_BITS-1:0]        pass_desc
);

  logic                                head_request;
  logic [TEXELS-1:0]                   served;
  logic [TEXELS-1:0]                   unserved;
  logic [TEXELS-1:0][2:0]              word;
  logic [TEXELS-1:0][TEXELS-1:0]       same_word;
  logic [TEXELS-1:0][TEXELS-1:0]       other_line;
  logic [TEXELS-1:0]                   serve;
  logic [TEXELS-1:0]                   sets_line;
  logic                                last;
  logic [MACROS-1:0]                   macro_read;
  logic [MACROS-1:0][LINE_BITS-1:0]    macro_line;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0]                    lane_slot;
  logic [LANES-1:0][2:0]               lane_word;
  logic [LANES-1:0][2:0]               lane_offset;
  logic                                data_clk;

  assign head_request = head_valid & ~head_config;

  for (genvar i = 0; i < TEXELS; i++) begin : g_texel
    assign word[i] = head_offset[i][5:3];
    assign unserved[i] = head_request & ~served[i];
  end

  // Pairs of texels on one SRAM, earlier texel j against texel i
  always_comb begin
    for (int i = 0; i < TEXELS; i++) begin
      for (int j = 0; j < TEXELS; j++) begin
        same_word[i][j] = (j < i) && (word[j] == word[i]);
        other_line[i][j] = same_word[i][j] && (head_line[j] != head_line[i]);
      end
    end
  end

  // Texels served in this pass
  if (LANES_PER_TILE == 2) begin : g_two_lanes
    logic [TEXELS-1:0] leader;

    // The lane rule never binds, so the lowest unserved texel of each SRAM chooses the line and
    // we resolve all sixteen texels in parallel.
    always_comb begin
      for (int i = 0; i < TEXELS; i++) begin
        leader[i] = unserved[i] && !(|(same_word[i] & unserved));
      end
      for (int i = 0; i < TEXELS; i++) begin
        serve[i] = unserved[i] && !(|(other_line[i] & leader));
      end
    end

    assign sets_line = leader;
  end else begin : g_one_lane
    // A texel of a pair is only served if its partner is not, so the pairs resolve in order. This
    // chain is eight pairs deep and is the slow path of the one-lane build.
    always_comb begin
      serve = '0;
      for (int t = 0; t < TEXELS / 2; t++) begin
        serve[2*t] = unserved[2*t] && !(|(other_line[2*t] & serve));
        serve[2*t+1] = unserved[2*t+1] && !serve[2*t] && !(|(other_line[2*t+1] & serve));
      end
    end

    assign sets_line = serve;
  end

  assign last = &(served | serve);

  // SRAM lines
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_read[m] = 1'b0;
      macro_line[m] = '0;
      for (int i = 0; i < TEXELS; i++) begin
        macro_read[m] = macro_read[m] | (sets_line[i] && word[i] == 3'(m));
        macro_line[m] = macro_line[m] | ({LINE_BITS{sets_line[i] && word[i] == 3'(m)}} & head_line[i]);
      end
    end
  end

  // Lane fields
  if (LANES_PER_TILE == 2) begin : g_two_lane_fields
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_valid[l] = serve[l];
      assign lane_slot[l] = 1'(l % 2);
      assign lane_word[l] = word[l];
      assign lane_offset[l] = head_offset[l][2:0];
      assign lookup_index[l] = head_desc[l];
    end
  end else begin : g_one_lane_fields
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_valid[l] = serve[2*l] | serve[2*l+1];
      assign lane_slot[l] = serve[2*l+1];
      assign lane_word[l] = lane_slot[l] ? word[2*l+1] : word[2*l];
      assign lane_offset[l] = lane_slot[l] ? head_offset[2*l+1][2:0] : head_offset[2*l][2:0];
      assign lookup_index[l] = lane_slot[l] ? head_desc[2*l+1] : head_desc[2*l];
    end
  end

  // Slots
  assign head_pop = head_valid & ~hold & (head_config | last);
  assign table_write = head_valid & ~hold & head_config;

  // Pass register, valid bits
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      served <= '0;
      pass_valid <= 1'b0;
      pass_last <= 1'b0;
      pass_read <= '0;
      pass_lane_valid <= '0;
    end else if (!hold) begin
      served <= last ? '0 : served | serve;
      pass_valid <= head_request;
      pass_last <= last;
      pass_read <= macro_read;
      pass_lane_valid <= lane_valid;
    end
  end

  // Pass register, data
  tfu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((head_request & ~hold) | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pass_line <= macro_line;
    pass_word <= lane_word;
    pass_offset <= lane_offset;
    pass_desc <= lookup_desc;
  end

  // With two lanes a tile the slot is the lane's own index, a constant, so it is not registered
  if (LANES_PER_TILE == 2) begin : g_two_lane_slot
    assign pass_lane_slot = lane_slot;
  end else begin : g_one_lane_slot
    always_ff @(posedge data_clk) begin
      pass_lane_slot <= lane_slot;
    end
  end

endmodule
