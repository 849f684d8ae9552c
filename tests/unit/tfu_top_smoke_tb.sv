// Directed smoke test of the top level: reset release, a one-pass and a two-pass request
module tfu_top_smoke_tb;
  import tfu_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          fill_valid = 1'b0;
  logic [6:0]    fill_line = '0;
  logic [511:0]  fill_data = '0;
  logic          fill_ready;
  logic          req_valid = 1'b0;
  logic          req_config = 1'b0;
  logic [287:0]  req_data = '0;
  logic          req_ready;
  logic          tex_valid;
  logic [1023:0] tex_data;
  logic          tex_ready = 1'b1;
  logic [19:0]   scan_out;

  int edge_count = 0;
  int errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  tfu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .req_valid  (req_valid),
    .req_config (req_config),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .tex_valid  (tex_valid),
    .tex_data   (tex_data),
    .tex_ready  (tex_ready),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // Tile pins
  logic [TILES-1:0]                       pin_pass;
  logic [TILES-1:0]                       pin_last;
  logic [TILES-1:0][LANES_PER_TILE-1:0]   pin_valid;
  logic [TILES-1:0][3*LANES_PER_TILE-1:0] pin_offset;
  logic [TILES-1:0][DESC_BITS*LANES_PER_TILE-1:0] pin_desc;
  logic [TILES-1:0][64*LANES_PER_TILE-1:0] pin_word;

  for (genvar t = 0; t < TILES; t++) begin : g_pin
    assign pin_pass[t] = dut.g_tile[t].u_tile.lane_pass;
    assign pin_last[t] = dut.g_tile[t].u_tile.lane_last;
    assign pin_valid[t] = dut.g_tile[t].u_tile.lane_valid;
    assign pin_offset[t] = dut.g_tile[t].u_tile.lane_offset;
    assign pin_desc[t] = dut.g_tile[t].u_tile.lane_desc;
    assign pin_word[t] = dut.g_tile[t].u_tile.lane_word;
  end

  // Byte j of staged line 5 is FF where j and j/8 differ in bit 0, line 9 is its complement
  function automatic logic [7:0] line_byte(input int line, input int j);
    logic [7:0] value;
    value = (((j ^ (j >> 3)) & 1) != 0) ? 8'hff : 8'h00;
    return (line == 9) ? ~value : value;
  endfunction

  function automatic logic [511:0] line_data(input int line);
    logic [511:0] data;
    for (int j = 0; j < 64; j++) begin
      data[8*j +: 8] = line_byte(line, j);
    end
    return data;
  endfunction

  // Texel i on SRAM i%8 at byte 2 or 5 of the word, descriptor 0
  function automatic logic [5:0] texel_offset(input int i);
    return 6'(8 * (i % 8) + ((i < 8) ? 2 : 5));
  endfunction

  function automatic logic [287:0] request(input int second_line_texel);
    logic [287:0] data;
    data = '0;
    for (int i = 0; i < TEXELS; i++) begin
      data[TEXEL_FIELD_BITS*i + FIELD_LINE_LSB +: LINE_BITS] = (i == second_line_texel) ? 7'd9 : 7'd5;
      data[TEXEL_FIELD_BITS*i + FIELD_OFFSET_LSB +: 6] = texel_offset(i);
    end
    return data;
  endfunction

  // Descriptor 0 is R8 UNORM with every channel from R
  function automatic logic [1023:0] beat(input int second_line_texel);
    logic [1023:0] data;
    for (int i = 0; i < TEXELS; i++) begin
      int line;
      line = (i == second_line_texel) ? 9 : 5;
      data[64*i +: 64] = (line_byte(line, int'(texel_offset(i))) == 8'hff) ? {4{HALF_ONE}} : {4{HALF_ZERO}};
    end
    return data;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL edge %0d: %s", edge_count, message);
      errors++;
    end
  endtask

  // First pass at the tile pins in the cycle before edge 3, every lane on line 5
  task automatic check_pins(input bit last);
    for (int t = 0; t < TILES; t++) begin
      check(pin_pass[t] === 1'b1 && pin_last[t] === last, $sformatf("tile %0d pass or last flag", t));
      for (int k = 0; k < LANES_PER_TILE; k++) begin
        int i;
        i = (LANES_PER_TILE == 2) ? 2 * t + k : 2 * t;
        check(pin_valid[t][k] === 1'b1, $sformatf("lane %0d of tile %0d not valid", k, t));
        check(pin_offset[t][3*k +: 3] === texel_offset(i)[2:0], $sformatf("tile %0d lane %0d offset", t, k));
        check(pin_desc[t][DESC_BITS*k +: DESC_BITS] === '0, $sformatf("tile %0d lane %0d descriptor", t, k));
        check(pin_word[t][64*k +: 64] === line_data(5)[64*(i%8) +: 64], $sformatf("tile %0d lane %0d word", t, k));
      end
    end
  endtask

  int accepted;
  int taken;

  task automatic send(input int line, input int second_line_texel);
    fill_valid = 1'b1;
    fill_line = 7'(line);
    fill_data = line_data(line);
    req_valid = 1'b1;
    req_data = request(second_line_texel);
    @(negedge clk);
    accepted = edge_count;
    fill_valid = 1'b0;
    req_valid = 1'b0;
  endtask

  task automatic take(input int passes, input int second_line_texel);
    while (tex_valid !== 1'b1 && edge_count < accepted + 30) begin
      @(negedge clk);
    end
    taken = edge_count + 1;
    check(tex_valid === 1'b1, $sformatf("no beat for the %0d-pass request", passes));
    check(taken == accepted + 10 + passes, $sformatf("%0d-pass request taken %0d cycles after acceptance", passes, taken - accepted));
    check(tex_data === beat(second_line_texel), $sformatf("%0d-pass beat data", passes));
    @(negedge clk);
    check(tex_valid === 1'b0, "beat offered twice");
  endtask

  initial begin
    // Reset release, ready rises after the second edge that samples rst_n high
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(req_ready === 1'b0 && fill_ready === 1'b0, "ready high after the first edge out of reset");
    @(negedge clk);
    check(req_ready === 1'b1 && fill_ready === 1'b1, "ready low after the second edge out of reset");

    // Fill line 5 and request it at the same edge. With one lane a tile the request takes two passes.
    send(5, -1);
    repeat (2) @(negedge clk);
    check_pins(LANES_PER_TILE == 2);
    take((LANES_PER_TILE == 2) ? 1 : 2, -1);

    // Texel 8 reads line 9 from SRAM 0, where texel 0 reads line 5, so the request takes two passes
    send(9, 8);
    take(2, 8);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
