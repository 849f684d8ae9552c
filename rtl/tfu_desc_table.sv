// Descriptor table: 32 descriptors in flip-flops, one write port and a lookup port for each lane
module tfu_desc_table
  import tfu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_q,
  input  logic                                   scan_en,

  // Write
  input  logic                                   write,
  input  logic [DESC_INDEX_BITS-1:0]             write_index,
  input  logic [DESC_BITS-1:0]                   write_desc,

  // Lookup
  input  logic [LANES-1:0][DESC_INDEX_BITS-1:0]  lookup_index,
  output logic [LANES-1:0][DESC_BITS-1:0]        lookup_desc
);

  logic [DESCRIPTORS-1:0][DESC_BITS-1:0] entry;
  logic [DESCRIPTORS-1:0]                entry_clk;

  // Entries
  for (genvar k = 0; k < DESCRIPTORS; k++) begin : g_entry
    logic [DESC_BITS-1:0] desc;

    tfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == DESC_INDEX_BITS'(k))) | ~rst_q),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (!rst_q) begin
        desc <= '0;
      end else begin
        desc <= write_desc;
      end
    end

    assign entry[k] = desc;
  end

  // Lookup
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    assign lookup_desc[l] = entry[lookup_index[l]];
  end

endmodule
