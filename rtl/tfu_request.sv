// Two-entry request queue and the decoder of the packet at its head
module tfu_request
  import tfu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      rst_q,
  input  logic                                      scan_en,

  // Port
  input  logic                                      req_valid,
  input  logic                                      req_config,
  input  logic [TEXELS*TEXEL_FIELD_BITS-1:0]        req_data,
  output logic                                      req_ready,

  // Head of the queue
  input  logic                                      head_pop,
  output logic                                      head_valid,
  output logic                                      head_config,
  output logic [TEXELS-1:0][LINE_BITS-1:0]          head_line,
  output logic [TEXELS-1:0][5:0]                    head_offset,
  output logic [TEXELS-1:0][DESC_INDEX_BITS-1:0]    head_desc,
  output logic [DESC_INDEX_BITS-1:0]                config_index,
  output logic [DESC_BITS-1:0]                      config_desc
);

  localparam int PACKET_BITS = TEXELS * TEXEL_FIELD_BITS;

  logic                        accept;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic                        write_slot;
  logic                        read_slot;
  logic                        entry0_clk;
  logic                        entry1_clk;
  logic                        entry0_config;
  logic                        entry1_config;
  logic [PACKET_BITS-1:0]      entry0_data;
  logic [PACKET_BITS-1:0]      entry1_data;
  logic [PACKET_BITS-1:0]      head_data;

  assign accept = req_valid & req_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, head_pop};

  // Occupancy and slot pointers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      count <= count_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ head_pop;
    end
  end

  // Ready clears straight from the pin and needs room for a packet after the edge
  always_ff @(posedge clk) begin
    req_ready <= rst_n & rst_q & (count_next != 2'd2);
  end

  // Entries
  tfu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((accept & ~write_slot) | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  tfu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((accept & write_slot) | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_config <= req_config;
    entry0_data <= req_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_config <= req_config;
    entry1_data <= req_data;
  end

  // Head decode
  assign head_valid = count != 2'd0;
  assign head_config = read_slot ? entry1_config : entry0_config;
  assign head_data = read_slot ? entry1_data : entry0_data;

  for (genvar i = 0; i < TEXELS; i++) begin : g_field
    assign head_line[i] = head_data[TEXEL_FIELD_BITS*i + FIELD_LINE_LSB +: LINE_BITS];
    assign head_offset[i] = head_data[TEXEL_FIELD_BITS*i + FIELD_OFFSET_LSB +: 6];
    assign head_desc[i] = head_data[TEXEL_FIELD_BITS*i + FIELD_DESC_LSB +: DESC_INDEX_BITS];
  end

  assign config_index = head_data[CONFIG_INDEX_LSB +: DESC_INDEX_BITS];
  assign config_desc = head_data[CONFIG_DESC_LSB +: DESC_BITS];

endmodule
