// Scan flush of a level's netlist in shift mode
module scan_flush_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every input but the clock and the scan ports stays unknown, since shift
  // must not depend on them
`ifdef LEVEL_TOP
  tfu dut (
    .clk        (clk),
    .rst_n      (1'bx),
    .fill_valid (1'bx),
    .fill_line  ('x),
    .fill_data  ('x),
    .fill_ready (),
    .req_valid  (1'bx),
    .req_config (1'bx),
    .req_data   ('x),
    .req_ready  (),
    .tex_valid  (),
    .tex_data   (),
    .tex_ready  (1'bx),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tfu_tile dut (
    .clk         (clk),
    .rst_n       (1'bx),
    .lane_valid  ('x),
    .lane_word   ('x),
    .lane_desc   ('x),
    .lane_offset ('x),
    .lane_slot   ('x),
    .lane_pass   (1'bx),
    .lane_last   (1'bx),
    .texel_valid (),
    .texel_data  (),
    .texel_ready (1'bx),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  int longest;
  int edges;
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int seed;
    bit failed;
    logic expected;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));

    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    edges = longest + EXTRA_BITS;
    foreach (pattern[chain]) begin
      for (int bit_index = 0; bit_index < edges; bit_index++) begin
        pattern[chain].push_back(1'($urandom_range(1)));
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      early[chain] = 0;
      first_wrong[chain] = -1;
    end

    // One bit into each chain at every edge, and the chain's output checked
    // half a period later. The bit taken at edge t reaches scan_out after
    // edge t + LENGTH - 1. Until then the output must still be unknown from
    // the start, or the chain is shorter than its table says.
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      foreach (pattern[chain]) scan_in[chain] = pattern[chain][edge_index];
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
      foreach (pattern[chain]) begin
        if (edge_index >= LENGTH[chain] - 1) begin
          expected = pattern[chain][edge_index - LENGTH[chain] + 1] ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = edge_index;
          end
        end else if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
      end
    end

    failed = 1'b0;
    $display("chain        length  inverts  compared  wrong  early");
    foreach (pattern[chain]) begin
      $display("scan_out[%0d] %7d %8d %9d %6d %6d%s", chain, LENGTH[chain], INVERT[chain],
               compared[chain], wrong[chain], early[chain],
               first_wrong[chain] >= 0 ? $sformatf("  first wrong after edge %0d", first_wrong[chain]) : "");
      if (wrong[chain] || early[chain] || compared[chain] < EXTRA_BITS) failed = 1'b1;
    end
    $display("%0d edges at %.0f ns", edges, PERIOD_NS);
    if (failed) begin
      $display("FAIL scan flush");
      $error("scan flush failed");
    end else begin
      $display("PASS scan flush");
    end
    $finish;
  end

endmodule
