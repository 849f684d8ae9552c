// Every FP16 input from 0.0 to 1.0 through the sRGB unit, then random pass-through values
module tfu_srgb_unit_tb;

  localparam int CASES = 15361;
  localparam int PASS_CASES = 4096;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        linearize;
  logic [15:0] half;
  logic [15:0] result;

  logic [31:0] cases [CASES];
  logic [15:0] expected [$];
  string       path;
  int          errors = 0;
  int          checked = 0;

  tfu_srgb dut (
    .stage_clk({4{clk}}),
    .linearize(linearize),
    .half(half),
    .result(result)
  );

  always #1 clk = ~clk;

  task automatic apply(input logic enable, input logic [15:0] value, input logic [15:0] want);
    linearize = enable;
    half = value;
    expected.push_back(want);
    @(posedge clk);
    #0.5;
    if (expected.size() >= LATENCY) begin
      logic [15:0] head;
      head = expected.pop_front();
      checked++;
      if (result !== head) begin
        errors++;
        if (errors <= 10) $display("mismatch: got %h, expected %h", result, head);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) path = "tests/cases/srgb.hex";
    // Inputs above 1.0 never occur in the file, so all ones marks a missing line
    for (int i = 0; i < CASES; i++) cases[i] = '1;
    $readmemh(path, cases);
    for (int i = 0; i < CASES; i++) begin
      if (cases[i] == '1) $fatal(1, "%s: case %0d missing", path, i);
    end

    for (int i = 0; i < CASES; i++) begin
      apply(1'b1, cases[i][31:16], cases[i][15:0]);
    end
    for (int i = 0; i < PASS_CASES; i++) begin
      logic [15:0] value;
      value = 16'($urandom);
      apply(1'b0, value, value);
    end
    for (int i = 0; i < LATENCY - 1; i++) begin
      apply(1'b0, 16'h0000, 16'h0000);
    end

    if (checked != CASES + PASS_CASES) $fatal(1, "checked %0d results", checked);
    if (errors != 0) $fatal(1, "tfu_srgb: %0d of %0d results wrong", errors, checked);
    $display("tfu_srgb: %0d results match", checked);
    $finish;
  end

endmodule
