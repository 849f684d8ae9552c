// Self-checking top-level testbench of the texel conversion stage
module tfu_tb;
  import tfu_ref_pkg::*;
  import tfu_stimulus_pkg::*;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_CASES = 8192;
  localparam int SRGB_CASES = 15361;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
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

  // Reference state
  bit [511:0] staged [128];
  bit [127:0] staged_known = '0;
  bit [16:0]  descriptors [32];

  typedef struct packed {
    bit [1023:0] data;
    bit [15:0]   known;
    bit [287:0]  fields;
    bit [31:0]   serial;
    bit [63:0]   accepted;
    bit [7:0]    passes;
    bit [3:0]    section;
  } beat_t;

  beat_t      expected[$];

  // Slots, passes in flight and the output buffer, which advance only while the pipeline does not hold
  typedef struct packed {
    bit        is_request;
    bit [7:0]  slots;
    bit [63:0] accepted;
  } queued_t;

  queued_t    request_queue[$];
  int         in_flight[$];
  int         buffer_count = 0;

  // Directed cases from the reference model
  bit [144:0] format_cases [MAX_CASES];
  bit [31:0]  srgb_cases [SRGB_CASES];
  int         case_count = 0;

  // Status
  longint edge_count = 0;
  bit     reset_seen = 1'b0;
  bit     in_reset = 1'b0;
  int     low_edges = 0;
  longint reset_edge = -1;
  longint release_edge = -1;
  bit     allow_undefined = 1'b0;
  int     errors = 0;
  int     serial = 0;
  int     beats_taken = 0;
  int     hold_cycles = 0;
  int     requests_accepted = 0;
  int     configs_accepted = 0;
  int     fills_accepted = 0;
  int     unchecked_texels = 0;
  int     refill_breaks = 0;
  int     discarded = 0;
  bit [3:0] section = 4'd0;
  int     section_beats [16];
  longint section_first [16];
  longint section_last [16];
  int     section_latency [16];
  longint last_latency = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
      $error("%s", message);
    end
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stimulus
  typedef struct packed {
    bit [6:0]   line;
    bit [511:0] data;
  } fill_t;

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_MANUAL} ready_mode_t;

  fill_t       fill_queue[$];
  packet_t     packet_queue[$];
  packet_t     packet_shown = '0;
  bit          auto_ports = 1'b1;
  bit          junk_when_idle = 1'b0;
  int          packet_gap_pct = 0;
  int          random_fill_pct = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_pct = 50;
  bit          fill_fired = 1'b0;
  bit          req_fired = 1'b0;

  function automatic bit [127:0] busy_lines();
    bit [127:0] lines;
    lines = '0;
    foreach (expected[k]) begin
      for (int i = 0; i < 16; i++) lines[expected[k].fields[18 * i +: 7]] = 1'b1;
    end
    return lines;
  endfunction

  // Port drivers
  function automatic void drive_ports();
    int line;
    bit [127:0] busy;

    if (auto_ports) begin
      if (!(fill_valid && !fill_fired)) begin
        fill_valid = 1'b0;
        if (junk_when_idle) begin
          fill_line = 7'($urandom);
          fill_data = random_line_data();
        end
        busy = busy_lines();
        if (fill_queue.size() > 0) begin
          if (allow_undefined || !busy[fill_queue[0].line]) begin
            fill_valid = 1'b1;
            fill_line = fill_queue[0].line;
            fill_data = fill_queue[0].data;
            void'(fill_queue.pop_front());
          end
        end else if (random_fill_pct > 0 && percent(random_fill_pct)) begin
          line = pick(0, 127);
          for (int k = 0; k < 128 && !fill_valid; k++) begin
            if (!busy[(line + k) % 128]) begin
              fill_valid = 1'b1;
              fill_line = 7'((line + k) % 128);
              fill_data = random_line_data();
            end
          end
        end
      end

      if (!(req_valid && !req_fired)) begin
        req_valid = 1'b0;
        if (junk_when_idle) begin
          req_config = 1'($urandom);
          req_data = 288'(random_line_data());
        end
        if (packet_queue.size() > 0 && !percent(packet_gap_pct)) begin
          packet_shown = packet_queue.pop_front();
          req_valid = 1'b1;
          req_config = packet_shown.is_config;
          req_data = packet_shown.data;
        end
      end
    end

    case (ready_mode)
      READY_HIGH: tex_ready = 1'b1;
      READY_TOGGLE: tex_ready = !tex_ready;
      READY_RANDOM: tex_ready = percent(ready_pct);
      default: begin
      end
    endcase
  endfunction

  // Reference model, one edge at a time

  function automatic void take_beat(logic [1023:0] data);
    beat_t beat;
    int mismatches;
    longint latency;
    bit [17:0] field;

    if (expected.size() == 0) begin
      fail("beat taken with no request outstanding");
      return;
    end
    beat = expected.pop_front();
    mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      if (!beat.known[i]) begin
        unchecked_texels++;
        continue;
      end
      if (data[64 * i +: 64] !== beat.data[64 * i +: 64]) begin
        mismatches++;
        if (mismatches <= 3) begin
          field = beat.fields[18 * i +: 18];
          fail($sformatf("request %0d texel %0d (line %0d offset %0d descriptor %0d = %h, word %h): expected %h got %h",
                         beat.serial, i, field[6:0], field[12:7], field[17:13], descriptors[field[17:13]],
                         staged[field[6:0]][64 * field[12:10] +: 64], beat.data[64 * i +: 64], data[64 * i +: 64]));
        end
      end
    end

    latency = edge_count - longint'(beat.accepted);
    last_latency = latency;

    if (section_beats[beat.section] == 0) section_first[beat.section] = edge_count;
    section_beats[beat.section]++;
    section_last[beat.section] = edge_count;
    if (int'(latency) > section_latency[beat.section]) section_latency[beat.section] = int'(latency);
    beats_taken++;
  endfunction

  function automatic void accept_fill(bit [6:0] line, bit [511:0] data);
    foreach (expected[k]) begin
      for (int i = 0; i < 16; i++) begin
        if (expected[k].fields[18 * i +: 7] == line && expected[k].known[i]) begin
          expected[k].known[i] = 1'b0;
          refill_breaks++;
          if (!allow_undefined) fail($sformatf("bench refilled line %0d under request %0d", line, expected[k].serial));
        end
      end
    end
    staged[line] = data;
    staged_known[line] = 1'b1;
    fills_accepted++;
  endfunction

  function automatic void accept_packet(packet_t packet);
    beat_t beat;
    bit [17:0] field;
    bit [63:0] word;
    bit [16:0] descriptor;
    bit [144:0] vector;
    int row;
    int bytes;
    int start;

    if (packet.is_config) begin
      descriptors[packet.data[4:0]] = packet.data[21:5];
      request_queue.push_back('{is_request: 1'b0, slots: 8'd1, accepted: edge_count});
      configs_accepted++;
    end else begin
      beat = '0;
      beat.fields = packet.data;
      beat.serial = serial++;
      beat.accepted = edge_count;
      beat.section = section;
      for (int i = 0; i < 16; i++) begin
        field = packet.data[18 * i +: 18];
        word = staged[field[6:0]][64 * field[12:10] +: 64];
        descriptor = descriptors[field[17:13]];
        beat.data[64 * i +: 64] = convert_texel(descriptor, word, field[9:7]);
        beat.known[i] = staged_known[field[6:0]];
        if (!staged_known[field[6:0]] && !allow_undefined) begin
          fail($sformatf("bench requested line %0d, which holds no defined data", field[6:0]));
        end

        if (packet.vector_row != NO_VECTOR) begin
          row = (int'(packet.vector_row) + i) % case_count;
          vector = format_cases[row];
          bytes = texel_bits(vector[131:128]) / 8;
          start = int'(field[9:7]) & ~(bytes - 1);
          if (descriptor != vector[144:128] || ((word >> (8 * start)) & ((64'd1 << (8 * bytes)) - 1)) != vector[127:64]) begin
            fail($sformatf("bench placed case %0d wrongly", row));
          end
          beat.data[64 * i +: 64] = vector[63:0];
        end
      end
      beat.passes = 8'(pass_count(packet.data));
      request_queue.push_back('{is_request: 1'b1, slots: beat.passes, accepted: edge_count});
      expected.push_back(beat);
      requests_accepted++;
    end
  endfunction

  // The head of the queue issues one slot at each edge after it became the head, and a
  // request's beat enters the output buffer nine edges after its last pass. Nothing moves at
  // an edge where the buffer held two beats, while tex_ready pops it at any edge.
  function automatic void advance_pipeline(bit ready_now);
    bit held;
    bit popped;
    int entered;

    held = buffer_count == 2;
    popped = ready_now && buffer_count > 0;
    entered = 0;
    if (held) begin
      hold_cycles++;
    end else begin
      foreach (in_flight[k]) in_flight[k]--;
      while (in_flight.size() > 0 && in_flight[0] == 0) begin
        void'(in_flight.pop_front());
        entered++;
      end
      if (request_queue.size() > 0 && longint'(request_queue[0].accepted) < edge_count) begin
        request_queue[0].slots--;
        if (request_queue[0].slots == 0) begin
          if (request_queue[0].is_request) in_flight.push_back(9);
          void'(request_queue.pop_front());
        end
      end
    end
    buffer_count = buffer_count - int'(popped) + entered;
  endfunction

  function automatic void update_edge(bit reset_low, bit ready_now, bit fill_now, bit [6:0] line_now, bit [511:0] fill_data_now,
                             bit req_now, packet_t packet_now, bit tex_now, logic [1023:0] tex_data_now);
    if (reset_low) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_seen = 1'b1;
        reset_edge = edge_count;
        low_edges = 0;
        discarded += expected.size();
        expected.delete();
        request_queue.delete();
        in_flight.delete();
        buffer_count = 0;
        staged_known = '0;
        foreach (descriptors[i]) descriptors[i] = '0;
      end
      low_edges++;
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      if (low_edges < 2) fail("bench held rst_n low for fewer than two cycles");
    end
    if (!reset_seen) return;

    advance_pipeline(ready_now);
    if (tex_now) take_beat(tex_data_now);
    if (fill_now) accept_fill(line_now, fill_data_now);
    if (req_now) accept_packet(packet_now);
  endfunction

  // Output checks after each edge
  logic          shown_valid = 1'b0;
  logic [1023:0] shown_data = '0;

  function automatic void check_outputs(bit tex_now);
    if (!reset_seen) return;

    if (in_reset || edge_count == release_edge) begin
      if (req_ready !== 1'b0 || fill_ready !== 1'b0 || tex_valid !== 1'b0) begin
        fail($sformatf("in reset (edge %0d after the first low edge): req_ready %b fill_ready %b tex_valid %b",
                       edge_count - reset_edge, req_ready, fill_ready, tex_valid));
      end
      return;
    end

    if (fill_ready !== 1'b1) fail($sformatf("fill_ready is %b out of reset", fill_ready));
    if (edge_count == release_edge + 1 && req_ready !== 1'b1) fail("req_ready did not rise after the second edge out of reset");
    if (req_ready !== (request_queue.size() <= 1)) begin
      fail($sformatf("req_ready is %b with %0d packets queued", req_ready, request_queue.size()));
    end

    if (tex_valid === 1'b1 && expected.size() == 0) fail("beat offered with no request outstanding");
    else if (tex_valid !== (buffer_count > 0)) begin
      fail($sformatf("tex_valid is %b with %0d beats in the output buffer, next request %0d accepted at edge %0d",
                     tex_valid, buffer_count, expected.size() > 0 ? expected[0].serial : -1,
                     expected.size() > 0 ? longint'(expected[0].accepted) : -1));
    end
    if (shown_valid === 1'b1 && !tex_now) begin
      if (tex_valid !== 1'b1) fail("tex_valid fell before the beat was taken");
      else if (tex_data !== shown_data) fail("tex_data changed before the beat was taken");
    end
  endfunction

  // Sampling at the falling edge, where the outputs of the last edge are stable. The
  // tests change inputs a quarter period after the rising edge, the drivers at the
  // falling edge, so neither races the block's registers.
  bit            sample_reset_low = 1'b0;
  bit            sample_ready = 1'b0;
  bit            sample_fill = 1'b0;
  bit            sample_req = 1'b0;
  bit            sample_tex = 1'b0;
  bit [6:0]      sample_line = '0;
  bit [511:0]    sample_fill_data = '0;
  packet_t       sample_packet = '0;
  logic [1023:0] sample_tex_data = '0;

  always @(negedge clk) begin
    check_outputs(sample_tex && !sample_reset_low);

    drive_ports();
    sample_reset_low = (rst_n == 1'b0);
    sample_ready = (tex_ready == 1'b1);
    sample_fill = fill_valid && fill_ready === 1'b1;
    sample_req = req_valid && req_ready === 1'b1;
    sample_tex = tex_valid === 1'b1 && tex_ready;
    sample_line = fill_line;
    sample_fill_data = fill_data;
    sample_packet = auto_ports ? packet_shown : '{is_config: req_config, data: req_data, vector_row: NO_VECTOR};
    sample_tex_data = tex_data;
    shown_valid = tex_valid;
    shown_data = tex_data;
  end

  always @(posedge clk) begin
    edge_count++;
    fill_fired = sample_fill;
    req_fired = sample_req;
    update_edge(sample_reset_low, sample_ready, sample_fill, sample_line, sample_fill_data, sample_req, sample_packet,
                sample_tex, sample_tex_data);
  end

  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Sequencing helpers

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit busy();
    return fill_queue.size() > 0 || packet_queue.size() > 0 || (fill_valid && !fill_fired) || (req_valid && !req_fired) ||
           expected.size() > 0 || request_queue.size() > 0;
  endfunction

  task automatic drain(int limit = 3000);
    int waited;
    int saved_fill_pct;

    saved_fill_pct = random_fill_pct;
    waited = 0;
    while (busy() && waited < limit) begin
      if (packet_queue.size() == 0) random_fill_pct = 0;
      step();
      waited++;
    end
    if (busy()) fail($sformatf("traffic did not drain in %0d cycles (%0d beats outstanding)", limit, expected.size()));
    random_fill_pct = saved_fill_pct;
    idle(4);
  endtask

  task automatic wait_fills();
    int waited;
    waited = 0;
    while ((fill_queue.size() > 0 || (fill_valid && !fill_fired)) && waited < 4000) begin
      step();
      waited++;
    end
    if (fill_queue.size() > 0) fail("fills did not drain");
  endtask

  task automatic wait_packets();
    int waited;
    waited = 0;
    while ((packet_queue.size() > 0 || (req_valid && !req_fired)) && waited < 4000) begin
      step();
      waited++;
    end
    if (packet_queue.size() > 0) fail("packets did not drain");
  endtask

  function automatic void stage(int line, bit [511:0] data);
    fill_queue.push_back('{line: 7'(line), data: data});
  endfunction

  function automatic void send(packet_t packet);
    packet_queue.push_back(packet);
  endfunction

  function automatic void configure(int index, bit [16:0] descriptor);
    send(config_packet(index, descriptor));
  endfunction

  function automatic void request(bit [287:0] fields);
    send(request_packet(fields));
  endfunction

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    idle(2);
  endtask

  task automatic fill_all_lines();
    for (int line = 0; line < 128; line++) stage(line, random_line_data());
    wait_fills();
  endtask

  task automatic configure_all_random();
    for (int index = 0; index < 32; index++) configure(index, random_descriptor());
    wait_packets();
  endtask

  // Places a raw texel in the given word at a random aligned byte, with noise in the ignored offset bits.
  function automatic void place_texel(inout bit [511:0] data, inout bit [17:0] field, input int line, input int word,
                             input bit [63:0] raw, input int bits, input int index);
    int bytes;
    int start;

    bytes = bits / 8;
    start = bytes * pick(0, 8 / bytes - 1);
    for (int b = 0; b < bytes; b++) data[64 * word + 8 * (start + b) +: 8] = raw[8 * b +: 8];
    field = texel_field(line, 8 * word + start + pick(0, bytes - 1), index);
  endfunction

  // Formats run

  bit slot_set [32];
  bit [16:0] slot_value [32];
  int slot_next = 0;

  // Returns a table index that holds the descriptor, configuring one that no texel of this request uses.
  function automatic void descriptor_slot(input bit [16:0] descriptor, inout bit [31:0] in_use, output int index);
    for (int k = 0; k < 32; k++) begin
      if (slot_set[k] && slot_value[k] == descriptor) begin
        in_use[k] = 1'b1;
        index = k;
        return;
      end
    end
    while (in_use[slot_next]) slot_next = (slot_next + 1) % 32;
    index = slot_next;
    slot_next = (slot_next + 1) % 32;
    slot_set[index] = 1'b1;
    slot_value[index] = descriptor;
    in_use[index] = 1'b1;
    configure(index, descriptor);
  endfunction

  task automatic load_cases();
    int mismatches;
    bit [144:0] vector;
    bit [63:0] got;

    foreach (format_cases[i]) format_cases[i] = '1;
    foreach (srgb_cases[i]) srgb_cases[i] = '1;
    $readmemh("tests/cases/formats.hex", format_cases);
    $readmemh("tests/cases/srgb.hex", srgb_cases);
    case_count = 0;
    while (case_count < MAX_CASES && format_cases[case_count] != '1) case_count++;
    if (case_count == 0) fail("tests/cases/formats.hex holds no cases");
    if (srgb_cases[SRGB_CASES - 1] != 32'h3c00_3c00) fail("tests/cases/srgb.hex is incomplete");

    mismatches = 0;
    for (int i = 0; i < case_count; i++) begin
      vector = format_cases[i];
      got = convert_texel(vector[144:128], vector[127:64], 3'd0);
      if (got != vector[63:0]) begin
        mismatches++;
        fail($sformatf("reference and model disagree on case %0d: descriptor %h raw %h, model %h, reference %h",
                       i, vector[144:128], vector[127:64], vector[63:0], got));
      end
    end
    for (int i = 0; i < SRGB_CASES; i++) begin
      if (srgb_to_linear(srgb_cases[i][31:16]) != srgb_cases[i][15:0]) begin
        mismatches++;
        fail($sformatf("reference and model disagree on sRGB input %h: model %h, reference %h",
                       srgb_cases[i][31:16], srgb_cases[i][15:0], srgb_to_linear(srgb_cases[i][31:16])));
      end
    end
    $display("read %0d format cases and %0d sRGB cases, %0d disagree with the reference", case_count, SRGB_CASES, mismatches);
  endtask

  task automatic run_cases();
    int row;
    int line_base;
    int line_a;
    int line_b;
    int index;
    bit [31:0] in_use;
    bit [511:0] data_a;
    bit [511:0] data_b;
    bit [287:0] fields;
    bit [17:0] field;
    bit [144:0] vector;
    int batch;

    foreach (slot_set[k]) slot_set[k] = 1'b0;
    row = 0;
    batch = 0;
    while (row < case_count) begin
      line_base = 64 * (batch % 2);
      for (int r = 0; r < 32 && row < case_count; r++) begin
        line_a = line_base + 2 * r;
        line_b = line_a + 1;
        data_a = random_line_data();
        data_b = random_line_data();
        in_use = '0;
        for (int i = 0; i < 16; i++) begin
          vector = format_cases[(row + i) % case_count];
          descriptor_slot(vector[144:128], in_use, index);
          if (i < 8) place_texel(data_a, field, line_a, i, vector[127:64], texel_bits(vector[131:128]), index);
          else place_texel(data_b, field, line_b, i - 8, vector[127:64], texel_bits(vector[131:128]), index);
          fields[18 * i +: 18] = field;
        end
        stage(line_a, data_a);
        stage(line_b, data_b);
        wait_fills();
        send('{is_config: 1'b0, data: fields, vector_row: 32'(row)});
        row += 16;
      end
      wait_packets();
      batch++;
    end
    drain();
  endtask

  // Every code of an 8-bit or 16-bit channel, 32 lines at a time in alternate halves of the buffer
  task automatic sweep_codes(bit [16:0] descriptor, int bits, int texel_bytes);
    int per_line;
    int lines;
    int base;
    int count;
    int code;
    bit [511:0] data;
    bit [287:0] fields;

    per_line = 512 / bits;
    lines = (1 << bits) / per_line;
    configure(0, descriptor);
    for (int batch = 0; batch * 32 < lines; batch++) begin
      base = 64 * (batch % 2);
      count = (lines - batch * 32 < 32) ? lines - batch * 32 : 32;
      for (int l = 0; l < count; l++) begin
        for (int k = 0; k < per_line; k++) begin
          code = (batch * 32 + l) * per_line + k;
          if (bits == 8) data[8 * k +: 8] = 8'(code);
          else data[16 * k +: 16] = 16'(code);
        end
        stage(base + l, data);
      end
      wait_fills();

      for (int l = 0; l < count; l++) begin
        for (int q = 0; q < 64 / texel_bytes / 16; q++) begin
          for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(base + l, (q * 16 + i) * texel_bytes + pick(0, texel_bytes - 1), 0);
          request(fields);
        end
      end
      wait_packets();
    end
    drain();
  endtask

  task automatic test_formats();
    bit [287:0] fields;

    load_cases();
    apply_reset(3);

    // Table after reset reads R8 UNORM into every channel
    for (int line = 0; line < 4; line++) stage(line, random_line_data());
    wait_fills();
    for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(i % 4, pick(0, 63), pick(0, 31));
    request(fields);
    drain();

    run_cases();

    // Every UNORM8 code through R8 and RGBA8 with sRGB, and every RG16 code with sRGB
    sweep_codes(make_descriptor(0, swizzle_of(0, 0, 0, 3), 1'b1), 8, 1);
    sweep_codes(make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1), 8, 4);
    sweep_codes(make_descriptor(7, swizzle_of(0, 1, 2, 3), 1'b1), 16, 4);

    // Every format under random swizzles, with constants
    fill_all_lines();
    for (int format = 0; format < 16; format++) begin
      configure(format, make_descriptor(format, swizzle_of(4, 5, 6, 7), 1'b0));
      configure(16 + format, make_descriptor(format, 12'($urandom), format % 2 == 1));
    end
    repeat (64) request(random_fields(pick(0, 3)));
    drain();
  endtask

  // Random run

  task automatic test_random(int seed);
    apply_reset(3);
    fill_all_lines();
    configure_all_random();

    junk_when_idle = 1'b1;
    ready_mode = READY_RANDOM;
    ready_pct = (seed % 2 == 1) ? 75 : 35;
    packet_gap_pct = (seed % 2 == 1) ? 10 : 30;
    random_fill_pct = 20;
    repeat (1200) send(random_packet(12));
    drain(8000);
  endtask

  // Bank conflicts

  task automatic test_conflicts();
    bit [287:0] fields;
    int sram;
    int lines [16];

    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(1, make_descriptor(9, swizzle_of(3, 2, 1, 0), 1'b0));
    configure(2, make_descriptor(1, swizzle_of(0, 1, 4, 5), 1'b0));
    wait_packets();
    drain();

    // All sixteen texels in one SRAM on 2 to 16 lines, each request alone
    for (int passes = 2; passes <= 16; passes++) begin
      sram = pick(0, 7);
      for (int k = 0; k < 16; k++) lines[k] = (k * 8 + sram + passes) % 128;
      for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(lines[i % passes], 8 * sram + pick(0, 7), pick(0, 2));
      request(fields);
      drain();
      if (last_latency != 10 + pass_count(fields)) begin
        fail($sformatf("%0d-pass request took %0d cycles", pass_count(fields), last_latency));
      end
    end

    // Conflicts spread over several SRAMs
    for (int passes = 2; passes <= 16; passes++) begin
      for (int i = 0; i < 16; i++) begin
        sram = (i < passes) ? 3 : pick(0, 7);
        fields[18 * i +: 18] = texel_field((i < passes) ? 10 + i : 100 + sram, 8 * sram + pick(0, 7), pick(0, 2));
      end
      request(fields);
      drain();
    end

    // Back-to-back requests of 1 to 16 passes, queued behind each other
    repeat (120) begin
      int count;
      count = pick(1, 16);
      for (int k = 0; k < 16; k++) lines[k] = pick(0, 127);
      for (int i = 0; i < 16; i++) begin
        sram = (i < count) ? 5 : i % 8;
        fields[18 * i +: 18] = texel_field((i < count) ? lines[i] : lines[0], 8 * sram + pick(0, 7), pick(0, 2));
      end
      request(fields);
    end
    drain(4000);
  endtask

  // Descriptor rewrites against queued and in-flight requests

  task automatic test_config();
    bit [287:0] fields;
    bit [287:0] heavy;

    apply_reset(3);
    fill_all_lines();

    // Index 5 is still the reset value
    for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(pick(0, 127), pick(0, 63), 5);
    request(fields);
    drain();

    // Rewrites between back-to-back requests of one index
    for (int i = 0; i < 16; i++) heavy[18 * i +: 18] = texel_field(i * 8 % 128, 8 * 6 + pick(0, 7), 5);
    repeat (40) begin
      for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(pick(0, 127), pick(0, 63), 5);
      case (pick(0, 3))
        0: request(heavy);
        1: configure(5, random_descriptor());
        default: request(fields);
      endcase
    end
    drain();

    // A rewrite queued behind a sixteen-pass request, with requests queued behind the rewrite
    repeat (8) begin
      request(heavy);
      configure(5, random_descriptor());
      request(heavy);
      request(random_fields(2) & ~{16{18'h3e000}} | {16{18'(5 << 13)}});
      configure(5, random_descriptor());
      configure(5, random_descriptor());
      request(random_fields(0) & ~{16{18'h3e000}} | {16{18'(5 << 13)}});
    end
    drain();

    // Random mix on four indices
    repeat (400) begin
      if (percent(40)) begin
        configure(pick(0, 3), random_descriptor());
      end else begin
        fields = random_fields(pick(0, 3));
        for (int i = 0; i < 16; i++) fields[18 * i + 13 +: 5] = 5'(pick(0, 3));
        request(fields);
      end
    end
    drain(4000);
  endtask

  // Fill racing a request of its line

  task automatic fill_race_case(int distance, bit busy_ahead);
    bit [287:0] fields;
    bit [287:0] heavy;
    int line;
    bit [511:0] data;
    int waited;

    line = pick(0, 119);
    data = random_line_data();
    for (int i = 0; i < 16; i++) begin
      if (i % 5 == 0) fields[18 * i +: 18] = texel_field(line, pick(0, 63), pick(0, 3));
      else fields[18 * i +: 18] = texel_field(120 + i % 8, pick(0, 63), pick(0, 3));
    end

    auto_ports = 1'b0;
    fill_valid = 1'b0;
    req_valid = 1'b0;
    if (busy_ahead) begin
      for (int i = 0; i < 16; i++) heavy[18 * i +: 18] = texel_field(120 + i % 8, 8 * 2 + pick(0, 7), 0);
      req_valid = 1'b1;
      req_config = 1'b0;
      req_data = heavy;
      waited = 0;
      do begin
        step();
        waited++;
      end while (!req_fired && waited < 50);
      req_valid = 1'b0;
    end

    // Fill first
    if (distance < 0) begin
      fill_valid = 1'b1;
      fill_line = 7'(line);
      fill_data = data;
      step();
      fill_valid = 1'b0;
      if (!fill_fired) fail("fill not accepted");
      idle(-distance - 1);
    end

    // Request, with the fill at the same edge when distance is zero
    waited = 0;
    while (req_ready !== 1'b1 && waited < 50) begin
      step();
      waited++;
    end
    req_valid = 1'b1;
    req_config = 1'b0;
    req_data = fields;
    if (distance == 0) begin
      fill_valid = 1'b1;
      fill_line = 7'(line);
      fill_data = data;
    end
    step();
    req_valid = 1'b0;
    fill_valid = 1'b0;
    if (!req_fired) fail("request not accepted although req_ready was high");

    // Fill after the request breaks the refill rule for the texels of that line only
    if (distance > 0) begin
      idle(distance - 1);
      fill_valid = 1'b1;
      fill_line = 7'(line);
      fill_data = data;
      step();
      fill_valid = 1'b0;
    end

    // Next request of the line reads the new data
    req_valid = 1'b1;
    req_data = fields;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!req_fired && waited < 50);
    req_valid = 1'b0;
    auto_ports = 1'b1;
    drain();
  endtask

  task automatic test_fill_race();
    int breaks_before;

    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(1, make_descriptor(7, swizzle_of(1, 0, 5, 4), 1'b1));
    configure(2, make_descriptor(11, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(3, make_descriptor(6, swizzle_of(2, 1, 0, 3), 1'b1));
    drain();
    allow_undefined = 1'b1;

    for (int busy_ahead = 0; busy_ahead < 2; busy_ahead++) begin
      for (int distance = -3; distance <= 0; distance++) begin
        breaks_before = refill_breaks;
        fill_race_case(distance, busy_ahead);
        if (refill_breaks != breaks_before) fail("fill before or with the request was counted as after it");
      end
      for (int distance = 1; distance <= 10; distance++) begin
        breaks_before = refill_breaks;
        fill_race_case(distance, busy_ahead);
        if (refill_breaks == breaks_before) fail($sformatf("fill %0d cycles after the request missed it", distance));
      end
    end

    // Later of two fills wins
    allow_undefined = 1'b0;
    repeat (8) begin
      int line;
      bit [287:0] fields;
      line = pick(0, 127);
      stage(line, random_line_data());
      stage(line, random_line_data());
      wait_fills();
      for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(line, pick(0, 63), pick(0, 3));
      request(fields);
      drain();
    end
  endtask

  // One low tex_ready cycle at every phase of a stream

  task automatic test_ready_phase();
    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(1, make_descriptor(9, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(2, make_descriptor(6, swizzle_of(2, 1, 0, 3), 1'b1));
    drain();

    ready_mode = READY_MANUAL;
    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase <= 36; phase++) begin
        repeat (24) request(kind == 0 ? one_pass_fields(pick(0, 1) * 2, 32) : two_pass_fields(1));
        for (int k = 0; k <= 48; k++) begin
          tex_ready = (k != phase);
          step();
        end
        tex_ready = 1'b1;
        drain();
      end
    end
    ready_mode = READY_HIGH;
  endtask

  // Toggling, then random tex_ready

  task automatic test_ready_toggle();
    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(1, make_descriptor(11, swizzle_of(1, 0, 4, 5), 1'b0));
    configure(2, make_descriptor(13, swizzle_of(0, 1, 2, 3), 1'b0));
    drain();

    ready_mode = READY_TOGGLE;
    repeat (300) request(one_pass_fields(pick(0, 1) * 2, 32));
    drain();
    repeat (100) request(two_pass_fields(1));
    drain();

    ready_mode = READY_RANDOM;
    random_fill_pct = 15;
    for (int k = 0; k < 3; k++) begin
      ready_pct = (k == 0) ? 20 : (k == 1) ? 50 : 85;
      repeat (250) send(random_packet(5));
      drain(5000);
    end

    // Sparse packets, so the queue often runs empty while the pipeline holds
    ready_pct = 30;
    packet_gap_pct = 75;
    repeat (200) send(random_packet(25));
    drain(5000);
    packet_gap_pct = 0;
  endtask

  // Reset in mid-traffic

  function automatic void offer_both(int line, bit [511:0] data, bit [287:0] fields, bit is_config);
    fill_valid = 1'b1;
    fill_line = 7'(line);
    fill_data = data;
    req_valid = 1'b1;
    req_config = is_config;
    req_data = fields;
  endfunction

  task automatic reset_case(int length, int busy_cycles, int style);
    bit [287:0] fields;
    bit [511:0] data;
    int line;
    longint fill_edge;
    longint req_edge;

    // Busy traffic, then the ports are taken over at the reset edge
    random_fill_pct = 10;
    repeat (40) send(random_packet(10));
    idle(busy_cycles);
    random_fill_pct = 0;
    auto_ports = 1'b0;
    fill_queue.delete();
    packet_queue.delete();

    rst_n = 1'b0;
    offer_both(pick(0, 127), random_line_data(), random_fields(1), 1'b0);
    step();
    for (int k = 1; k < length; k++) begin
      offer_both(pick(0, 127), random_line_data(), 288'(random_line_data()), style == 1 && k % 2 == 1);
      step();
    end

    // Release with both ports offering. Nothing may be taken before H + 2, where the
    // request reads the line filled at the same edge. Style 2 sends a configuration
    // packet there and the request one edge later.
    line = pick(0, 127);
    data = random_line_data();
    for (int i = 0; i < 16; i++) fields[18 * i +: 18] = texel_field(line, pick(0, 63), (style == 2) ? 7 : pick(0, 31));
    rst_n = 1'b1;
    fill_edge = -1;
    req_edge = -1;
    if (style == 2) begin
      packet_t rewrite;
      rewrite = config_packet(7, random_descriptor());
      offer_both(line, data, rewrite.data, 1'b1);
    end else offer_both(line, data, fields, 1'b0);
    for (int k = 0; k < 6; k++) begin
      step();
      if (fill_fired) begin
        if (fill_edge < 0) fill_edge = edge_count;
        fill_valid = 1'b0;
      end
      if (req_fired) begin
        if (req_edge < 0) req_edge = edge_count;
        if (req_config) begin
          req_config = 1'b0;
          req_data = fields;
        end else begin
          req_valid = 1'b0;
        end
      end
    end
    fill_valid = 1'b0;
    req_valid = 1'b0;
    if (fill_edge != release_edge + 2) fail($sformatf("first fill after reset accepted at H + %0d", fill_edge - release_edge));
    if (req_edge != release_edge + 2) fail($sformatf("first packet after reset accepted at H + %0d", req_edge - release_edge));
    auto_ports = 1'b1;
    drain();

    // New traffic on a refilled buffer
    fill_all_lines();
    configure_all_random();
    repeat (60) send(random_packet(10));
    drain();
  endtask

  task automatic test_reset_traffic();
    apply_reset(3);
    fill_all_lines();
    configure_all_random();

    ready_mode = READY_HIGH;
    for (int k = 0; k < 6; k++) reset_case(2 + k % 3, 3 + 5 * k, k % 3);
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    for (int k = 0; k < 4; k++) reset_case(2 + k, 8 + 7 * k, k % 3);
    ready_mode = READY_HIGH;
  endtask

  // Reset during a stall

  task automatic test_reset_stall();
    apply_reset(3);
    fill_all_lines();
    configure_all_random();

    for (int k = 0; k < 6; k++) begin
      int waited;
      ready_mode = READY_MANUAL;
      tex_ready = 1'b0;
      repeat (24) request(k % 2 == 0 ? one_pass_fields(pick(0, 31), 32) : two_pass_fields(pick(0, 31)));
      waited = 0;
      while (waited < 60) begin
        step();
        waited++;
      end
      if (req_ready !== 1'b0) fail("request queue did not fill while tex_ready was low");
      if (tex_valid !== 1'b1) fail("no beat offered while stalled");

      // Minimum reset, with tex_ready low through it and for a while after
      packet_queue.delete();
      req_valid = 1'b0;
      rst_n = 1'b0;
      idle(2);
      rst_n = 1'b1;
      idle(k * 3);
      tex_ready = 1'b1;
      idle(30);
      ready_mode = READY_HIGH;

      fill_all_lines();
      configure_all_random();
      repeat (40) send(random_packet(10));
      drain();
    end

    // Reset while tex_ready toggles
    ready_mode = READY_TOGGLE;
    repeat (30) request(one_pass_fields(pick(0, 31), 32));
    idle(20);
    packet_queue.delete();
    req_valid = 1'b0;
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    idle(30);
    fill_all_lines();
    repeat (40) send(random_packet(10));
    drain();
    ready_mode = READY_HIGH;
  endtask

  // Latency behind a four-pass request

  task automatic test_latency();
    longint latency_b;
    bit [287:0] first;
    bit [287:0] fields;
    int ahead;

    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(1, make_descriptor(8, swizzle_of(0, 1, 2, 3), 1'b0));
    drain();

    // A lone request of P passes takes 10 + P cycles
    for (int passes = 1; passes <= 4; passes++) begin
      fields = passes_fields(passes, 0);
      request(fields);
      drain();
      if (last_latency != 10 + pass_count(fields)) begin
        fail($sformatf("lone %0d-pass request took %0d cycles", pass_count(fields), last_latency));
      end
    end

    // A single-pass request accepted 1 to 6 cycles behind a four-pass one waits for the passes still ahead
    for (int gap = 1; gap <= 6; gap++) begin
      first = passes_fields(4, 1);
      auto_ports = 1'b0;
      req_valid = 1'b1;
      req_config = 1'b0;
      req_data = first;
      step();
      if (!req_fired) fail("four-pass request not accepted");
      req_valid = 1'b0;
      idle(gap - 1);
      fields = passes_fields(1, 0);
      req_valid = 1'b1;
      req_data = fields;
      step();
      if (!req_fired) fail("single-pass request not accepted");
      req_valid = 1'b0;
      auto_ports = 1'b1;
      drain();
      latency_b = last_latency;
      $display("single-pass request %0d cycles behind a four-pass request: latency %0d", gap, latency_b);
      ahead = pass_count(first) - gap;
      if (latency_b != 10 + pass_count(fields) + (ahead > 0 ? ahead : 0)) begin
        fail($sformatf("latency %0d behind a four-pass request at gap %0d", latency_b, gap));
      end
    end

    // Chains with a configuration slot between
    repeat (20) begin
      request(passes_fields(4, 1));
      request(passes_fields(pick(1, 4), 0));
      if (percent(50)) configure(2, random_descriptor());
      request(passes_fields(1, pick(0, 2)));
      drain();
    end
  endtask

  // Sustained workload

  task automatic test_workload();
    real throughput;
    int latency;

    apply_reset(3);
    fill_all_lines();
    configure(0, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(1, make_descriptor(2, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(2, make_descriptor(0, swizzle_of(0, 0, 0, 5), 1'b1));
    configure(3, make_descriptor(6, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(4, make_descriptor(4, swizzle_of(0, 1, 2, 3), 1'b1));
    configure(5, make_descriptor(13, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(6, make_descriptor(12, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(7, make_descriptor(1, swizzle_of(0, 1, 4, 5), 1'b1));
    configure(8, make_descriptor(9, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(9, make_descriptor(8, swizzle_of(0, 1, 2, 3), 1'b0));
    configure(10, make_descriptor(11, swizzle_of(0, 1, 4, 5), 1'b0));
    configure(11, make_descriptor(3, swizzle_of(0, 1, 2, 3), 1'b0));
    drain();

    random_fill_pct = 25;
    section = 4'd1;
    repeat (1600) begin
      int index;
      index = pick(0, 7);
      if (index == 7) index = 11;
      request(one_pass_fields(index, texel_bits(descriptors[index][3:0])));
    end
    wait_packets();
    section = 4'd2;
    repeat (500) request(two_pass_fields(pick(8, 10)));
    drain(3000);
    random_fill_pct = 0;
    section = 4'd0;

    throughput = 100.0 * section_beats[1] / (section_last[1] - section_first[1] + 1);
    latency = (section_latency[1] > section_latency[2]) ? section_latency[1] : section_latency[2];
    $display("one-pass section: %0d beats from edge %0d to %0d, latency %0d", section_beats[1], section_first[1], section_last[1], section_latency[1]);
    $display("two-pass section: %0d beats from edge %0d to %0d, latency %0d", section_beats[2], section_first[2], section_last[2], section_latency[2]);
    $display("FIGURE lane_throughput_pct %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // Watchdog
  initial begin
    real limit;
    limit = 1.0;
    if ($value$plusargs("period_ns=%f", limit)) begin
    end
    #(limit * WATCHDOG_CYCLES);
    $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Main
  initial begin
    string test;
    int seed;

    test = "formats";
    seed = 1;
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    foreach (section_beats[k]) begin
      section_beats[k] = 0;
      section_latency[k] = 0;
    end
    foreach (descriptors[i]) descriptors[i] = '0;
    $display("test %s seed %0d", test, seed);

    #(period_ns / 4.0);
    case (test)
      "formats": test_formats();
      "random": test_random(seed);
      "conflicts": test_conflicts();
      "config": test_config();
      "fill_race": test_fill_race();
      "ready_phase": test_ready_phase();
      "ready_toggle": test_ready_toggle();
      "reset_traffic": test_reset_traffic();
      "reset_stall": test_reset_stall();
      "latency": test_latency();
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();
    idle(20);

    $display("%0d cycles, %0d requests, %0d configuration packets, %0d fills, %0d beats, %0d hold cycles, %0d texels unchecked, %0d refills behind a request, %0d beats discarded by reset",
             edge_count, requests_accepted, configs_accepted, fills_accepted, beats_taken, hold_cycles, unchecked_texels, refill_breaks, discarded);
    if (beats_taken == 0) fail("no beat was checked");
    if (errors > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
