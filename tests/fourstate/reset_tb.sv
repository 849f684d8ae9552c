// Reset from an unknown start, with every register and input unknown
module reset_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_EDGES = 2;
  localparam int IDLE_EDGES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic tex_ready = 1'bx;
  wire  ready_a;
  wire  ready_b;
  wire  valid;
  wire  [19:0] scan_bits;

  // Valid inputs low from the first edge, data unknown throughout
`ifdef LEVEL_TOP
  tfu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (1'b0),
    .fill_line  ('x),
    .fill_data  ('x),
    .fill_ready (ready_a),
    .req_valid  (1'b0),
    .req_config (1'bx),
    .req_data   ('x),
    .req_ready  (ready_b),
    .tex_valid  (valid),
    .tex_data   (),
    .tex_ready  (tex_ready),
    .scan_en    (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_bits)
  );
  localparam int SCAN_BITS = 20;
  localparam bit HAS_READY = 1'b1;
`else
  tfu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_valid  ('0),
    .lane_word   ('x),
    .lane_desc   ('x),
    .lane_offset ('x),
    .lane_slot   ('x),
    .lane_pass   (1'bx),
    .lane_last   (1'b0),
    .texel_valid (valid),
    .texel_data  (),
    .texel_ready (tex_ready),
    .scan_en     (1'b0),
    .scan_in     ('x),
    .scan_out    (scan_bits[1:0])
  );
  assign ready_a = 1'b1;
  assign ready_b = 1'b1;
  assign scan_bits[19:2] = '0;
  localparam int SCAN_BITS = 2;
  localparam bit HAS_READY = 1'b0;
`endif

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %s", message);
  endtask

  // Edge R is the first edge, so the minimum reset ends at R + 1 and the
  // first edge that samples rst_n high is H = R + 2
  task automatic check_edge(int edge_index);
    string where;
    where = edge_index ? $sformatf("after edge R+%0d", edge_index) : "after edge R";
    if ($isunknown(valid)) fail($sformatf("valid unknown %s", where));
    else if (valid) fail($sformatf("valid high %s with no request", where));
    if ($isunknown(scan_bits[SCAN_BITS-1:0])) fail($sformatf("scan_out %b %s", scan_bits[SCAN_BITS-1:0], where));
    if (HAS_READY) begin
      if ($isunknown({ready_a, ready_b})) begin
        fail($sformatf("fill_ready %b req_ready %b %s", ready_a, ready_b, where));
      end else if (edge_index <= RESET_EDGES && (ready_a || ready_b)) begin
        fail($sformatf("a ready high %s, before edge H+1", where));
      end else if (edge_index > RESET_EDGES && !(ready_a && ready_b)) begin
        fail($sformatf("a ready low %s, after edge H+1", where));
      end
    end
  endtask

  initial begin
    logic ready_level;

    ready_level = 1'b1;
    if ($value$plusargs("tex_ready=%b", ready_level)) begin
    end
    $display("reset for %0d edges from an unknown start, tex_ready %b", RESET_EDGES, ready_level);

    // rst_n and tex_ready settle half a period ahead of edge R
    #(PERIOD_NS / 2.0);
    rst_n = 1'b0;
    tex_ready = ready_level;
    for (int edge_index = 0; edge_index < RESET_EDGES + IDLE_EDGES; edge_index++) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 4.0);
      if (edge_index == RESET_EDGES - 1) rst_n = 1'b1;
      if (edge_index >= 0) check_edge(edge_index);
      #(PERIOD_NS / 4.0) clk = 1'b0;
    end

    if (errors) begin
      $display("FAIL reset from unknown, %0d errors", errors);
      $error("reset failed");
    end else begin
      $display("PASS reset from unknown: outputs known after edge R, valid low for %0d edges",
               RESET_EDGES + IDLE_EDGES);
    end
    $finish;
  end

endmodule
