// Texel conversions through one lane, with bubbles and random holds
module tfu_lane_unit_tb
  import tfu_pkg::*;
;

  localparam int MAX_CASES = 1 << 20;
  localparam int BUBBLE_PERCENT = 20;
  localparam int HOLD_PERCENT = 15;

  logic                 clk = 1'b0;
  logic                 rst_n_q = 1'b0;
  logic                 hold = 1'b0;
  logic                 lane_valid = 1'b0;
  logic                 lane_slot = 1'b0;
  logic [2:0]           lane_offset = '0;
  logic [DESC_BITS-1:0] lane_desc = '0;
  logic [63:0]          lane_word = '0;
  logic                 texel_valid;
  logic                 texel_slot;
  logic [63:0]          texel;

  tfu_lane dut (
    .clk(clk),
    .rst_n_q(rst_n_q),
    .scan_en(1'b0),
    .hold(hold),
    .lane_valid(lane_valid),
    .lane_slot(lane_slot),
    .lane_offset(lane_offset),
    .lane_desc(lane_desc),
    .lane_word(lane_word),
    .texel_valid(texel_valid),
    .texel_slot(texel_slot),
    .texel(texel)
  );

  always #1 clk = ~clk;

  // {descriptor, raw, expected}; all ones marks the end of a file
  logic [144:0] cases [MAX_CASES];
  logic [64:0]  expected [$];
  int           total = 0;
  int           errors = 0;
  int           checked = 0;

  task automatic load(input string path);
    int count = 0;
    for (int i = total; i < MAX_CASES; i++) cases[i] = '1;
    $readmemh(path, cases, total);
    while (total < MAX_CASES && cases[total] != '1) begin
      total++;
      count++;
    end
    if (count == 0) $fatal(1, "%s: no cases", path);
    $display("%s: %0d cases", path, count);
  endtask

  // Place the raw texel at a random aligned offset among random bytes
  function automatic void present(input logic [144:0] entry, input logic slot);
    logic [3:0]  format;
    int          bytes;
    logic [2:0]  start;
    logic [63:0] mask;
    format = entry[131:128];
    case (format)
      FMT_R8_UNORM, 4'd14, 4'd15: bytes = 1;
      FMT_RG8_UNORM, FMT_B5G6R5_UNORM, FMT_RGB5A1_UNORM: bytes = 2;
      FMT_RGBA16_SNORM, FMT_RGBA16_FLOAT, FMT_RG32_FLOAT: bytes = 8;
      default: bytes = 4;
    endcase
    lane_offset = 3'($urandom);
    start = lane_offset & ~3'(bytes - 1);
    mask = (bytes == 8) ? '1 : ((64'd1 << (8 * bytes)) - 1);
    lane_word = {$urandom, $urandom};
    lane_word = (lane_word & ~(mask << (8 * start))) | ((entry[127:64] & mask) << (8 * start));
    lane_desc = entry[144:128];
    lane_slot = slot;
  endfunction

  initial begin
    string path;
    int    next = 0;
    logic  consumed;

    load("tests/cases/formats.hex");
    if ($value$plusargs("sweep=%s", path)) load(path);

    repeat (3) @(negedge clk);
    rst_n_q = 1'b1;

    consumed = 1'b1;
    while (next < total || expected.size() != 0) begin
      @(negedge clk);

      // The output buffer would take the texel at the coming edge unless held
      hold = ($urandom_range(99) < HOLD_PERCENT);
      if (texel_valid && !hold) begin
        logic [64:0] head;
        if (expected.size() == 0) $fatal(1, "texel with none expected");
        head = expected.pop_front();
        checked++;
        if ({texel_slot, texel} !== head) begin
          errors++;
          if (errors <= 10) $display("mismatch: got %b %h, expected %b %h", texel_slot, texel, head[64], head[63:0]);
        end
      end

      if (consumed) begin
        lane_valid = 1'b0;
        if (next < total && $urandom_range(99) >= BUBBLE_PERCENT) begin
          logic slot;
          slot = 1'($urandom);
          present(cases[next], slot);
          expected.push_back({slot, cases[next][63:0]});
          lane_valid = 1'b1;
          next++;
        end
      end
      consumed = !hold;
    end

    if (checked != total) $fatal(1, "checked %0d of %0d", checked, total);
    if (errors != 0) $fatal(1, "tfu_lane: %0d of %0d texels wrong", errors, checked);
    $display("tfu_lane: %0d texels match", checked);
    $finish;
  end

endmodule
