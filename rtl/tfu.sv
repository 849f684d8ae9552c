// Texel conversion stage: staging buffer, pass scheduler, crossbar and eight tiles
module tfu
  import tfu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Cache line returns
  input  logic          fill_valid,
  input  logic [6:0]    fill_line,
  input  logic [511:0]  fill_data,
  output logic          fill_ready,

  // Requests and configuration packets
  input  logic          req_valid,
  input  logic          req_config,
  input  logic [287:0]  req_data,
  output logic          req_ready,

  // Texels to the lerp trees
  output logic          tex_valid,
  output logic [1023:0] tex_data,
  input  logic          tex_ready,

  // Scan
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic                                   rst_q;
  logic                                   hold;

  logic                                   write;
  logic [LINE_BITS-1:0]                   write_line;
  logic [MACROS-1:0][63:0]                write_data;
  logic [MACROS-1:0][63:0]                read_bus;

  logic                                   head_valid;
  logic                                   head_config;
  logic                                   head_pop;
  logic [TEXELS-1:0][LINE_BITS-1:0]       head_line;
  logic [TEXELS-1:0][5:0]                 head_offset;
  logic [TEXELS-1:0][DESC_INDEX_BITS-1:0] head_desc;
  logic [DESC_INDEX_BITS-1:0]             config_index;
  logic [DESC_BITS-1:0]                   config_desc;
  logic                                   table_write;
  logic [LANES-1:0][DESC_INDEX_BITS-1:0]  lookup_index;
  logic [LANES-1:0][DESC_BITS-1:0]        lookup_desc;

  logic                                   pass_valid;
  logic                                   pass_last;
  logic [MACROS-1:0]                      pass_read;
  logic [MACROS-1:0][LINE_BITS-1:0]       pass_line;
  logic [LANES-1:0]                       pass_lane_valid;
  logic [LANES-1:0]                       pass_lane_slot;
  logic [LANES-1:0][2:0]                  pass_word;
  logic [LANES-1:0][2:0]                  pass_offset;
  logic [LANES-1:0][DESC_BITS-1:0]        pass_desc;

  logic [TILES-1:0]                                    lane_pass;
  logic [TILES-1:0]                                    lane_last;
  logic [TILES-1:0][LANES_PER_TILE-1:0]                lane_valid;
  logic [TILES-1:0][LANES_PER_TILE-1:0]                lane_slot;
  logic [TILES-1:0][LANES_PER_TILE-1:0][2:0]           lane_offset;
  logic [TILES-1:0][LANES_PER_TILE-1:0][DESC_BITS-1:0] lane_desc;
  logic [TILES-1:0][LANES_PER_TILE-1:0][63:0]          lane_word;
  logic [TILES-1:0]                                    tile_valid;

  // Reset and hold
  tfu_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .tex_ready (tex_ready),
    .pass_beat (pass_last),
    .rst_q     (rst_q),
    .hold      (hold)
  );

  // Fill path
  tfu_fill u_fill (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_q      (rst_q),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .write      (write),
    .write_line (write_line),
    .write_data (write_data)
  );

  // Request queue
  tfu_request u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_config   (req_config),
    .req_data     (req_data),
    .req_ready    (req_ready),
    .head_pop     (head_pop),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_line    (head_line),
    .head_offset  (head_offset),
    .head_desc    (head_desc),
    .config_index (config_index),
    .config_desc  (config_desc)
  );

  // Descriptor table
  tfu_desc_table u_desc_table (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .write        (table_write),
    .write_index  (config_index),
    .write_desc   (config_desc),
    .lookup_index (lookup_index),
    .lookup_desc  (lookup_desc)
  );

  // Pass scheduler
  tfu_pass_sched u_pass_sched (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .hold            (hold),
    .head_valid      (head_valid),
    .head_config     (head_config),
    .head_line       (head_line),
    .head_offset     (head_offset),
    .head_desc       (head_desc),
    .head_pop        (head_pop),
    .table_write     (table_write),
    .lookup_index    (lookup_index),
    .lookup_desc     (lookup_desc),
    .pass_valid      (pass_valid),
    .pass_last       (pass_last),
    .pass_read       (pass_read),
    .pass_line       (pass_line),
    .pass_lane_valid (pass_lane_valid),
    .pass_lane_slot  (pass_lane_slot),
    .pass_word       (pass_word),
    .pass_offset     (pass_offset),
    .pass_desc       (pass_desc)
  );

  // Staging SRAMs
  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    tfu_stage_ram u_ram (
      .clk        (clk),
      .rst_q      (rst_q),
      .scan_en    (scan_en),
      .hold       (hold),
      .read       (pass_read[m]),
      .read_line  (pass_line[m]),
      .read_word  (read_bus[m]),
      .write      (write),
      .write_line (write_line),
      .write_word (write_data[m])
    );
  end

  // Crossbar slices
  for (genvar t = 0; t < TILES; t++) begin : g_xbar
    tfu_xbar_slice u_xbar (
      .clk             (clk),
      .rst_q           (rst_q),
      .scan_en         (scan_en),
      .hold            (hold),
      .pass_valid      (pass_valid),
      .pass_last       (pass_last),
      .pass_lane_valid (pass_lane_valid[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .pass_lane_slot  (pass_lane_slot[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .pass_word       (pass_word[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .pass_offset     (pass_offset[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .pass_desc       (pass_desc[t*LANES_PER_TILE +: LANES_PER_TILE]),
      .read_bus        (read_bus),
      .lane_pass       (lane_pass[t]),
      .lane_last       (lane_last[t]),
      .lane_valid      (lane_valid[t]),
      .lane_slot       (lane_slot[t]),
      .lane_offset     (lane_offset[t]),
      .lane_desc       (lane_desc[t]),
      .lane_word       (lane_word[t])
    );
  end

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tfu_tile u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4+2*t +: 2]),
      .scan_out    (scan_out[4+2*t +: 2]),
      .lane_pass   (lane_pass[t]),
      .lane_last   (lane_last[t]),
      .lane_valid  (lane_valid[t]),
      .lane_slot   (lane_slot[t]),
      .lane_offset (lane_offset[t]),
      .lane_desc   (lane_desc[t]),
      .lane_word   (lane_word[t]),
      .texel_ready (tex_ready),
      .texel_valid (tile_valid[t]),
      .texel_data  (tex_data[128*t +: 128])
    );
  end

  // All output buffers move in step, and tile 0 stands for them
  assign tex_valid = tile_valid[0];

  // Tied low until the top's own four chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

endmodule
