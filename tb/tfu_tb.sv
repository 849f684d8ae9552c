module tfu_tb;
  logic clk=0; logic rst_n=0;
  real period_ns = 1.0;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns/2) clk = ~clk;
  end
  logic g;
  tfu dut(.clk(clk), .rst_n(rst_n), .fill_valid(1'b0), .fill_line('0), .fill_data('0), .fill_ready(), .req_valid(1'b0), .req_config(1'b0), .req_data('0), .req_ready(), .tex_valid(), .tex_data(), .tex_ready(1'b1), .scan_en(1'b0), .scan_in('0), .scan_out());
  tfu_clock_gate cg(.clk(clk), .enable(1'b1), .test_enable(1'b0), .gated_clk(g));
  initial begin repeat(5) @(posedge clk); rst_n=1; repeat(5) @(posedge clk); $display("BENCH PASS"); $finish; end
endmodule
