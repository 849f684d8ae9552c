// Requests of one to three passes through a tile, with backpressure and resets in traffic
module tfu_tile_unit_tb
  import tfu_pkg::*;
;

  localparam int L = LANES_PER_TILE;
  localparam int MAX_CASES = 1 << 20;
  localparam int REQUESTS = 40000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   lane_pass = 1'b0;
  logic                   lane_last = 1'b0;
  logic [L-1:0]           lane_valid = '0;
  logic [L-1:0]           lane_slot = '0;
  logic [3*L-1:0]         lane_offset = '0;
  logic [DESC_BITS*L-1:0] lane_desc = '0;
  logic [64*L-1:0]        lane_word = '0;
  logic                   texel_ready = 1'b0;
  logic                   texel_valid;
  logic [127:0]           texel_data;
  logic [1:0]             scan_out;

  tfu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .lane_pass(lane_pass),
    .lane_last(lane_last),
    .lane_valid(lane_valid),
    .lane_slot(lane_slot),
    .lane_offset(lane_offset),
    .lane_desc(lane_desc),
    .lane_word(lane_word),
    .texel_ready(texel_ready),
    .texel_valid(texel_valid),
    .texel_data(texel_data)
  );

  always #1 clk = ~clk;

  // Case pool: {descriptor, raw, expected}; all ones marks the end
  logic [144:0] cases [MAX_CASES];
  int           total = 0;

  task automatic load(input string path);
    int count = 0;
    for (int i = total; i < MAX_CASES; i++) cases[i] = '1;
    $readmemh(path, cases, total);
    while (total < MAX_CASES && cases[total] != '1) begin
      total++;
      count++;
    end
    if (count == 0) $fatal(1, "%s: no cases", path);
  endtask

  // Hold as the top computes it: a shadow of the last-pass bits and the count
  logic [9:3] shadow_last = '0;
  logic [1:0] shadow_count = '0;
  logic       shadow_rst_n_q = 1'b0;
  logic       shadow_hold;

  assign shadow_hold = shadow_rst_n_q && shadow_count == 2'd2;

  always @(posedge clk) begin
    logic push;
    logic pop;
    push = shadow_last[9] && !shadow_hold;
    pop = texel_valid && texel_ready;
    if (!shadow_rst_n_q) begin
      shadow_last <= '0;
      shadow_count <= '0;
    end else begin
      if (!shadow_hold) shadow_last <= {shadow_last[8:3], lane_pass && lane_last};
      shadow_count <= shadow_count + 2'(push) - 2'(pop);
    end
    shadow_rst_n_q <= rst_n;
  end

  int errors = 0;
  int held = 0;

  always @(negedge clk) begin
    held += int'(shadow_hold);
    if (dut.hold !== shadow_hold) begin
      errors++;
      if (errors <= 10) $display("%0t: hold %b, expected %b", $time, dut.hold, shadow_hold);
    end
  end

  // Beats taken at the port
  logic [127:0] expected [$];
  int           taken = 0;

  always @(posedge clk) begin
    if (texel_valid && texel_ready) begin
      if (expected.size() == 0) begin
        errors++;
        $display("%0t: beat with none expected", $time);
      end else begin
        logic [127:0] head;
        head = expected.pop_front();
        taken++;
        if (texel_data !== head) begin
          errors++;
          if (errors <= 10) $display("%0t: beat %h, expected %h", $time, texel_data, head);
        end
      end
    end
  end

  // Ready pattern, changed now and then
  int ready_mode = 0;

  always @(negedge clk) begin
    if (ready_mode != 4 && $urandom_range(499) == 0) ready_mode = $urandom_range(3);
    case (ready_mode)
      0: texel_ready = 1'b1;
      1: texel_ready = 1'($urandom);
      2: texel_ready = !texel_ready;
      3: texel_ready = ($urandom_range(9) == 0);
      default: texel_ready = 1'b0;
    endcase
  end

  task automatic idle();
    lane_pass = 1'b0;
    lane_last = 1'($urandom);
    lane_valid = '0;
    lane_word = {L{$urandom, $urandom}};
  endtask

  // Present one pass and keep it until an edge without hold takes it
  task automatic issue(input logic last, input logic [L-1:0] valid, input logic [L-1:0] slot,
                       input logic [L-1:0][144:0] entry);
    lane_pass = 1'b1;
    lane_last = last;
    lane_valid = valid;
    lane_slot = slot;
    for (int l = 0; l < L; l++) begin
      logic [3:0]  format;
      int          bytes;
      logic [2:0]  offset;
      logic [2:0]  start;
      logic [63:0] mask;
      logic [63:0] word;
      format = entry[l][131:128];
      case (format)
        FMT_R8_UNORM, 4'd14, 4'd15: bytes = 1;
        FMT_RG8_UNORM, FMT_B5G6R5_UNORM, FMT_RGB5A1_UNORM: bytes = 2;
        FMT_RGBA16_SNORM, FMT_RGBA16_FLOAT, FMT_RG32_FLOAT: bytes = 8;
        default: bytes = 4;
      endcase
      offset = 3'($urandom);
      start = offset & ~3'(bytes - 1);
      mask = (bytes == 8) ? '1 : ((64'd1 << (8 * bytes)) - 1);
      word = {$urandom, $urandom};
      word = (word & ~(mask << (8 * start))) | ((entry[l][127:64] & mask) << (8 * start));
      lane_offset[3*l +: 3] = offset;
      lane_desc[DESC_BITS*l +: DESC_BITS] = entry[l][144:128];
      lane_word[64*l +: 64] = word;
    end
    forever begin
      logic moves;
      moves = !shadow_hold;
      @(negedge clk);
      if (moves) break;
    end
    idle();
  endtask

  task automatic request();
    int                passes;
    int                pass_of [2];
    logic [1:0][144:0] texels;
    texels[0] = cases[$urandom_range(total - 1)];
    texels[1] = cases[$urandom_range(total - 1)];
    passes = (L == 1) ? 2 + $urandom_range(1) : 1 + $urandom_range(2);
    pass_of[0] = $urandom_range(passes - 1);
    do pass_of[1] = $urandom_range(passes - 1); while (L == 1 && pass_of[1] == pass_of[0]);
    expected.push_back({texels[1][63:0], texels[0][63:0]});
    for (int p = 0; p < passes; p++) begin
      logic [L-1:0]           valid = '0;
      logic [L-1:0]           slot = '0;
      logic [L-1:0][144:0]    entry = '0;
      for (int s = 0; s < 2; s++) begin
        if (pass_of[s] == p) begin
          int l;
          l = (L == 1) ? 0 : s;
          valid[l] = 1'b1;
          slot[l] = 1'(s);
          entry[l] = texels[s];
        end
      end
      issue(p == passes - 1, valid, slot, entry);
      if ($urandom_range(9) == 0) begin
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end
  endtask

  // Reset for two or three cycles with garbage on the lane inputs, every other
  // time during a stall. A beat taken at the first reset edge is still checked,
  // and everything behind it is dropped.
  task automatic reset_in_traffic(input logic stall);
    if (stall) begin
      ready_mode = 4;
      lane_pass = 1'b1;
      lane_last = 1'b1;
      while (!shadow_hold) @(negedge clk);
    end
    rst_n = 1'b0;
    lane_pass = 1'b1;
    lane_last = 1'b1;
    lane_valid = '1;
    @(posedge clk);
    #0.5;
    if (texel_valid !== 1'b0) begin
      errors++;
      $display("%0t: texel_valid high after the first reset edge", $time);
    end
    expected.delete();
    repeat (1 + $urandom_range(1)) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle();
    @(negedge clk);
    ready_mode = 1;
    if (texel_valid !== 1'b0) begin
      errors++;
      $display("%0t: texel_valid high after reset", $time);
    end
  endtask

  int resets = 0;

  initial begin
    string path;
    load("tests/cases/formats.hex");
    if ($value$plusargs("sweep=%s", path)) load(path);

    idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int r = 0; r < REQUESTS; r++) begin
      if ($urandom_range(2999) == 0) begin
        reset_in_traffic(resets % 2 == 1);
        resets++;
      end
      request();
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(4)) @(negedge clk);
      end
    end

    ready_mode = 0;
    repeat (40) @(negedge clk);

    if (expected.size() != 0) $fatal(1, "%0d beats never came", expected.size());
    if (errors != 0) $fatal(1, "tfu_tile: %0d errors in %0d beats", errors, taken);
    if (resets == 0 || held == 0) $fatal(1, "%0d resets and %0d held cycles", resets, held);
    $display("tfu_tile (%0d lanes): %0d beats match, %0d held cycles, %0d resets in traffic", L, taken, held, resets);
    $finish;
  end

endmodule
