// Stimulus helpers of the texel conversion stage testbench
package tfu_stimulus_pkg;

  typedef struct packed {
    bit         is_config;
    bit [287:0] data;
    bit [31:0]  vector_row;
  } packet_t;

  localparam bit [31:0] NO_VECTOR = 32'hffff_ffff;

  function automatic bit percent(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // The larger helpers stay out of line. Inlined at every call site, they made the
  // generated C++ too large to compile in reasonable time.
  function automatic bit [511:0] random_line_data();
    /*verilator no_inline_task*/
    bit [511:0] data;
    for (int i = 0; i < 16; i++) data[32 * i +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit [17:0] texel_field(int line, int offset, int index);
    return {5'(index), 6'(offset), 7'(line)};
  endfunction

  function automatic bit [11:0] swizzle_of(int r, int g, int b, int a);
    return {3'(a), 3'(b), 3'(g), 3'(r)};
  endfunction

  function automatic packet_t request_packet(bit [287:0] fields);
    return '{is_config: 1'b0, data: fields, vector_row: NO_VECTOR};
  endfunction

  // Bits above 21 are ignored by the block, so they carry noise.
  function automatic packet_t config_packet(int index, bit [16:0] descriptor);
    /*verilator no_inline_task*/
    packet_t packet;
    bit [511:0] noise;
    noise = random_line_data();
    packet.is_config = 1'b1;
    packet.data = {noise[265:0], descriptor, 5'(index)};
    packet.vector_row = NO_VECTOR;
    return packet;
  endfunction

  function automatic bit [16:0] make_descriptor(int format, bit [11:0] swizzle, bit srgb);
    return {srgb, swizzle, 4'(format)};
  endfunction

  function automatic bit [16:0] random_descriptor();
    return 17'($urandom);
  endfunction

  // Random requests

  function automatic bit [287:0] random_fields(int style);
    /*verilator no_inline_task*/
    bit [287:0] fields;
    int lines [4];
    int count;
    int index;
    int sram_line [8];

    fields = '0;
    index = pick(0, 31);
    count = pick(1, 4);
    for (int k = 0; k < 4; k++) lines[k] = pick(0, 127);
    for (int m = 0; m < 8; m++) sram_line[m] = pick(0, 127);

    for (int i = 0; i < 16; i++) begin
      case (style)
        0: fields[18 * i +: 18] = texel_field(lines[pick(0, count - 1)], pick(0, 63), index);
        1: fields[18 * i +: 18] = texel_field(pick(0, 127), pick(0, 63), pick(0, 31));
        2: begin
          int offset;
          offset = pick(0, 63);
          fields[18 * i +: 18] = texel_field(sram_line[offset / 8], offset, index);
        end
        default: fields[18 * i +: 18] = texel_field(lines[pick(0, count - 1)], 8 * pick(0, 1) + pick(0, 7), index);
      endcase
    end
    return fields;
  endfunction

  function automatic packet_t random_packet(int config_pct);
    /*verilator no_inline_task*/
    if (percent(config_pct)) return config_packet(pick(0, 31), random_descriptor());
    return request_packet(random_fields(pick(0, 3)));
  endfunction

  function automatic bit [287:0] one_pass_fields(int index, int bits);
    /*verilator no_inline_task*/
    bit [287:0] fields;
    int lines [8];
    int bytes;

    bytes = bits / 8;
    for (int m = 0; m < 8; m++) lines[m] = pick(0, 127);
    for (int i = 0; i < 16; i++) begin
      int sram;
      sram = (bits == 64) ? i % 8 : i / 2;
      fields[18 * i +: 18] = texel_field(lines[sram], 8 * sram + (bits == 64 ? 0 : bytes * (i % 2)) + pick(0, 7) % bytes, index);
    end
    return fields;
  endfunction

  function automatic bit [287:0] two_pass_fields(int index);
    /*verilator no_inline_task*/
    bit [287:0] fields;
    int lines [16];

    for (int k = 0; k < 16; k++) lines[k] = pick(0, 127);
    for (int m = 0; m < 8; m++) if (lines[m + 8] == lines[m]) lines[m + 8] = (lines[m] + 1) % 128;
    for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(lines[i], 8 * (i % 8) + pick(0, 7), index);
    return fields;
  endfunction

  // The first texels share SRAM 4 on distinct lines, and the rest read line 2 elsewhere.
  function automatic bit [287:0] passes_fields(int passes, int index);
    /*verilator no_inline_task*/
    bit [287:0] fields;
    for (int i = 0; i < 16; i++) begin
      if (i < passes) fields[18 * i +: 18] = texel_field(i * 8 + 4, 8 * 4 + pick(0, 7), index);
      else fields[18 * i +: 18] = texel_field(2, 8 * (i % 8 == 4 ? 0 : i % 8) + pick(0, 7), index);
    end
    return fields;
  endfunction

endpackage
