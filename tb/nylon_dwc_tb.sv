// Self-checking top-level testbench of nylon_dwc
`timescale 1ns/1ps

module nylon_dwc_tb;

  typedef struct packed {
    logic         last;
    logic [1:0]   dest;
    logic [16:0]  user;
    logic [127:0] data;
  } token_t;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [13:0] address;
    logic [31:0] wdata;
    logic [9:0]  id;
    logic [31:0] start_edge;
    logic [7:0]  waits;
  } ahb_request_t;

  localparam logic [13:0] CTRL = 14'h0000;
  localparam logic [13:0] STATUS = 14'h0004;
  localparam logic [13:0] IRQ = 14'h0008;
  localparam logic [13:0] WIDTH = 14'h000C;
  localparam logic [13:0] HEIGHT = 14'h0010;
  localparam logic [13:0] GROUPS = 14'h0014;
  localparam logic [13:0] STORE = 14'h1000;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  localparam logic [16:0] RUN = 17'h10000;
  localparam real AHB_PERIOD_NS = 3.367;
  localparam real CORE_CLOCK_START_NS = 0.5;
  localparam real AHB_CLOCK_START_NS = 0.9;
  localparam int AHB_SLOTS = 1024;
  localparam int HISTORY = 4096;

  // random streams
  localparam int DATA = 0;
  localparam int TRAFFIC = 1;
  localparam int BUS = 2;

  // channel fills
  localparam int FILL_ZERO = 0;
  localparam int FILL_ONE_ROW = 1;
  localparam int FILL_SPARSE = 2;
  localparam int FILL_HALF = 3;
  localparam int FILL_DENSE = 4;

  // coefficient styles
  localparam int COEF_RANDOM = 0;
  localparam int COEF_BIAS = 1;
  localparam int COEF_PATTERN = 2;
  localparam int COEF_DENSE = 3;

  // sender orders within a row
  localparam int ORDER_BLOCK = 0;
  localparam int ORDER_RANDOM = 1;
  localparam int ORDER_QUAD = 2;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_ahb = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ahb_n = 1'b1;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic [1:0]   s_axis_tdest = '0;
  logic         s_axis_tlast = 1'b0;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic [16:0]  m_axis_tuser;
  logic [1:0]   m_axis_tdest;
  logic         m_axis_tlast;

  logic         ahb_hsel = 1'b0;
  logic [13:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // Bus ownership of the AHB data phase
  logic         owner_dut = 1'b0;
  logic         other_ready = 1'b1;

  assign ahb_hready = owner_dut ? ahb_hreadyout : other_ready;

  nylon_dwc dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string  test_name = "sparse";
  int     seed = 1;
  real    core_period_ns = 0.84175;
  longint watchdog_cycles = 200000;
  real    core_clock_slip = 0.0;
  real    ahb_period_ns = AHB_PERIOD_NS;

  // Clocks
  // Edges are placed from absolute time so that the 1 ps grid does not lock the two clocks
  // into an exact 4:1 ratio. At the default periods the phase between them never changes, so a
  // test can add to core_clock_slip to move clk_core against clk_ahb, which stretches one half
  // cycle of clk_core. A test can also set ahb_period_ns, which takes effect at the next clk_ahb
  // edge.
  initial begin : core_clock
    realtime origin;
    longint toggles;
    toggles = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.84175;
    #(CORE_CLOCK_START_NS);
    origin = $realtime;
    forever begin
      toggles++;
      #(origin + core_clock_slip + toggles * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : ahb_clock
    realtime origin;
    longint toggles;
    real period;
    toggles = 0;
    period = ahb_period_ns;
    #(AHB_CLOCK_START_NS);
    origin = $realtime;
    forever begin
      if (ahb_period_ns != period) begin
        origin = origin + toggles * period / 2.0;
        toggles = 0;
        period = ahb_period_ns;
      end
      toggles++;
      #(origin + toggles * period / 2.0 - $realtime);
      clk_ahb = ~clk_ahb;
    end
  end

  // Random numbers
  logic [31:0] random_state [3] = '{32'h1234_5678, 32'h9abc_def1, 32'h0f1e_2d3c};

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + random_below(stream, high - low + 1);
  endfunction

  function automatic logic [7:0] random_nonzero_byte();
    int value;
    value = random_below(DATA, 255) - 128;
    if (value >= 0)
      value++;
    return value[7:0];
  endfunction

  function automatic logic [127:0] random_wide(int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  // Loop bounds of the model are variables, so that Verilator does not unroll the model at every
  // call site, which multiplies the generated code by hundreds
  int quad_count = 4;
  int block_bytes = 16;
  int lane_count = 16;
  int window_size = 3;
  int tap_count = 9;
  int entry_words = 4;

  // Errors
  longint core_cycle = 0;
  int     error_count = 0;

  function automatic void error(string message);
    error_count++;
    $display("ERROR %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    if (error_count >= 10) begin
      $display("BENCH FAIL %0d errors, first reported above", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime);
    $finish;
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles)
      fatal($sformatf("watchdog after %0d core cycles", watchdog_cycles));
  end

  // Register and store models
  logic [127:0] store_model [2][256];
  logic         store_known [2][256];
  logic [31:0]  hold_model [3] = '{32'd0, 32'd0, 32'd0};
  logic         active_model = 1'b0;
  logic         irq_enable_model = 1'b0;
  logic [10:0]  width_model = 11'd1024;
  logic [10:0]  height_model = 11'd1;
  logic [4:0]   groups_model = 5'd1;

  initial begin : clear_models
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 256; c++) begin
        store_model[s][c] = '0;
        store_known[s][c] = 1'b0;
      end
  end

  function automatic void apply_write(logic [13:0] address, logic [31:0] data);
    if (address >= STORE) begin
      case (address[3:2])
        2'd3: begin
          store_model[!active_model][address[11:4]] = {data, hold_model[2], hold_model[1],
                                                      hold_model[0]};
          store_known[!active_model][address[11:4]] = 1'b1;
        end
        default: hold_model[address[3:2]] = data;
      endcase
    end else begin
      case (address)
        CTRL: irq_enable_model = data[1];
        WIDTH: width_model = data[10:0];
        HEIGHT: height_model = data[10:0];
        GROUPS: groups_model = data[4:0];
        default: ;
      endcase
    end
  endfunction

  function automatic logic [31:0] register_value(logic [13:0] address);
    case (address)
      CTRL: return {30'd0, irq_enable_model, 1'b0};
      WIDTH: return {21'd0, width_model};
      HEIGHT: return {21'd0, height_model};
      GROUPS: return {27'd0, groups_model};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void clear_ahb_models();
    hold_model = '{32'd0, 32'd0, 32'd0};
    irq_enable_model = 1'b0;
    width_model = 11'd1024;
    height_model = 11'd1;
    groups_model = 5'd1;
  endfunction

  // Arithmetic model
  byte          source [];
  byte          decoded [];
  logic [127:0] frame_coef [256];
  int           model_width = 4;
  int           model_height = 1;
  int           model_groups = 1;

  function automatic int plane_index(int width, int height, int group, int lane, int y, int x);
    return ((group * 16 + lane) * height + y) * width + x;
  endfunction

  function automatic logic [7:0] requantize(int acc, logic [15:0] scale, logic [4:0] shift);
    longint unsigned value;
    longint unsigned rounding;
    rounding = (shift == 0) ? 64'd0 : (64'd1 << (shift - 1));
    value = (acc > 0) ? longint'(acc) : 64'd0;
    value = (value * scale + rounding) >> shift;
    return (value > 127) ? 8'd127 : value[7:0];
  endfunction

  function automatic logic [7:0] model_result(int group, int lane, int y, int x);
    logic [127:0] entry;
    int acc;
    int source_y;
    int source_x;
    entry = frame_coef[16 * group + lane];
    acc = int'(entry[103:72]);
    for (int i = 0; i < window_size; i++) begin
      source_y = y - 1 + i;
      if (source_y < 0 || source_y >= model_height)
        continue;
      for (int j = 0; j < window_size; j++) begin
        source_x = x - 1 + j;
        if (source_x < 0 || source_x >= model_width)
          continue;
        acc += int'(decoded[plane_index(model_width, model_height, group, lane, source_y,
                                        source_x)]) * int'($signed(entry[8 * (3 * i + j) +: 8]));
      end
    end
    return requantize(acc, entry[119:104], entry[124:120]);
  endfunction

  // Input decode, as the engine sees the stream
  token_t next_tokens [$];
  int     next_width = 4;
  int     next_height = 1;
  int     next_groups = 1;

  function automatic logic decode_tokens();
    int block [4];
    int row [4];
    int group [4];
    int blocks;
    int count;
    int quad;
    logic format_error;
    logic row_end;
    logic plane_end;
    logic [7:0] value;
    blocks = model_width / 4;
    format_error = 1'b0;
    decoded = new[model_groups * 16 * model_height * model_width];
    foreach (decoded[i])
      decoded[i] = 0;
    for (int q = 0; q < quad_count; q++) begin
      block[q] = 0;
      row[q] = 0;
      group[q] = 0;
    end
    foreach (next_tokens[i]) begin
      quad = next_tokens[i].dest;
      if (group[quad] >= model_groups) begin
        error("bench: token past the end of its frame");
        continue;
      end
      if (next_tokens[i].user[16]) begin
        count = int'(next_tokens[i].data[7:0]) + 1;
        if (count > blocks - block[quad]) begin
          count = blocks - block[quad];
          format_error = 1'b1;
        end
        block[quad] += count;
      end else begin
        for (int k = 0; k < block_bytes; k++) begin
          value = next_tokens[i].data[8 * k +: 8];
          if (next_tokens[i].user[k])
            decoded[plane_index(model_width, model_height, group[quad], 4 * quad + k % 4,
                                row[quad], 4 * block[quad] + k / 4)] = value;
          else if (value != 0)
            format_error = 1'b1;
        end
        block[quad]++;
      end
      row_end = block[quad] == blocks;
      plane_end = row_end && row[quad] == model_height - 1;
      if (next_tokens[i].last != plane_end)
        format_error = 1'b1;
      if (row_end) begin
        block[quad] = 0;
        row[quad]++;
        if (row[quad] == model_height) begin
          row[quad] = 0;
          group[quad]++;
        end
      end
    end
    for (int q = 0; q < quad_count; q++)
      if (group[q] != model_groups)
        error($sformatf("bench: quad %0d of the frame is incomplete", q));
    return format_error;
  endfunction

  // Loop cycles that the windows need, for the slowest partition: a pixel takes
  // ceil(taps / 3) cycles, at least one, for the densest of its four lanes
  function automatic longint ideal_cycles();
    longint partition_cycles [4];
    longint slowest;
    int taps;
    int pixel_cycles;
    int source_y;
    int source_x;
    for (int q = 0; q < quad_count; q++)
      partition_cycles[q] = 0;
    for (int g = 0; g < model_groups; g++)
      for (int y = 0; y < model_height; y++)
        for (int x = 0; x < model_width; x++)
          for (int q = 0; q < quad_count; q++) begin
            pixel_cycles = 1;
            for (int l = 0; l < quad_count; l++) begin
              taps = 0;
              for (int i = 0; i < window_size; i++)
                for (int j = 0; j < window_size; j++) begin
                  source_y = y - 1 + i;
                  source_x = x - 1 + j;
                  if (source_y >= 0 && source_y < model_height && source_x >= 0 &&
                      source_x < model_width)
                    if (decoded[plane_index(model_width, model_height, g, 4 * q + l, source_y,
                                            source_x)] != 0)
                      taps++;
                end
              if ((taps + 2) / 3 > pixel_cycles)
                pixel_cycles = (taps + 2) / 3;
            end
            partition_cycles[q] += pixel_cycles;
          end
    slowest = 0;
    for (int q = 0; q < quad_count; q++)
      if (partition_cycles[q] > slowest)
        slowest = partition_cycles[q];
    return slowest;
  endfunction

  // Expected output, in canonical order
  token_t expected_queue [$];
  int     expected_where [$];
  longint expected_total = 0;

  function automatic token_t run_token(int quad, int count);
    token_t token;
    token = '0;
    token.dest = quad[1:0];
    token.user = RUN;
    token.data[7:0] = 8'(count - 1);
    return token;
  endfunction

  function automatic void append_expected();
    token_t row_tokens [$];
    int row_where [$];
    int pending [4];
    token_t token;
    logic [7:0] value;
    for (int g = 0; g < model_groups; g++)
      for (int y = 0; y < model_height; y++) begin
        row_tokens.delete();
        row_where.delete();
        for (int q = 0; q < quad_count; q++)
          pending[q] = 0;
        for (int b = 0; b < model_width / 4; b++)
          for (int q = 0; q < quad_count; q++) begin
            token = '0;
            token.dest = q[1:0];
            for (int k = 0; k < block_bytes; k++) begin
              value = model_result(g, 4 * q + k % 4, y, 4 * b + k / 4);
              token.data[8 * k +: 8] = value;
              token.user[k] = value != 0;
            end
            if (token.user[15:0] == 16'd0) begin
              pending[q]++;
              continue;
            end
            if (pending[q] != 0) begin
              row_tokens.push_back(run_token(q, pending[q]));
              row_where.push_back((g << 24) | (y << 12) | ((b - pending[q]) << 2) | q);
              pending[q] = 0;
            end
            row_tokens.push_back(token);
            row_where.push_back((g << 24) | (y << 12) | (b << 2) | q);
          end
        for (int q = 0; q < quad_count; q++)
          if (pending[q] != 0) begin
            row_tokens.push_back(run_token(q, pending[q]));
            row_where.push_back((g << 24) | (y << 12) | ((model_width / 4 - pending[q]) << 2) | q);
          end
        if (y == model_height - 1)
          for (int q = 0; q < quad_count; q++)
            for (int i = row_tokens.size() - 1; i >= 0; i--)
              if (row_tokens[i].dest == q[1:0]) begin
                token = row_tokens[i];
                token.last = 1'b1;
                row_tokens[i] = token;
                break;
              end
        foreach (row_tokens[i]) begin
          expected_queue.push_back(row_tokens[i]);
          expected_where.push_back(row_where[i]);
        end
        expected_total += row_tokens.size();
      end
  endfunction

  // Frames in flight
  int     frame_count = 0;
  longint frame_starts [$];
  longint frame_ends [$];
  int     frame_numbers [$];
  longint frame_first_cycle [64];
  longint frame_last_cycle [64];
  longint frame_pixels [64];
  longint frame_ideal [64];
  logic   frame_format_error [64];
  logic   frame_open = 1'b0;
  longint output_index = 0;
  int     frames_completed = 0;

  initial begin : clear_frames
    for (int f = 0; f < 64; f++) begin
      frame_first_cycle[f] = 0;
      frame_last_cycle[f] = 0;
      frame_pixels[f] = 0;
      frame_ideal[f] = 0;
      frame_format_error[f] = 1'b0;
    end
  end

  // Queue the expected output of the next frame, read from the given store
  function automatic void launch_frame_now(logic store);
    model_width = next_width;
    model_height = next_height;
    model_groups = next_groups;
    for (int c = 0; c < 16 * model_groups; c++) begin
      if (!store_known[store][c])
        error($sformatf("bench: entry %0d of store %0d is used before it is loaded", c, store));
      frame_coef[c] = store_model[store][c];
    end
    frame_format_error[frame_count % 64] = decode_tokens();
    frame_starts.push_back(expected_total);
    append_expected();
    frame_ends.push_back(expected_total);
    frame_numbers.push_back(frame_count);
    frame_pixels[frame_count % 64] = longint'(model_width) * model_height * model_groups;
    frame_ideal[frame_count % 64] = ideal_cycles();
    frame_count++;
  endfunction

  // Output check
  function automatic string describe(token_t token);
    if (token.user[16])
      return $sformatf("run q%0d count %0d%s", token.dest, token.data[7:0],
                       token.last ? " last" : "");
    return $sformatf("literal q%0d mask %04h data %032h%s", token.dest, token.user[15:0],
                     token.data, token.last ? " last" : "");
  endfunction

  function automatic void accept_output(token_t got);
    token_t want;
    int where;
    int frame;
    if (expected_queue.size() == 0) begin
      error($sformatf("unexpected m_axis token: %s", describe(got)));
      return;
    end
    want = expected_queue.pop_front();
    where = expected_where.pop_front();
    frame = frame_numbers[0];
    if (got !== want)
      error($sformatf("frame %0d token %0d (group %0d row %0d block %0d quad %0d): got %s, want %s",
                      frame, output_index - frame_starts[0], where >> 24, (where >> 12) & 12'hFFF,
                      (where >> 2) & 10'h3FF, where & 3, describe(got), describe(want)));
    if (output_index == frame_starts[0])
      frame_first_cycle[frame % 64] = core_cycle;
    output_index++;
    if (output_index == frame_ends[0]) begin
      frame_last_cycle[frame % 64] = core_cycle;
      void'(frame_starts.pop_front());
      void'(frame_ends.pop_front());
      void'(frame_numbers.pop_front());
      frames_completed++;
      irq_quiet = 1'b0;
      if (frame_ends.size() == 0)
        frame_open = 1'b0;
    end
  endfunction

  // Stream drivers and monitors on clk_core
  token_t input_queue [$];
  longint input_accepted = 0;
  longint input_budget = 0;
  int     input_gap_percent = 0;
  logic   input_flush = 1'b0;
  logic   late_drive = 1'b0;
  logic         drive_valid = 1'b0;
  token_t       drive_token = '0;
  int     ready_percent = 100;
  int     ready_stall = 0;
  logic   ready_alternate = 1'b0;
  logic   hold_last_token = 1'b0;
  logic   core_checks = 1'b0;
  logic   core_in_reset = 1'b1;
  int     core_release_edges = 0;
  logic   output_waiting = 1'b0;
  token_t output_held = '0;
  logic   irq_quiet = 1'b1;

  always @(posedge clk_core) begin : core_side
    token_t got;
    core_cycle++;
    if (!rst_core_n)
      core_release_edges = 0;
    else if (core_release_edges < 3)
      core_release_edges++;
    core_in_reset = !rst_core_n || core_release_edges <= 2;

    // reset
    if (core_checks && core_in_reset) begin
      if (s_axis_tready)
        error("s_axis_tready high while the core domain is in reset");
      if (m_axis_tvalid)
        error("m_axis_tvalid high while the core domain is in reset");
    end

    // activation stream
    if (s_axis_tvalid && s_axis_tready) begin
      if (!frame_open)
        error("s_axis beat accepted while no frame runs");
      if (input_accepted >= input_budget + 2)
        error("s_axis accepted more than two beats ahead of the next START");
      input_accepted++;
      if (input_queue.size() != 0)
        void'(input_queue.pop_front());
    end
    if (input_flush) begin
      input_queue.delete();
      drive_valid = 1'b0;
      input_flush = 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      drive_valid = input_queue.size() != 0 && random_below(TRAFFIC, 100) >= input_gap_percent;
      if (drive_valid)
        drive_token = input_queue[0];
    end
    if (!late_drive) begin
      s_axis_tvalid <= drive_valid;
      {s_axis_tlast, s_axis_tdest, s_axis_tuser, s_axis_tdata} <= drive_token;
    end

    // result stream
    got = {m_axis_tlast, m_axis_tdest, m_axis_tuser, m_axis_tdata};
    if (core_checks && !core_in_reset && output_waiting) begin
      if (!m_axis_tvalid)
        error("m_axis_tvalid fell before its beat was taken");
      else if (got !== output_held)
        error($sformatf("m_axis payload changed while stalled: %s became %s",
                        describe(output_held), describe(got)));
    end
    if (m_axis_tvalid && m_axis_tready && core_checks)
      accept_output(got);
    output_waiting = m_axis_tvalid && !m_axis_tready && !core_in_reset;
    output_held = got;

    if (ready_stall > 0) begin
      ready_stall--;
      m_axis_tready <= 1'b0;
    end else if (hold_last_token && expected_queue.size() <= 1) begin
      m_axis_tready <= 1'b0;
    end else if (ready_alternate) begin
      m_axis_tready <= !m_axis_tready;
    end else begin
      m_axis_tready <= random_below(TRAFFIC, 100) < ready_percent;
    end
  end

  // In some runs the activation stream changes half a cycle after the edge, so that a ready that
  // depends on the inputs of its own cycle shows up as a change between edges
  always @(negedge clk_core) begin : late_driver
    if (late_drive) begin
      s_axis_tvalid <= drive_valid;
      {s_axis_tlast, s_axis_tdest, s_axis_tuser, s_axis_tdata} <= drive_token;
    end
  end

  logic tready_after_edge = 1'b0;
  logic reset_after_edge = 1'b0;

  always @(posedge clk_core) begin : tready_watch
    if (core_checks && reset_after_edge && rst_core_n && s_axis_tready !== tready_after_edge)
      error("s_axis_tready changed between clock edges");
    #0.05;
    tready_after_edge = s_axis_tready;
    reset_after_edge = rst_core_n;
  end

  // AHB master, "other slave" and monitor on clk_ahb
  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase = '0;
  ahb_request_t data_phase = '0;
  logic         address_valid = 1'b0;
  logic         data_valid = 1'b0;
  int           other_wait = 0;
  int           ahb_next_id = 0;
  longint       ahb_edge = 0;
  logic         ahb_finished [AHB_SLOTS];
  logic         ahb_error [AHB_SLOTS];
  logic [31:0]  ahb_rdata [AHB_SLOTS];
  longint       ahb_taken_edge [AHB_SLOTS];
  longint       ahb_end_edge [AHB_SLOTS];
  logic         irq_history [HISTORY];
  logic         ahb_checks = 1'b0;
  int           ahb_release_edges = 0;
  logic         ahb_in_reset = 1'b1;
  logic         error_first_cycle = 1'b0;
  logic         irq_seen = 1'b0;
  logic         irq_enable_before = 1'b0;

  initial begin : clear_ahb
    for (int i = 0; i < AHB_SLOTS; i++) begin
      ahb_finished[i] = 1'b0;
      ahb_error[i] = 1'b0;
      ahb_rdata[i] = '0;
      ahb_taken_edge[i] = 0;
      ahb_end_edge[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++)
      irq_history[i] = 1'b0;
  end

  always @(posedge clk_ahb) begin : ahb_side
    logic read_end;
    ahb_edge++;
    if (!rst_ahb_n)
      ahb_release_edges = 0;
    else if (ahb_release_edges < 3)
      ahb_release_edges++;
    ahb_in_reset = !rst_ahb_n || ahb_release_edges <= 2;
    irq_history[ahb_edge % HISTORY] = irq;

    // monitor
    if (ahb_checks) begin
      read_end = owner_dut && data_valid && !data_phase.write && data_phase.trans[1] &&
                 ahb_hreadyout;
      if (!rst_ahb_n) begin
        if (!ahb_hreadyout)
          error("ahb_hreadyout low while rst_ahb_n is asserted");
        if (irq)
          error("irq high while rst_ahb_n is asserted");
      end else begin
        if (!owner_dut && (!ahb_hreadyout || ahb_hresp))
          error("wait state or ERROR outside a data phase of this slave");
        if (error_first_cycle && !(ahb_hreadyout && ahb_hresp))
          error("ERROR response without its second cycle");
        if (!error_first_cycle && ahb_hreadyout && ahb_hresp)
          error("ERROR response without its first cycle");
      end
      if (!read_end && ahb_hrdata != 32'd0)
        error($sformatf("ahb_hrdata %08h outside the last cycle of a read", ahb_hrdata));
      if (irq && !irq_enable_model && !irq_enable_before)
        error("irq high while CTRL.IRQ_EN is clear");
      if (irq && irq_quiet)
        error("irq high with no frame end since IRQ.DONE was cleared");
      if (irq)
        irq_seen = 1'b1;
    end
    error_first_cycle = rst_ahb_n && ahb_hresp && !ahb_hreadyout;
    irq_enable_before = irq_enable_model;

    // master and the other slave
    if (ahb_hready) begin
      if (data_valid) begin
        ahb_finished[data_phase.id] = 1'b1;
        ahb_error[data_phase.id] = data_phase.select ? ahb_hresp : 1'b0;
        ahb_rdata[data_phase.id] = ahb_hrdata;
        ahb_end_edge[data_phase.id] = ahb_edge;
      end
      data_valid = address_valid;
      data_phase = address_phase;
      if (data_valid)
        ahb_taken_edge[data_phase.id] = ahb_edge;
      address_valid = 1'b0;
      if (ahb_queue.size() != 0 && ahb_queue[0].start_edge <= ahb_edge) begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
      ahb_hsel <= address_valid && address_phase.select;
      ahb_htrans <= address_valid ? address_phase.trans : IDLE;
      ahb_haddr <= address_valid ? address_phase.address : 14'(random_word(BUS));
      ahb_hwrite <= address_valid && address_phase.write;
      ahb_hsize <= address_valid ? address_phase.size : 3'd2;
      ahb_hwdata <= (data_valid && data_phase.write) ? data_phase.wdata : random_word(BUS);
      owner_dut <= data_valid && data_phase.select;
      other_wait = 0;
      if (data_valid && !data_phase.select && data_phase.trans[1])
        other_wait = (data_phase.waits == 8'hFF) ? random_below(BUS, 4) : int'(data_phase.waits);
      other_ready <= other_wait == 0;
    end else if (!owner_dut) begin
      if (other_wait > 0)
        other_wait--;
      other_ready <= other_wait == 0;
    end
  end

  task automatic ahb_issue(input logic select, input logic [1:0] trans, input logic write,
                           input logic [2:0] size, input logic [13:0] address,
                           input logic [31:0] wdata, input longint start_edge, input int waits,
                           output int id);
    ahb_request_t request;
    id = ahb_next_id % AHB_SLOTS;
    ahb_next_id++;
    ahb_finished[id] = 1'b0;
    ahb_taken_edge[id] = 0;
    request.select = select;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.wdata = wdata;
    request.id = id[9:0];
    request.start_edge = start_edge[31:0];
    request.waits = waits[7:0];
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int id, output logic response_error, output logic [31:0] data);
    int guard;
    guard = 0;
    while (!ahb_finished[id]) begin
      @(posedge clk_ahb);
      guard++;
      if (guard > 20000)
        fatal("AHB transfer never completed");
    end
    response_error = ahb_error[id];
    data = ahb_rdata[id];
  endtask

  // Returns 0.3 ns after the edge that takes the address phase
  task automatic wait_taken(input int id);
    while (ahb_taken_edge[id] == 0) begin
      @(posedge clk_ahb);
      #0.1;
    end
    #0.2;
    if (ahb_finished[id])
      fatal("bench: transfer completed before its reset could meet it");
  endtask

  function automatic string response_name(logic response_error);
    return response_error ? "ERROR" : "OKAY";
  endfunction

  // Register accesses run in one process, so that Verilator generates their body once
  localparam int AHB_WRITE = 0;
  localparam int AHB_READ = 1;
  localparam int AHB_ENTRY = 2;

  int           service_command = AHB_WRITE;
  logic [13:0]  service_address = '0;
  logic [31:0]  service_data = '0;
  logic [2:0]   service_size = 3'd2;
  logic         service_expect_error = 1'b0;
  logic         service_check = 1'b0;
  logic [31:0]  service_want = '0;
  int           service_channel = 0;
  logic [127:0] service_entry = '0;
  logic [31:0]  service_result = '0;
  logic         service_busy = 1'b0;
  event         service_request;

  task automatic write_now();
    int id;
    logic response_error;
    logic [31:0] rdata;
    ahb_issue(1'b1, NONSEQ, 1'b1, service_size, service_address, service_data, 0, 0, id);
    ahb_wait(id, response_error, rdata);
    if (response_error != service_expect_error)
      error($sformatf("write %04h size %0d: got %s, want %s", service_address, service_size,
                      response_name(response_error), response_name(service_expect_error)));
    if (!response_error)
      apply_write(service_address, service_data);
  endtask

  task automatic read_now();
    int id;
    logic response_error;
    ahb_issue(1'b1, NONSEQ, 1'b0, service_size, service_address, 32'd0, 0, 0, id);
    ahb_wait(id, response_error, service_result);
    if (response_error != service_expect_error)
      error($sformatf("read %04h size %0d: got %s, want %s", service_address, service_size,
                      response_name(response_error), response_name(service_expect_error)));
    if (service_check && service_result !== service_want)
      error($sformatf("read %04h: got %08h, want %08h", service_address, service_result,
                      service_want));
  endtask

  // Four words of one entry, back to back
  task automatic entry_now();
    int id [4];
    logic response_error;
    logic [31:0] rdata;
    logic [13:0] address;
    for (int k = 0; k < entry_words; k++) begin
      address = STORE + 14'(16 * service_channel + 4 * k);
      ahb_issue(1'b1, (k == 0) ? NONSEQ : SEQ, 1'b1, 3'd2, address, service_entry[32 * k +: 32], 0,
                0, id[k]);
    end
    for (int k = 0; k < entry_words; k++) begin
      address = STORE + 14'(16 * service_channel + 4 * k);
      ahb_wait(id[k], response_error, rdata);
      if (response_error)
        error($sformatf("store write %04h got ERROR", address));
      else
        apply_write(address, service_entry[32 * k +: 32]);
    end
  endtask

  always begin : ahb_service
    @(service_request);
    case (service_command)
      AHB_WRITE: write_now();
      AHB_READ: read_now();
      default: entry_now();
    endcase
    service_busy = 1'b0;
  end

  task automatic ahb_call(input int command);
    if (service_busy)
      fatal("bench: register service called twice at once");
    service_command = command;
    service_busy = 1'b1;
    -> service_request;
    wait (!service_busy);
  endtask

  task automatic ahb_write_sized(input logic [13:0] address, input logic [31:0] data,
                                 input logic [2:0] size, input logic expect_error);
    service_address = address;
    service_data = data;
    service_size = size;
    service_expect_error = expect_error;
    ahb_call(AHB_WRITE);
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data,
                           input logic expect_error);
    ahb_write_sized(address, data, 3'd2, expect_error);
  endtask

  task automatic ahb_read_sized(input logic [13:0] address, input logic [2:0] size,
                                input logic expect_error, output logic [31:0] data);
    service_address = address;
    service_size = size;
    service_expect_error = expect_error;
    service_check = 1'b0;
    ahb_call(AHB_READ);
    data = service_result;
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    ahb_read_sized(address, 3'd2, 1'b0, data);
  endtask

  task automatic reg_check(input logic [13:0] address, input logic [31:0] want);
    service_address = address;
    service_size = 3'd2;
    service_expect_error = 1'b0;
    service_check = 1'b1;
    service_want = want;
    ahb_call(AHB_READ);
  endtask

  task automatic write_entry(input int channel, input logic [127:0] entry);
    service_channel = channel;
    service_entry = entry;
    ahb_call(AHB_ENTRY);
  endtask

  task automatic check_registers();
    reg_check(CTRL, register_value(CTRL));
    reg_check(WIDTH, register_value(WIDTH));
    reg_check(HEIGHT, register_value(HEIGHT));
    reg_check(GROUPS, register_value(GROUPS));
  endtask

  task automatic ahb_idle(input int cycles);
    repeat (cycles) @(posedge clk_ahb);
  endtask

  // Coefficients
  function automatic logic [127:0] random_entry_now(int style);
    logic [71:0] weights;
    logic [31:0] bias;
    logic [15:0] scale;
    logic [4:0] shift;
    int divisor;
    int pick;
    for (int t = 0; t < tap_count; t++)
      weights[8 * t +: 8] = (style == COEF_PATTERN) ? 8'(random_range(DATA, 1, 6))
                                                     : 8'(random_word(DATA));
    pick = random_below(DATA, 100);
    case (style)
      COEF_PATTERN: bias = 32'd0;
      COEF_BIAS: bias = (pick < 50) ? 32'(random_range(DATA, 1000, 30000))
                                    : 32'(-random_range(DATA, 1000, 30000));
      COEF_DENSE: bias = 32'(random_range(DATA, -2000, 2000));
      default:
        if (pick < 4)
          bias = 32'h7FFF_FF00;
        else if (pick < 7)
          bias = 32'h8000_0000;
        else if (pick < 10)
          bias = 32'h7FFF_FFFF;
        else if (pick < 30)
          bias = 32'(random_range(DATA, -200000, 200000));
        else
          bias = 32'(random_range(DATA, -4000, 4000));
    endcase
    shift = 5'(random_range(DATA, 8, 20));
    case (style)
      COEF_PATTERN: divisor = 0;
      COEF_BIAS: divisor = random_range(DATA, 40, 200);
      COEF_DENSE: divisor = random_range(DATA, 150, 500);
      default: divisor = random_range(DATA, 40, 1500);
    endcase
    scale = (divisor == 0) ? 16'd1 : 16'((32'd1 << shift) / divisor);
    if (style == COEF_PATTERN)
      shift = 5'd0;
    if (style == COEF_RANDOM && random_below(DATA, 100) < 25) begin
      case (random_below(DATA, 4))
        0: shift = 5'd0;
        1: shift = 5'd1;
        2: shift = 5'd31;
        default: shift = 5'(random_word(DATA));
      endcase
      case (random_below(DATA, 4))
        0: scale = 16'd0;
        1: scale = 16'd1;
        2: scale = 16'hFFFF;
        default: scale = 16'(random_word(DATA));
      endcase
    end
    return {3'(random_word(DATA)), shift, scale, bias, weights};
  endfunction

  task automatic load_entries(input int first, input int count, input int style);
    logic [127:0] entry;
    for (int c = first; c < first + count; c++) begin
      random_entry(style, entry);
      write_entry(c, entry);
    end
  endtask

  // Frame stimulus
  function automatic void new_frame_now(int width, int height, int groups);
    next_width = width;
    next_height = height;
    next_groups = groups;
    source = new[groups * 16 * height * width];
    foreach (source[i])
      source[i] = 0;
  endfunction

  function automatic void set_source(int group, int lane, int y, int x, logic [7:0] value);
    source[plane_index(next_width, next_height, group, lane, y, x)] = value;
  endfunction

  function automatic void fill_channel(int group, int lane, int fill);
    int only_row;
    int percent;
    only_row = random_below(DATA, next_height);
    case (fill)
      FILL_SPARSE: percent = 5;
      FILL_HALF: percent = 50;
      FILL_DENSE: percent = 100;
      FILL_ONE_ROW: percent = 60;
      default: percent = 0;
    endcase
    for (int y = 0; y < next_height; y++) begin
      if (fill == FILL_ONE_ROW && y != only_row)
        continue;
      for (int x = 0; x < next_width; x++)
        if (random_below(DATA, 100) < percent)
          set_source(group, lane, y, x, random_nonzero_byte());
    end
  endfunction

  function automatic void fill_random();
    for (int g = 0; g < next_groups; g++)
      for (int lane = 0; lane < lane_count; lane++)
        fill_channel(g, lane, random_below(DATA, 5));
  endfunction

  function automatic void fill_dense();
    foreach (source[i])
      source[i] = random_nonzero_byte();
  endfunction

  // Nonzero values only on every third row of a quad, so that a window never holds more than
  // three. Within an active row they come in runs of blocks.
  function automatic void fill_row_sparse(int phase);
    logic on;
    int left;
    for (int g = 0; g < next_groups; g++)
      for (int q = 0; q < quad_count; q++)
        for (int y = 0; y < next_height; y++) begin
          if ((y + q + g + phase) % 3 != 0)
            continue;
          on = random_below(DATA, 2) == 1;
          left = random_range(DATA, 1, 24);
          for (int b = 0; b < next_width / 4; b++) begin
            if (left == 0) begin
              on = !on;
              left = random_range(DATA, 1, 24);
            end
            left--;
            if (!on)
              continue;
            for (int k = 0; k < block_bytes; k++)
              if (random_below(DATA, 100) < 80)
                set_source(g, 4 * q + k % 4, y, 4 * b + k / 4, random_nonzero_byte());
          end
        end
  endfunction

  // One dense lane in every partition, every other lane sparse as above
  function automatic void fill_dense_beside_sparse();
    fill_row_sparse(0);
    for (int g = 0; g < next_groups; g++)
      for (int q = 0; q < quad_count; q++)
        fill_channel(g, 4 * q + q, FILL_DENSE);
  endfunction

  // Lanes and rows with no nonzero tap beside nonzero ones
  function automatic void fill_zero_windows();
    for (int g = 0; g < next_groups; g++)
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lane % 4 == g % 4)
          continue;
        for (int y = 0; y < next_height; y++) begin
          if (y >= 1 && y <= 3 && lane % 2 == 0)
            continue;
          for (int x = 0; x < next_width; x++)
            if (x < 4 || x >= 8 || lane % 3 != 0)
              if (random_below(DATA, 100) < 70)
                set_source(g, lane, y, x, random_nonzero_byte());
        end
      end
  endfunction

  // Results nonzero only in columns 16j to 16j+2
  function automatic void fill_column_pattern();
    for (int g = 0; g < next_groups; g++)
      for (int lane = 0; lane < lane_count; lane++)
        for (int y = 0; y < next_height; y++)
          for (int x = 1; x < next_width; x += 16)
            set_source(g, lane, y, x, 8'(random_range(DATA, 1, 6)));
  endfunction

  // Sender options
  int split_percent = 0;
  int extra_mask_percent = 0;
  logic run_junk = 1'b0;
  int sender_order = ORDER_BLOCK;

  function automatic void push_runs(ref token_t row_tokens [$], ref int row_keys [$],
                                    input int quad, input int first_block, input int count);
    token_t token;
    int part;
    int block;
    block = first_block;
    while (count > 0) begin
      part = count;
      if (split_percent > 0 && random_below(DATA, 100) < split_percent)
        part = random_range(DATA, 1, count);
      token = run_token(quad, part);
      if (run_junk) begin
        token.data[127:8] = 120'(random_wide(DATA));
        token.user[15:0] = 16'(random_word(DATA));
      end
      if (part == 1 && split_percent > 0 && random_below(DATA, 100) < split_percent) begin
        token = '0;
        token.dest = quad[1:0];
      end
      row_tokens.push_back(token);
      row_keys.push_back(block * 4 + quad);
      block += part;
      count -= part;
    end
  endfunction

  function automatic void encode_source_now();
    token_t row_tokens [$];
    int row_keys [$];
    int segment_start [4];
    int segment_end [4];
    int pointer [4];
    int pending;
    int pick;
    int best;
    token_t token;
    logic [7:0] value;
    next_tokens.delete();
    for (int g = 0; g < next_groups; g++)
      for (int y = 0; y < next_height; y++) begin
        row_tokens.delete();
        row_keys.delete();
        for (int q = 0; q < quad_count; q++) begin
          segment_start[q] = row_tokens.size();
          pending = 0;
          for (int b = 0; b < next_width / 4; b++) begin
            token = '0;
            token.dest = q[1:0];
            for (int k = 0; k < block_bytes; k++) begin
              value = source[plane_index(next_width, next_height, g, 4 * q + k % 4, y,
                                         4 * b + k / 4)];
              token.data[8 * k +: 8] = value;
              token.user[k] = value != 0 ||
                              (extra_mask_percent > 0 &&
                               random_below(DATA, 100) < extra_mask_percent);
            end
            if (token.data == 128'd0 && !(split_percent > 0 &&
                                         random_below(DATA, 100) < split_percent / 4)) begin
              pending++;
              continue;
            end
            push_runs(row_tokens, row_keys, q, b - pending, pending);
            pending = 0;
            row_tokens.push_back(token);
            row_keys.push_back(b * 4 + q);
          end
          push_runs(row_tokens, row_keys, q, next_width / 4 - pending, pending);
          segment_end[q] = row_tokens.size();
          pointer[q] = segment_start[q];
          if (y == next_height - 1) begin
            token = row_tokens[segment_end[q] - 1];
            token.last = 1'b1;
            row_tokens[segment_end[q] - 1] = token;
          end
        end

        // merge the four quads of the row
        forever begin
          best = -1;
          if (sender_order == ORDER_RANDOM) begin
            pick = random_below(DATA, 4);
            for (int n = 0; n < quad_count; n++)
              if (best < 0 && pointer[(pick + n) % 4] < segment_end[(pick + n) % 4])
                best = (pick + n) % 4;
          end else begin
            for (int q = 0; q < quad_count; q++)
              if (pointer[q] < segment_end[q])
                if (best < 0 || (sender_order == ORDER_BLOCK &&
                                 row_keys[pointer[q]] < row_keys[pointer[best]]))
                  best = q;
          end
          if (best < 0)
            break;
          next_tokens.push_back(row_tokens[pointer[best]]);
          pointer[best]++;
        end
      end
  endfunction

  // Model computations run in one process, so that Verilator generates them once
  localparam int MODEL_NEW = 0;
  localparam int MODEL_FILL = 1;
  localparam int MODEL_ENCODE = 2;
  localparam int MODEL_LAUNCH = 3;
  localparam int MODEL_ENTRY = 4;

  localparam int FRAME_RANDOM = 0;
  localparam int FRAME_DENSE = 1;
  localparam int FRAME_ROW_SPARSE = 2;
  localparam int FRAME_DENSE_BESIDE_SPARSE = 3;
  localparam int FRAME_ZERO_WINDOWS = 4;
  localparam int FRAME_COLUMN_PATTERN = 5;

  int           model_command = MODEL_NEW;
  int           model_arguments [3] = '{0, 0, 0};
  logic [127:0] model_entry = '0;
  logic         model_busy = 1'b0;
  event         model_request;

  always begin : model_service
    @(model_request);
    case (model_command)
      MODEL_NEW: new_frame_now(model_arguments[0], model_arguments[1], model_arguments[2]);
      MODEL_FILL:
        case (model_arguments[0])
          FRAME_DENSE: fill_dense();
          FRAME_ROW_SPARSE: fill_row_sparse(0);
          FRAME_DENSE_BESIDE_SPARSE: fill_dense_beside_sparse();
          FRAME_ZERO_WINDOWS: fill_zero_windows();
          FRAME_COLUMN_PATTERN: fill_column_pattern();
          default: fill_random();
        endcase
      MODEL_ENCODE: encode_source_now();
      MODEL_LAUNCH: launch_frame_now(model_arguments[0][0]);
      default: model_entry = random_entry_now(model_arguments[0]);
    endcase
    model_busy = 1'b0;
  end

  task automatic model_call(input int command, input int first, input int second,
                            input int third);
    if (model_busy)
      fatal("bench: model service called twice at once");
    model_command = command;
    model_arguments = '{first, second, third};
    model_busy = 1'b1;
    -> model_request;
    wait (!model_busy);
  endtask

  task automatic new_frame(input int width, input int height, input int groups);
    model_call(MODEL_NEW, width, height, groups);
  endtask

  task automatic fill(input int kind);
    model_call(MODEL_FILL, kind, 0, 0);
  endtask

  task automatic encode_source();
    model_call(MODEL_ENCODE, 0, 0, 0);
  endtask

  task automatic launch_frame(input logic store);
    model_call(MODEL_LAUNCH, int'(store), 0, 0);
  endtask

  task automatic random_entry(input int style, output logic [127:0] entry);
    model_call(MODEL_ENTRY, style, 0, 0);
    entry = model_entry;
  endtask

  function automatic void send_frame();
    foreach (next_tokens[i])
      input_queue.push_back(next_tokens[i]);
  endfunction

  // Frame control
  task automatic set_geometry(input int width, input int height, input int groups);
    if (width_model != width[10:0])
      reg_write(WIDTH, width, 1'b0);
    if (height_model != height[10:0])
      reg_write(HEIGHT, height, 1'b0);
    if (groups_model != groups[4:0])
      reg_write(GROUPS, groups, 1'b0);
  endtask

  task automatic expect_start();
    if (width_model != next_width[10:0] || height_model != next_height[10:0] ||
        groups_model != next_groups[4:0])
      error("bench: frame geometry differs from the registers");
    frame_open = 1'b1;
    input_budget += next_tokens.size();
    launch_frame(!active_model);
  endtask

  task automatic start_frame();
    int id;
    logic response_error;
    logic [31:0] rdata;
    expect_start();
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, {30'd0, irq_enable_model, 1'b1}, 0, 0, id);
    ahb_wait(id, response_error, rdata);
    if (response_error)
      fatal("START got ERROR");
    active_model = !active_model;
  endtask

  task automatic wait_frame_end();
    logic [31:0] status;
    int frame;
    int polls;
    frame = frame_count - 1;
    polls = 0;
    forever begin
      reg_read(STATUS, status);
      if (status[1] !== active_model)
        error($sformatf("STATUS.ACTIVE %0d, want %0d", status[1], active_model));
      if (status[3])
        error("STATUS.CORE_RESET set with the core running");
      if (!status[0])
        break;
      polls++;
      if (polls > 20000)
        fatal($sformatf("frame %0d never ended, %0d result tokens outstanding", frame,
                        expected_queue.size()));
      ahb_idle(6);
    end
    if (expected_queue.size() != 0 && frame_numbers.size() != 0 && frame_numbers[0] == frame)
      error($sformatf("BUSY cleared with %0d result tokens of frame %0d outstanding",
                      expected_queue.size(), frame));
    if (status[2] !== frame_format_error[frame % 64])
      error($sformatf("frame %0d: STATUS.FORMAT_ERR %0d, want %0d", frame, status[2],
                      frame_format_error[frame % 64]));
    reg_check(IRQ, 32'd1);
    if (irq_enable_model && !irq)
      error("irq low with IRQ.DONE and CTRL.IRQ_EN set");
    reg_write(IRQ, 32'd1, 1'b0);
    ahb_idle(1);
    irq_quiet = 1'b1;
    reg_check(IRQ, 32'd0);
  endtask

  task automatic run_frame();
    start_frame();
    send_frame();
    wait_frame_end();
  endtask

  task automatic wait_output(input longint tokens);
    while (output_index < tokens)
      @(posedge clk_core);
  endtask

  function automatic real frame_rate(int frame);
    return real'(frame_pixels[frame % 64]) /
           real'(frame_last_cycle[frame % 64] - frame_first_cycle[frame % 64]);
  endfunction

  // Resets
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    expected_queue.delete();
    expected_where.delete();
    frame_starts.delete();
    frame_ends.delete();
    frame_numbers.delete();
    expected_total = output_index;
    frame_open = 1'b0;
    input_flush = 1'b1;
    input_budget = input_accepted;
    active_model = 1'b0;
  endtask

  task automatic core_reset_end();
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(STATUS, status);
      if (!status[3])
        break;
      polls++;
      if (polls > 200)
        fatal("STATUS.CORE_RESET never cleared");
    end
    if (status[2:0] !== 3'b000)
      error($sformatf("STATUS %08h after a core reset, want BUSY and ACTIVE clear", status));
  endtask

  task automatic ahb_reset_begin();
    rst_ahb_n = 1'b0;
    clear_ahb_models();
    irq_quiet = 1'b1;
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    repeat (3) @(posedge clk_ahb);
    core_checks = 1'b1;
    ahb_checks = 1'b1;
    repeat (9) @(posedge clk_ahb);
    #0.5;
    rst_ahb_n = 1'b1;
    core_reset_end();
    ahb_idle(3);
    wait_core_ready();
    check_registers();
    reg_check(IRQ, 32'd0);
    reg_check(STATUS, 32'd0);
  endtask

  // Runs

  // Throughput of a sparse stream and of the eight-token block pattern
  task automatic test_sparse();
    int frame;
    load_entries(0, 32, COEF_RANDOM);
    set_geometry(1024, 6, 2);
    new_frame(1024, 6, 2);
    fill(FRAME_ROW_SPARSE);
    encode_source();
    start_frame();
    frame = frame_count - 1;
    send_frame();
    load_entries(0, 16, COEF_PATTERN);
    wait_frame_end();
    $display("FIGURE sparse_pixels_per_cycle %0.4f", frame_rate(frame));
    $display("FIGURE sparse_ideal_pixels_per_cycle %0.4f",
             real'(frame_pixels[frame % 64]) / real'(frame_ideal[frame % 64]));

    set_geometry(1024, 3, 1);
    new_frame(1024, 3, 1);
    fill(FRAME_COLUMN_PATTERN);
    encode_source();
    run_frame();
    $display("FIGURE column_pattern_cycles_per_pixel %0.4f", 1.0 / frame_rate(frame_count - 1));
  endtask

  // Peak workload: dense data while the other store loads all 256 entries
  task automatic test_workload();
    int frame;
    load_entries(0, 32, COEF_DENSE);
    set_geometry(1024, 6, 2);
    new_frame(1024, 6, 2);
    fill(FRAME_DENSE);
    encode_source();
    start_frame();
    frame = frame_count - 1;
    send_frame();
    load_entries(0, 256, COEF_DENSE);
    wait_frame_end();
    $display("FIGURE dense_cycles_per_pixel %0.4f", 1.0 / frame_rate(frame));
    $display("FIGURE dense_ideal_cycles_per_pixel %0.4f",
             real'(frame_ideal[frame % 64]) / real'(frame_pixels[frame % 64]));

    // every entry just loaded, in one frame
    set_geometry(4, 1, 16);
    new_frame(4, 1, 16);
    fill(FRAME_DENSE);
    encode_source();
    run_frame();
  endtask

  // Random mixed-density frames, with the fixed cases first
  task automatic test_random();
    int widths [7] = '{4, 8, 12, 16, 24, 32, 64};
    int width;
    int height;
    int groups;
    split_percent = 20;
    extra_mask_percent = 3;
    run_junk = 1'b1;
    late_drive = 1'b1;
    input_gap_percent = 15;
    ready_percent = 75;
    reg_write(CTRL, 32'h2, 1'b0);
    load_entries(0, 48, COEF_BIAS);
    for (int n = 0; n < 9; n++) begin
      sender_order = random_below(DATA, 3);
      case (n)
        0: begin width = 16; height = 5; groups = 2; end
        1: begin width = 64; height = 4; groups = 1; end
        2: begin width = 4; height = 1; groups = 2; end
        3: begin width = 4; height = 2; groups = 1; end
        4: begin width = 8; height = 3; groups = 3; end
        default: begin
          width = widths[random_below(DATA, 7)];
          height = random_range(DATA, 1, 6);
          groups = random_range(DATA, 1, 3);
        end
      endcase
      set_geometry(width, height, groups);
      new_frame(width, height, groups);
      case (n)
        0: fill(FRAME_ZERO_WINDOWS);
        1: fill(FRAME_DENSE_BESIDE_SPARSE);
        default: fill(FRAME_RANDOM);
      endcase
      encode_source();
      start_frame();
      send_frame();
      load_entries(0, 48, (n < 1) ? COEF_RANDOM : random_below(DATA, 2));
      wait_frame_end();
    end
  endtask

  // Long back-pressure on m_axis, then a toggling ready
  task automatic test_backpressure();
    longint first_tokens;
    input_gap_percent = 10;
    load_entries(0, 32, COEF_RANDOM);
    set_geometry(128, 4, 2);
    new_frame(128, 4, 2);
    fill(FRAME_RANDOM);
    encode_source();
    first_tokens = expected_total;
    start_frame();
    send_frame();
    wait_output(first_tokens + 3);
    ready_stall = 3000;
    wait (ready_stall == 0);
    ready_percent = 40;
    repeat (600) @(posedge clk_core);
    ready_stall = 1500;
    wait (ready_stall == 0);
    ready_percent = 100;
    load_entries(0, 32, COEF_RANDOM);
    wait_frame_end();

    ready_alternate = 1'b1;
    new_frame(128, 4, 2);
    fill(FRAME_RANDOM);
    encode_source();
    run_frame();
    ready_alternate = 1'b0;
  endtask

  // Coefficients per group and coefficient-set reuse
  task automatic test_coefficients();
    int heights [4] = '{1, 2, 3, 8};
    int frame;
    input_gap_percent = 5;
    load_entries(0, 64, COEF_RANDOM);
    for (int n = 0; n < 4; n++) begin
      set_geometry(16, heights[n], (n == 3) ? 3 : 4);
      new_frame(16, heights[n], (n == 3) ? 3 : 4);
      fill(FRAME_RANDOM);
      encode_source();
      start_frame();
      send_frame();
      load_entries(0, 64, (n == 3) ? COEF_DENSE : COEF_RANDOM);
      wait_frame_end();
    end

    input_gap_percent = 0;
    set_geometry(1024, 3, 3);
    new_frame(1024, 3, 3);
    fill(FRAME_DENSE);
    encode_source();
    start_frame();
    frame = frame_count - 1;
    send_frame();
    wait_frame_end();
    $display("FIGURE three_group_dense_cycles_per_pixel %0.4f", 1.0 / frame_rate(frame));
  endtask

  // Sixteen groups, so that every bank of the ring is freed many times
  task automatic test_groups();
    int heights [4] = '{1, 2, 3, 8};
    int widths [4] = '{8, 8, 4, 4};
    reg_write(CTRL, 32'h2, 1'b0);
    load_entries(0, 256, COEF_RANDOM);
    for (int n = 0; n < 4; n++) begin
      set_geometry(widths[n], heights[n], 16);
      new_frame(widths[n], heights[n], 16);
      fill(FRAME_RANDOM);
      encode_source();
      start_frame();
      send_frame();
      if (n == 0)
        load_entries(0, 256, COEF_RANDOM);
      wait_frame_end();
    end

    // the largest height, so that the ring turns many times within one plane
    set_geometry(4, 1024, 1);
    new_frame(4, 1024, 1);
    fill(FRAME_RANDOM);
    encode_source();
    run_frame();
  endtask

  // ERROR after four cycles of CORE_RESET
  // CORE_RESET sets on the second clk_ahb edge after rst_core_n falls. Four cycles later the
  // two-cycle ERROR begins, so a write refused by a long core reset ends its data phase eight edges
  // after the last clk_ahb edge before the fall. The count holds while ahb_period_ns is unchanged
  // from A0 to the fall.
  function automatic longint reset_error_end(real fall_after_phase);
    return longint'($floor(fall_after_phase / ahb_period_ns)) + 8;
  endfunction

  function automatic logic check_reset_error_end(int id, string label, real fall_after_phase);
    longint want;
    longint got;
    want = reset_error_end(fall_after_phase);
    got = ahb_end_edge[id] - ahb_taken_edge[id];
    $display("%s: rst_core_n falls at A0 + %0.3f ns, %s ends at A0 + %0d, want ERROR at A0 + %0d",
             label, fall_after_phase, response_name(ahb_error[id]), got, want);
    if (ahb_error[id] && got == want)
      return 1'b1;
    error($sformatf("%s: %s ends at A0 + %0d, want ERROR at A0 + %0d after four cycles of CORE_RESET",
                    label, response_name(ahb_error[id]), got, want));
    return 1'b0;
  endfunction

  // Core reset alone, in mid-traffic
  task automatic test_reset_core();
    int id;
    logic response_error;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] word;
    logic [127:0] kept;
    reg_write(CTRL, 32'h2, 1'b0);
    input_gap_percent = 5;
    ready_percent = 80;
    load_entries(0, 32, COEF_RANDOM);
    set_geometry(128, 6, 2);
    new_frame(128, 6, 2);
    fill(FRAME_RANDOM);
    encode_source();
    start_frame();
    send_frame();
    load_entries(0, 32, COEF_RANDOM);
    kept = store_model[!active_model][7];
    wait_output(frame_starts[0] + (frame_ends[0] - frame_starts[0]) / 3);

    // a store write waiting for the core when the reset asserts
    for (int k = 0; k < 3; k++)
      reg_write(STORE + 14'(16 * 7 + 4 * k), random_word(DATA), 1'b0);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, STORE + 14'(16 * 7 + 12), 32'hDEAD_BEEF, 0, 0, id);
    wait_taken(id);
    core_reset_begin();
    ahb_wait(id, response_error, rdata);
    if (!response_error)
      error("store write waiting for the core got OKAY across a core reset");
    void'(check_reset_error_end(id, "store write waiting for the core", 0.3));

    // requests while the core is in reset
    ahb_idle(4);
    reg_read(STATUS, status);
    if (status[3:0] !== 4'b1000)
      error($sformatf("STATUS %08h during a core reset, want CORE_RESET alone", status));
    reg_write(STORE + 14'(16 * 8 + 12), 32'h1234_5678, 1'b1);
    reg_write(CTRL, {30'd0, irq_enable_model, 1'b1}, 1'b1);
    set_geometry(64, 3, 2);
    check_registers();
    new_frame(64, 3, 2);
    fill(FRAME_RANDOM);
    encode_source();
    send_frame();
    repeat (40) @(posedge clk_core);
    core_reset_end();

    // A store write whose address phase comes as the core leaves reset may find CORE_RESET
    // still set; either answer is legal, but ERROR must mean that the entry was not written.
    repeat (2) @(posedge clk_core);
    word = random_word(DATA);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, STORE + 14'(16 * 11 + 12), word, 0, 0, id);
    ahb_wait(id, response_error, rdata);
    if (!response_error)
      apply_write(STORE + 14'(16 * 11 + 12), word);
    $display("store write as the core leaves reset: %s", response_name(response_error));

    // first requests after the reset
    wait_core_ready();
    reg_check(IRQ, 32'd0);
    reg_write(STORE + 14'(16 * 7 + 12), random_word(DATA), 1'b0);
    if (store_model[0][7] !== kept)
      error("bench: store 0 model changed by a refused write");
    start_frame();
    wait_frame_end();

    // the store loaded before the reset, less the refused write
    set_geometry(128, 6, 2);
    new_frame(128, 6, 2);
    fill(FRAME_RANDOM);
    encode_source();
    start_frame();
    send_frame();
    wait_frame_end();

    // a START waiting for the core when the reset asserts
    new_frame(128, 6, 2);
    fill(FRAME_RANDOM);
    encode_source();
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, {30'd0, irq_enable_model, 1'b1}, 0, 0, id);
    wait_taken(id);
    core_reset_begin();
    ahb_wait(id, response_error, rdata);
    if (!response_error)
      error("START waiting for the core got OKAY across a core reset");
    void'(check_reset_error_end(id, "START waiting for the core", 0.3));
    repeat (12) @(posedge clk_core);
    core_reset_end();
    wait_core_ready();
    run_frame();
  endtask

  // Resets placed against one write

  // A reset edge is moved at least 40 ps past any edge of the given clock, because an edge on
  // both at once is decided by the simulator's event order and not by the synchronizers.
  function automatic realtime clear_of_edges(realtime when, real period, real origin);
    real half;
    real phase;
    half = period / 2.0;
    phase = (when - origin) - half * $floor((when - origin) / half);
    if (phase < 0.04)
      return when + 0.04 - phase;
    if (phase > half - 0.04)
      return when + half - phase + 0.04;
    return when;
  endfunction

  // Issues a write whose address phase is taken at a known clk_ahb edge (A0), and returns 0.1 ns
  // after the edge before it, with the time of A0
  task automatic issue_at_edge(input logic [13:0] address, input logic [31:0] data, output int id,
                               output longint phase_edge, output realtime phase_time);
    longint start;
    start = ahb_edge + 2;
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, address, data, start, 0, id);
    while (ahb_edge < start) begin
      @(posedge clk_ahb);
      #0.1;
    end
    phase_edge = start + 1;
    phase_time = $realtime - 0.1 + ahb_period_ns;
  endtask

  task automatic wait_response(input int id, input string point, output logic response_error);
    int guard;
    guard = 0;
    while (!ahb_finished[id]) begin
      @(posedge clk_ahb);
      guard++;
      if (guard > 100)
        fatal($sformatf("%s: the write never completed", point));
    end
    response_error = ahb_error[id];
  endtask

  function automatic string signed_ns(real value);
    return (value < 0.0) ? $sformatf("- %0.3f ns", -value) : $sformatf("+ %0.3f ns", value);
  endfunction

  task automatic small_frame();
    set_geometry(8, 2, 1);
    new_frame(8, 2, 1);
    fill(FRAME_RANDOM);
    encode_source();
    run_frame();
  endtask

  // Core resets after the address phase of a START or a store write
  // A write that gets OKAY must have been carried out before the first reset. A START then leaves no
  // frame after it, since the reset ends the frame. A store write leaves its entry in the store
  // that was the load store at the address phase (store 0, ACTIVE being 1), where no other entry
  // gives the same output. ERROR leaves no frame and no entry in either store. A timed point
  // must also end its ERROR on the edge that four cycles of CORE_RESET give, and counts in on_time
  // if it does.
  task automatic core_cut_write(input logic start, input int point, input real offset,
                                input real length, input int resets, input real gap,
                                input logic after_end, input logic timed, inout int on_time);
    int id;
    int channel;
    longint phase_edge;
    logic response_error;
    logic [13:0] address;
    logic [31:0] data;
    logic [127:0] marker;
    logic [127:0] entry;
    realtime phase_time;
    realtime fall;
    realtime rise;
    realtime next_fall;
    string label;
    channel = point % 16;

    // store 0 as load store, entry blank in both stores
    if (start) begin
      new_frame(8, 2, 1);
      fill(FRAME_RANDOM);
      encode_source();
      address = CTRL;
      data = {30'd0, !irq_enable_model, 1'b1};
    end else begin
      if (active_model)
        small_frame();
      write_entry(channel, 128'd0);
      small_frame();
      write_entry(channel, 128'd0);

      // no taps, so that the bias is the output
      marker = '0;
      marker[103:72] = 32'(1 + point % 100);
      marker[119:104] = 16'd1;
      for (int k = 0; k < 3; k++)
        reg_write(STORE + 14'(16 * channel + 4 * k), marker[32 * k +: 32], 1'b0);
      address = STORE + 14'(16 * channel + 12);
      data = marker[127:96];
    end

    // the write and the reset, at a new phase of clk_core
    core_clock_slip += 0.382 * core_period_ns;
    issue_at_edge(address, data, id, phase_edge, phase_time);
    label = $sformatf("%s point %0d", start ? "START" : "store write", point);
    if (after_end) begin
      wait_response(id, label, response_error);
      if (response_error)
        error($sformatf("%s: got ERROR with no reset", label));
      if (start)
        reg_check(STATUS, {30'd0, !active_model, 1'b1});
      fall = $realtime + 1.0;
    end else begin
      fall = phase_time + offset;
    end
    fall = clear_of_edges(fall, core_period_ns, CORE_CLOCK_START_NS + core_clock_slip);
    if (timed && clear_of_edges(fall, ahb_period_ns, phase_time) != fall)
      error($sformatf("bench: %s: rst_core_n falls within 40 ps of a clk_ahb edge", label));
    next_fall = fall;
    for (int n = 0; n < resets; n++) begin
      rise = clear_of_edges(next_fall + length, core_period_ns,
                            CORE_CLOCK_START_NS + core_clock_slip);
      #(next_fall - $realtime);
      core_reset_begin();
      #(rise - $realtime);
      rst_core_n = 1'b1;
      next_fall = clear_of_edges(rise + gap, core_period_ns, CORE_CLOCK_START_NS + core_clock_slip);
    end
    wait_response(id, label, response_error);
    if (ahb_taken_edge[id] != phase_edge)
      error($sformatf("bench: %s taken at edge %0d, want %0d", label, ahb_taken_edge[id],
                      phase_edge));
    if (timed)
      on_time += int'(check_reset_error_end(id, label, fall - phase_time));
    else if (resets == 1)
      $display("%s: rst_core_n low at A0 %s for %0.3f ns, %s", label,
               signed_ns(fall - phase_time), rise - fall, response_name(response_error));
    else
      $display("%s: rst_core_n low %0d times from A0 %s to A0 %s (%0.3f ns each, %0.3f ns apart, clk_ahb %0.3f ns), %s",
               label, resets, signed_ns(fall - phase_time), signed_ns(rise - phase_time), length,
               gap, ahb_period_ns, response_name(response_error));

    // the outcome in the models
    if (!response_error) begin
      if (start) begin
        apply_write(CTRL, data);
      end else begin
        store_model[0][channel] = marker;
        store_known[0][channel] = 1'b1;
      end
    end
    if (fall < phase_time && !response_error)
      error($sformatf("%s: OKAY with the core in reset before the address phase", label));

    // registers after the reset
    wait_core_ready();
    reg_check(IRQ, 32'd0);
    if (irq)
      error($sformatf("%s: irq high after the core reset", label));
    check_registers();

    // first store write after the reset, read by the next frame
    random_entry(COEF_BIAS, entry);
    write_entry((channel + 1) % 16, entry);

    if (start) begin
      // the frame's tokens must wait for the next START
      send_frame();
      repeat (60) @(posedge clk_core);
      if (input_queue.size() != next_tokens.size())
        error($sformatf("%s: s_axis took %0d tokens after the core reset", label,
                        next_tokens.size() - input_queue.size()));
      reg_check(STATUS, 32'd0);
      start_frame();
      wait_frame_end();
    end else begin
      // store 1, then store 0
      small_frame();
      small_frame();
    end
  endtask

  localparam int CORE_CUT_POINTS = 75;
  localparam int CORE_BURST_POINTS = 16;
  localparam int CORE_TIMED_POINTS = 8;

  task automatic test_reset_core_request();
    int step;
    int on_time;
    real offset;
    real length;
    real gap;
    input_gap_percent = 0;
    ready_percent = 100;

    // ACTIVE 0 and both stores loaded
    core_reset_begin();
    repeat (4) @(posedge clk_core);
    core_reset_end();
    wait_core_ready();
    reg_write(CTRL, 32'h0, 1'b0);
    set_geometry(8, 2, 1);
    load_entries(0, 16, COEF_BIAS);
    small_frame();
    load_entries(0, 16, COEF_BIAS);

    // Each kind starts with a known case and a reset from before the address phase, and ends
    // with a reset after the write has completed. Between them every offset takes a reset of one
    // to three clk_core cycles and one of three and a half to six. One call site keeps the
    // generated code small.
    for (int point = 0; point < 2 * CORE_CUT_POINTS; point++) begin
      step = point % CORE_CUT_POINTS;
      offset = 0.1 + 0.37 * ((step - 2) / 2);
      if (step % 2 == 0)
        length = core_period_ns * (1.0 + 0.5 * ((3 * step) % 5));
      else
        length = core_period_ns * (3.5 + 0.5 * ((2 * step) % 6));
      case (step)
        0: begin
          offset = (point == 0) ? 1.68 : 0.88;
          length = (point == 0) ? 2.54 : 1.90;
        end
        1: begin
          offset = -1.5;
          length = 2.0 * AHB_PERIOD_NS;
        end
        default: ;
      endcase
      core_cut_write(point < CORE_CUT_POINTS, point, offset, length, 1, 0.0,
                     step == CORE_CUT_POINTS - 1, 1'b0, on_time);
    end

    // Two and three short resets, each a separate reset of the core domain, all between the
    // address phase and the cycle in which the core would carry the write out. A slower clk_ahb
    // leaves room for three of them before a store write and for longer gaps.
    for (int point = 0; point < 2 * CORE_BURST_POINTS; point++) begin
      step = point % CORE_BURST_POINTS;
      if (step == 0)
        ahb_period_ns = (point == 0) ? AHB_PERIOD_NS : 3.0 * AHB_PERIOD_NS;
      if (step == 0 || step == CORE_BURST_POINTS / 2)
        repeat (2) @(posedge clk_ahb);
      offset = 0.15 + 0.45 * (step % (CORE_BURST_POINTS / 2));
      length = core_period_ns * (1.0 + 0.25 * (step % 5));
      gap = core_period_ns * ((point < CORE_BURST_POINTS) ? 3.2 : 6.0 + step % 3);
      core_cut_write(step < CORE_BURST_POINTS / 2, 2 * CORE_CUT_POINTS + point, offset, length,
                     2 + (step % 2), gap, 1'b0, 1'b0, on_time);
    end
    ahb_period_ns = AHB_PERIOD_NS;
    repeat (2) @(posedge clk_ahb);

    // Long resets, twelve AHB cycles from a fall in the first AHB cycles after the address phase.
    // The falls of a store write lie within 1.25 AHB cycles of A0 and those of a START within two,
    // so that the core is in reset before it can take the request. They also stay 0.2 ns or more
    // from every clk_ahb edge, so that moving them clear of clk_core cannot bring them near one.
    on_time = 0;
    for (int point = 0; point < 2 * CORE_TIMED_POINTS; point++) begin
      step = point % CORE_TIMED_POINTS;
      if (point < CORE_TIMED_POINTS)
        offset = ahb_period_ns * (0.125 + 0.25 * step);
      else
        offset = ahb_period_ns * (0.06 + 0.17 * step);
      core_cut_write(point < CORE_TIMED_POINTS, 2 * (CORE_CUT_POINTS + CORE_BURST_POINTS) + point,
                     offset, 12.0 * ahb_period_ns, 1, 0.0, 1'b0, 1'b1, on_time);
    end
    $display("timed ERROR sweep: %0d points, %0d ended on the edge of four CORE_RESET cycles",
             2 * CORE_TIMED_POINTS, on_time);
    small_frame();
  endtask

  // A STATUS read after a core reset, then a START or a store write on a chosen edge
  // The reset begins after the address phase of a store write to offset 12 of the blank channel,
  // before the core can have seen its request, so that write must get ERROR. A follow-up write
  // after a read that shows CORE_RESET clear must get OKAY and be carried out. After a read that
  // still shows CORE_RESET set it may get ERROR, which must leave no frame and no entry.
  localparam int BLANK_CHANNEL = 15;

  task automatic core_reset_then_write(input logic start, input int point, input real fall_offset,
                                       input real length, input int read_edge,
                                       input int follow_gap, inout int clear_reads,
                                       inout int refused);
    int write_id;
    int read_id;
    int follow_id;
    int channel;
    longint phase_edge;
    longint read_at;
    logic write_error;
    logic read_error;
    logic follow_error;
    logic [31:0] status;
    logic [127:0] marker;
    logic [13:0] address;
    logic [31:0] data;
    realtime phase_time;
    realtime fall;
    realtime rise;
    string label;
    string kind;

    // holding registers, and the follow-up write
    marker = '0;
    marker[103:72] = 32'(1 + point % 60);
    marker[119:104] = 16'd1;
    for (int k = 0; k < 3; k++)
      reg_write(STORE + 14'(16 * BLANK_CHANNEL + 4 * k), marker[32 * k +: 32], 1'b0);
    channel = point % BLANK_CHANNEL;
    if (start) begin
      new_frame(8, 2, 1);
      fill(FRAME_RANDOM);
      encode_source();
      address = CTRL;
      data = {30'd0, !irq_enable_model, 1'b1};
    end else begin
      // the marker's bias at scale 2, in another channel
      address = STORE + 14'(16 * channel + 12);
      data = 32'h0000_0200;
    end
    kind = start ? "START" : "store write";
    label = $sformatf("release point %0d", point);

    // store write, reset, STATUS read and follow-up
    core_clock_slip += 0.382 * core_period_ns;
    issue_at_edge(STORE + 14'(16 * BLANK_CHANNEL + 12), marker[127:96], write_id, phase_edge,
                  phase_time);
    fall = clear_of_edges(phase_time + ahb_period_ns + fall_offset, core_period_ns,
                          CORE_CLOCK_START_NS + core_clock_slip);
    rise = clear_of_edges(fall + length, core_period_ns, CORE_CLOCK_START_NS + core_clock_slip);
    read_at = phase_edge + 1 + longint'($floor((rise - phase_time - ahb_period_ns) /
                                              ahb_period_ns)) + read_edge;
    ahb_issue(1'b1, NONSEQ, 1'b0, 3'd2, STATUS, 32'd0, read_at - 1, 0, read_id);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, address, data, read_at + follow_gap - 1, 0, follow_id);
    #(fall - $realtime);
    core_reset_begin();
    #(rise - $realtime);
    rst_core_n = 1'b1;
    wait_response(write_id, label, write_error);
    wait_response(read_id, label, read_error);
    status = ahb_rdata[read_id];
    wait_response(follow_id, label, follow_error);
    $display("%s: rst_core_n low at A0 %s for %0.3f ns, STATUS at A0 + %0d (edge %0d after the rise) %08h, %s at A0 + %0d %s",
             label, signed_ns(fall - phase_time), rise - fall, read_at - phase_edge, read_edge,
             status, kind, read_at + follow_gap - phase_edge, response_name(follow_error));
    if (ahb_taken_edge[read_id] != read_at || ahb_taken_edge[follow_id] != read_at + follow_gap)
      error($sformatf("bench: %s: STATUS and write taken at A0 + %0d and %0d, want %0d and %0d",
                      label, ahb_taken_edge[read_id] - phase_edge,
                      ahb_taken_edge[follow_id] - phase_edge, read_at - phase_edge,
                      read_at + follow_gap - phase_edge));

    // responses
    if (!write_error)
      error($sformatf("%s: store write met by the core reset got OKAY", label));
    if (read_error || (status & ~32'h8) != 32'd0)
      error($sformatf("%s: STATUS read got %s %08h, want OKAY with CORE_RESET alone or clear",
                      label, response_name(read_error), status));
    if (status[3] && read_edge >= 5)
      error($sformatf("%s: CORE_RESET still set five clk_ahb edges after the reset", label));
    if (!status[3]) begin
      clear_reads++;
      if (follow_error)
        error($sformatf("%s: %s got ERROR after a STATUS read that showed CORE_RESET clear",
                        label, kind));
    end
    if (follow_error)
      refused++;
    else
      apply_write(address, data);

    // registers, then both stores through two frames
    check_registers();
    reg_check(IRQ, 32'd0);
    if (start && !follow_error) begin
      reg_check(STATUS, 32'h3);
      expect_start();
      active_model = !active_model;
      send_frame();
      wait_frame_end();
    end else if (start) begin
      wait_core_ready();
      send_frame();
      repeat (60) @(posedge clk_core);
      if (input_queue.size() != next_tokens.size())
        error($sformatf("%s: s_axis took %0d tokens after a refused START", label,
                        next_tokens.size() - input_queue.size()));
      reg_check(STATUS, 32'd0);
      start_frame();
      wait_frame_end();
    end else begin
      wait_core_ready();
      small_frame();
    end
    small_frame();
  endtask

  localparam int RELEASE_POINTS = 30;

  task automatic test_reset_core_release();
    int step;
    int clear_reads;
    int refused;
    real length;
    input_gap_percent = 0;
    ready_percent = 100;
    clear_reads = 0;
    refused = 0;

    // both stores loaded, blank channel zero in each
    set_geometry(8, 2, 1);
    load_entries(0, BLANK_CHANNEL, COEF_BIAS);
    write_entry(BLANK_CHANNEL, 128'd0);
    small_frame();
    load_entries(0, BLANK_CHANNEL, COEF_BIAS);
    write_entry(BLANK_CHANNEL, 128'd0);

    // Step 0 holds the core in reset for 45 ns from 0.8 ns after A0 + 1 and reads STATUS on the
    // second edge after the rise. The other steps spread the reset over 8 to 20 AHB cycles and the
    // read over the first five edges, and every seventh follow-up waits one edge more.
    for (int point = 0; point < 2 * RELEASE_POINTS; point++) begin
      step = point % RELEASE_POINTS;
      length = (step == 0) ? 45.0 : ahb_period_ns * (8.0 + 0.41 * step);
      core_reset_then_write(point < RELEASE_POINTS, point, 0.8 - 0.1 * (step % 8), length,
                            1 + (step + 1) % 5, (step % 7 == 6) ? 3 : 2, clear_reads, refused);
    end
    $display("release sweep: %0d points, CORE_RESET clear in %0d reads, %0d follow-up writes refused",
             2 * RELEASE_POINTS, clear_reads, refused);
  endtask

  // AHB reset alone, in mid-traffic, with address phases as it ends
  task automatic ahb_reset_pulse(input int cycles, input int phase_edge, input logic [13:0] address,
                                 input logic [31:0] data, input logic expect_error);
    int id;
    int other;
    logic response_error;
    logic [31:0] rdata;
    longint release_edge;
    @(posedge clk_ahb);
    #0.3;
    ahb_reset_begin();
    for (int n = 0; n < cycles / 2; n++)
      ahb_issue(1'b0, NONSEQ, 1'(random_word(BUS)), 3'd2, 14'(random_word(BUS)), random_word(BUS),
                0, 255, other);
    while (ahb_queue.size() != 0 || address_valid || data_valid)
      @(posedge clk_ahb);
    @(posedge clk_ahb);
    #0.3;

    // edge e0 is the last one with rst_ahb_n low; the phase is sampled at e<phase_edge>
    release_edge = ahb_edge + 2;
    ahb_issue(1'b0, NONSEQ, 1'b1, 3'd2, 14'h0200, 32'd0, release_edge + phase_edge - 2, 0, other);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, address, data, release_edge + phase_edge - 1, 0, id);
    while (ahb_edge < release_edge) begin
      @(posedge clk_ahb);
      #0.1;
    end
    #0.4;
    rst_ahb_n = 1'b1;
    ahb_wait(id, response_error, rdata);
    if (ahb_taken_edge[id] != release_edge + phase_edge)
      error($sformatf("bench: address phase taken at edge %0d, want %0d",
                      ahb_taken_edge[id] - release_edge, phase_edge));
    if (response_error != expect_error)
      error($sformatf("address phase at edge %0d after rst_ahb_n rose: got %s, want %s",
                      phase_edge, response_name(response_error), response_name(expect_error)));
    if (!response_error)
      apply_write(address, data);
  endtask

  task automatic test_reset_ahb();
    int id;
    logic response_error;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [127:0] entry;
    reg_write(CTRL, 32'h2, 1'b0);
    input_gap_percent = 5;
    ready_percent = 80;
    load_entries(0, 32, COEF_RANDOM);
    set_geometry(128, 6, 2);
    new_frame(128, 6, 2);
    fill(FRAME_RANDOM);
    encode_source();
    start_frame();
    send_frame();
    load_entries(0, 32, COEF_RANDOM);
    for (int k = 0; k < 3; k++)
      reg_write(STORE + 14'(16 * 9 + 4 * k), random_word(DATA), 1'b0);
    wait_output(frame_starts[0] + (frame_ends[0] - frame_starts[0]) / 5);

    // address phases at the first and second edge after release, then the first after reset
    ahb_reset_pulse(8, 1, WIDTH, 32'h40, 1'b1);
    check_registers();
    reg_check(IRQ, 32'd0);
    reg_read(STATUS, status);
    if (status[1:0] !== 2'b11)
      error($sformatf("STATUS %08h after an AHB reset mid-frame, want BUSY and ACTIVE", status));
    ahb_reset_pulse(6, 2, GROUPS, 32'h3, 1'b1);
    check_registers();
    ahb_reset_pulse(6, 3, HEIGHT, 32'h5, 1'b0);
    check_registers();

    // holding registers were cleared
    reg_write(STORE + 14'(16 * 9 + 12), random_word(DATA), 1'b0);
    if (store_model[0][9][95:0] !== 96'd0)
      error("bench: holding registers not cleared in the model");

    // a reset while a store write waits for the core; the entry is written again later
    for (int k = 0; k < 3; k++)
      reg_write(STORE + 14'(16 * 10 + 4 * k), random_word(DATA), 1'b0);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, STORE + 14'(16 * 10 + 12), random_word(DATA), 0, 0, id);
    wait_taken(id);
    ahb_reset_begin();
    ahb_wait(id, response_error, rdata);
    ahb_idle(5);
    #0.5;
    rst_ahb_n = 1'b1;
    ahb_idle(3);
    random_entry(COEF_RANDOM, entry);
    write_entry(10, entry);
    wait_frame_end();

    // the store loaded across the resets
    reg_write(CTRL, 32'h2, 1'b0);
    set_geometry(64, 4, 2);
    new_frame(64, 4, 2);
    fill(FRAME_RANDOM);
    encode_source();
    run_frame();
  endtask

  // AHB reset around the acknowledge of a frame end
  logic done_counting = 1'b0;
  int   done_sets = 0;
  logic irq_after_edge = 1'b0;

  // irq is sampled 0.05 ns after each edge, because a reset that follows a set can pull it low
  // again within a fraction of a cycle.
  always @(posedge clk_ahb) begin : done_count
    #0.05;
    if (done_counting && irq && !irq_after_edge)
      done_sets++;
    irq_after_edge = irq;
  end

  // One frame of W = 4, H = 1, G = 1, with every DONE set counted on irq. The acknowledge is the
  // clk_ahb edge at which irq rises in the frame without a reset, counted from the first clk_ahb
  // edge after the last result token. That edge keeps the same phase to clk_core in every frame,
  // so the count found once holds for all of them. The reset falls 0.1 ns after the acknowledge
  // edge plus the offset, to keep it off the edges of both clocks.
  task automatic done_frame(input logic with_reset, input int offset, inout int ack_edges,
                            inout realtime phase, output int sets);
    int completed;
    realtime last_token;
    realtime first_edge;
    realtime lag;
    logic [31:0] value;
    completed = frames_completed;
    done_sets = 0;
    done_counting = 1'b1;
    start_frame();
    send_frame();
    wait (frames_completed == completed + 1);
    last_token = $realtime;
    @(posedge clk_ahb);
    first_edge = $realtime;
    lag = first_edge - last_token;

    if (!with_reset) begin
      phase = lag;
      ack_edges = 0;
      #0.1;
      while (!irq) begin
        @(posedge clk_ahb);
        #0.1;
        ack_edges++;
        if (ack_edges > 40)
          fatal("bench: irq never rose in the reference frame");
      end
    end else begin
      if (lag > phase + 0.002 || lag < phase - 0.002)
        error($sformatf("bench: clk_ahb edge %0.3f ns after the last result token, not %0.3f ns",
                        lag, phase));
      #(ack_edges * AHB_PERIOD_NS + offset * core_period_ns + 0.1);

      // A pulse of half a clk_core cycle falls between two clk_ahb edges. It is the shortest
      // reset, and the domain leaves it soonest, while the core may still hold its request.
      rst_ahb_n = 1'b0;
      clear_ahb_models();
      #(core_period_ns / 2.0);
      rst_ahb_n = 1'b1;

      // registers back as software sets them
      // The model takes IRQ_EN first, because a DONE set after the reset raises irq at the write's
      // first data-phase edge, one edge before the response.
      ahb_idle(3);
      irq_enable_model = 1'b1;
      reg_write(CTRL, 32'h2, 1'b0);
      set_geometry(4, 1, 1);
    end

    ahb_idle(20);
    done_counting = 1'b0;
    sets = done_sets;

    // IRQ read against irq, then DONE cleared
    reg_read(IRQ, value);
    if (value[0] !== irq)
      error($sformatf("IRQ.DONE reads %0d with irq %0d and CTRL.IRQ_EN set", value[0], irq));
    reg_write(IRQ, 32'd1, 1'b0);
    ahb_idle(1);
    irq_quiet = 1'b1;
    reg_check(IRQ, 32'd0);
    reg_read(STATUS, value);
    if (value[0])
      error("STATUS.BUSY still set after the frame end");
  endtask

  task automatic test_reset_ahb_done();
    logic [127:0] entries [16];
    int ack_edges;
    int sets;
    realtime phase;
    string failing;

    // streams without gaps, so that every frame keeps the same timing
    input_gap_percent = 0;
    ready_percent = 100;

    // same entries in both stores
    reg_write(CTRL, 32'h2, 1'b0);
    for (int c = 0; c < 16; c++) begin
      random_entry(COEF_RANDOM, entries[c]);
      write_entry(c, entries[c]);
    end
    set_geometry(4, 1, 1);
    new_frame(4, 1, 1);
    fill(FRAME_DENSE);
    encode_source();

    // reference frame
    ack_edges = 0;
    phase = 0.0;
    done_frame(1'b0, 0, ack_edges, phase, sets);
    $display("reference frame: acknowledge at clk_ahb edge %0d after the last result token",
             ack_edges);
    if (sets != 1)
      error($sformatf("reference frame without a reset set DONE %0d times", sets));
    for (int c = 0; c < 16; c++)
      write_entry(c, entries[c]);

    // offsets in clk_core cycles from the acknowledge edge
    failing = "";
    for (int offset = -2; offset <= 4; offset++) begin
      done_frame(1'b1, offset, ack_edges, phase, sets);
      $display("rst_ahb_n at offset %0d: DONE set %0d times, %s", offset, sets,
               (sets == 1) ? "PASS" : "FAIL");
      if (sets != 1)
        failing = $sformatf("%s %0d", failing, offset);
    end
    if (failing != "")
      error($sformatf("DONE not set exactly once with rst_ahb_n at offsets%s", failing));
  endtask

  // AHB reset that cuts a START, with m_axis held so that a started frame keeps running. The
  // write's own response is not judged, since the reset ends its data phase.
  task automatic ahb_cut_start(input int point, input real offset, input real length);
    int id;
    longint phase_edge;
    logic response_error;
    logic old_active;
    logic runs;
    logic [31:0] first_status;
    logic [31:0] status;
    realtime phase_time;
    realtime fall;
    realtime rise;
    string label;
    string outcome;
    label = $sformatf("AHB reset point %0d", point);

    set_geometry(16, 4, 1);
    new_frame(16, 4, 1);
    fill(FRAME_RANDOM);
    encode_source();
    ready_percent = 0;
    old_active = active_model;

    // the START and the reset, at a new phase of clk_core
    core_clock_slip += 0.382 * core_period_ns;
    issue_at_edge(CTRL, 32'h1, id, phase_edge, phase_time);
    fall = clear_of_edges(phase_time + offset, AHB_PERIOD_NS, AHB_CLOCK_START_NS);
    rise = clear_of_edges(fall + length, AHB_PERIOD_NS, AHB_CLOCK_START_NS);
    #(fall - $realtime);
    ahb_reset_begin();
    #(rise - $realtime);
    rst_ahb_n = 1'b1;
    wait_response(id, label, response_error);
    if (ahb_taken_edge[id] != phase_edge)
      error($sformatf("bench: %s taken at edge %0d, want %0d", label, ahb_taken_edge[id],
                      phase_edge));

    // STATUS at the first access after the reset and sixteen cycles on
    ahb_idle(3);
    reg_read(STATUS, first_status);
    ahb_idle(13);
    reg_read(STATUS, status);
    runs = status[1] != old_active;
    outcome = runs ? "frame runs" : "no frame";
    $display("%s: rst_ahb_n low at A0 %s for %0.3f ns, STATUS %0h then %0h, %s", label,
             signed_ns(fall - phase_time), rise - fall, first_status, status, outcome);
    if (status[0] != runs)
      error($sformatf("%s: STATUS %08h with ACTIVE %0s, want BUSY %0d", label, status,
                      runs ? "changed" : "unchanged", runs));
    if (first_status[3:0] !== status[3:0])
      error($sformatf("%s: STATUS %08h after the reset, then %08h", label, first_status,
                      status));
    if (status[3])
      error($sformatf("%s: STATUS.CORE_RESET set", label));
    check_registers();
    reg_check(IRQ, 32'd0);

    if (runs) begin
      // the frame as started, with the geometry that the reset has since cleared
      frame_open = 1'b1;
      input_budget += next_tokens.size();
      launch_frame(!active_model);
      active_model = !active_model;
      send_frame();
      repeat (120) @(posedge clk_core);
      reg_check(STATUS, {30'd0, active_model, 1'b1});
      ready_percent = 100;
      wait_frame_end();
    end else begin
      send_frame();
      repeat (60) @(posedge clk_core);
      if (input_queue.size() != next_tokens.size())
        error($sformatf("%s: s_axis took %0d tokens with no frame started", label,
                        next_tokens.size() - input_queue.size()));
      ready_percent = 100;
      set_geometry(16, 4, 1);
      start_frame();
      wait_frame_end();
    end
  endtask

  task automatic test_reset_ahb_start();
    real offset;
    real length;
    input_gap_percent = 0;
    ready_percent = 100;
    reg_write(CTRL, 32'h0, 1'b0);
    load_entries(0, 16, COEF_RANDOM);
    small_frame();
    load_entries(0, 16, COEF_RANDOM);

    // a known case first, then 1 to 4 clk_ahb cycles after A0 with two lengths
    for (int point = 0; point < 63; point++) begin
      if (point == 0) begin
        offset = 7.0;
        length = 2.02;
      end else begin
        offset = AHB_PERIOD_NS * (1.0 + 0.05 * (point - 1));
        length = (point % 2 == 1) ? 2.02 : 1.5 * AHB_PERIOD_NS;
      end
      ahb_cut_start(point, offset, length);
    end
  endtask

  // Register map, ERROR cases and requests that meet
  task automatic test_ahb();
    int id [8];
    int other;
    logic response_error;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [127:0] entry;
    logic [13:0] bad_addresses [7] = '{14'h0018, 14'h0020, 14'h0FFC, 14'h2000, 14'h3FFC, 14'h1001,
                                       14'h000E};
    int bad_geometry [8][3] = '{'{0, 2, 1}, '{2, 2, 1}, '{6, 2, 1}, '{1028, 2, 1}, '{8, 0, 1},
                                '{8, 1025, 1}, '{8, 2, 0}, '{8, 2, 17}};

    // fields, reserved bits and read-only registers
    reg_write(WIDTH, 32'hFFFF_F804, 1'b0);
    reg_write(HEIGHT, 32'hFFFF_FC03, 1'b0);
    reg_write(GROUPS, 32'hFFFF_FFE5, 1'b0);
    reg_write(CTRL, 32'hFFFF_FFFE, 1'b0);
    check_registers();
    reg_write(CTRL, 32'h0, 1'b0);
    reg_write(STATUS, 32'hFFFF_FFFF, 1'b0);
    reg_check(STATUS, 32'd0);
    reg_write(IRQ, 32'hFFFF_FFFE, 1'b0);
    reg_check(IRQ, 32'd0);
    reg_check(STORE, 32'd0);
    reg_check(STORE + 14'hFFC, 32'd0);

    // ERROR and no effect: size, alignment, outside the map
    ahb_write_sized(WIDTH, 32'h10, 3'd0, 1'b1);
    ahb_write_sized(WIDTH, 32'h10, 3'd1, 1'b1);
    ahb_write_sized(HEIGHT, 32'h10, 3'd3, 1'b1);
    ahb_read_sized(STATUS, 3'd0, 1'b1, rdata);
    ahb_read_sized(WIDTH, 3'd1, 1'b1, rdata);
    foreach (bad_addresses[i]) begin
      reg_write(bad_addresses[i], 32'h0000_0008, 1'b1);
      ahb_read_sized(bad_addresses[i], 3'd2, 1'b1, rdata);
    end
    check_registers();

    // IDLE and BUSY transfers do nothing
    ahb_issue(1'b1, IDLE, 1'b1, 3'd2, WIDTH, 32'h20, 0, 0, id[0]);
    ahb_issue(1'b1, BUSY, 1'b1, 3'd2, HEIGHT, 32'h20, 0, 0, id[1]);
    ahb_issue(1'b1, IDLE, 1'b1, 3'd0, 14'h3FFD, 32'h20, 0, 0, id[2]);
    for (int i = 0; i < 3; i++) begin
      ahb_wait(id[i], response_error, rdata);
      if (response_error)
        error("IDLE or BUSY transfer got ERROR");
    end
    check_registers();

    // address phases held by another slave's wait states
    for (int i = 0; i < 4; i++) begin
      ahb_issue(1'b0, NONSEQ, 1'b1, 3'd2, 14'h0100, 32'd0, 0, 3, other);
      ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, WIDTH, 32'd16 + 32'(4 * i), 0, 0, id[i]);
    end
    for (int i = 0; i < 4; i++) begin
      ahb_wait(id[i], response_error, rdata);
      if (response_error)
        error("write behind another slave's wait states got ERROR");
      apply_write(WIDTH, 32'd16 + 32'(4 * i));
    end
    check_registers();

    // holding registers: a refused write changes nothing, and the later write wins
    random_entry(COEF_RANDOM, entry);
    reg_write(STORE + 14'h050, ~entry[31:0], 1'b0);
    reg_write(STORE + 14'h050, entry[31:0], 1'b0);
    reg_write(STORE + 14'h054, entry[63:32], 1'b0);
    ahb_write_sized(STORE + 14'h054, ~entry[63:32], 3'd1, 1'b1);
    reg_write(STORE + 14'h058, entry[95:64], 1'b0);
    ahb_write_sized(STORE + 14'h058, ~entry[95:64], 3'd0, 1'b1);
    reg_write(STORE + 14'h05A, ~entry[127:96], 1'b1);
    reg_write(STORE + 14'h05C, entry[127:96], 1'b0);
    ahb_write_sized(STORE + 14'h05C, ~entry[127:96], 3'd0, 1'b1);
    ahb_write_sized(STORE + 14'h05C, ~entry[127:96], 3'd3, 1'b1);
    if (store_model[1][5] !== entry)
      error("bench: store model of entry 5");
    for (int c = 0; c < 16; c++)
      if (c != 5) begin
        random_entry(COEF_RANDOM, entry);
        write_entry(c, entry);
      end

    // START refused for out-of-range geometry, with IRQ_EN unchanged and nothing started
    foreach (bad_geometry[i]) begin
      reg_write(WIDTH, bad_geometry[i][0], 1'b0);
      reg_write(HEIGHT, bad_geometry[i][1], 1'b0);
      reg_write(GROUPS, bad_geometry[i][2], 1'b0);
      reg_write(CTRL, 32'h3, 1'b1);
    end
    reg_write(WIDTH, 32'd8, 1'b0);
    reg_write(HEIGHT, 32'd2, 1'b0);
    reg_write(GROUPS, 32'd1, 1'b0);
    ahb_write_sized(CTRL, 32'h3, 3'd0, 1'b1);
    ahb_write_sized(CTRL, 32'h3, 3'd1, 1'b1);
    reg_write(CTRL + 14'h2, 32'h3, 1'b1);
    check_registers();
    reg_check(STATUS, 32'd0);

    // a frame; START refused while BUSY; geometry written while BUSY
    set_geometry(32, 4, 1);
    new_frame(32, 4, 1);
    fill(FRAME_RANDOM);
    encode_source();
    start_frame();
    reg_write(CTRL, 32'h3, 1'b1);
    reg_check(CTRL, 32'd0);
    set_geometry(8, 2, 1);
    check_registers();
    random_entry(COEF_RANDOM, entry);
    write_entry(3, entry);
    send_frame();
    wait_frame_end();

    // store write and START back to back: the entry lands before the swap
    load_entries(0, 16, COEF_RANDOM);
    new_frame(8, 2, 1);
    fill(FRAME_RANDOM);
    encode_source();
    random_entry(COEF_RANDOM, entry);
    for (int k = 0; k < entry_words; k++)
      apply_write(STORE + 14'(16 * 6 + 4 * k), entry[32 * k +: 32]);
    expect_start();
    for (int k = 0; k < entry_words; k++)
      ahb_issue(1'b1, (k == 0) ? NONSEQ : SEQ, 1'b1, 3'd2, STORE + 14'(16 * 6 + 4 * k),
                entry[32 * k +: 32], 0, 0, id[k]);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h1, 0, 0, id[4]);
    for (int k = 0; k < 5; k++) begin
      ahb_wait(id[k], response_error, rdata);
      if (response_error)
        error($sformatf("store write and START back to back: transfer %0d got ERROR", k));
    end
    active_model = !active_model;
    send_frame();
    wait_frame_end();

    // two STARTs back to back: the second sees BUSY
    load_entries(0, 16, COEF_RANDOM);
    new_frame(8, 2, 1);
    fill(FRAME_RANDOM);
    encode_source();
    expect_start();
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h1, 0, 0, id[0]);
    ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, CTRL, 32'h3, 0, 0, id[1]);
    ahb_wait(id[0], response_error, rdata);
    if (response_error)
      error("first of two STARTs got ERROR");
    ahb_wait(id[1], response_error, rdata);
    if (!response_error)
      error("second of two STARTs got OKAY");
    active_model = !active_model;
    reg_check(CTRL, 32'd0);
    send_frame();
    wait_frame_end();

    // frame end against a stream of IRQ.DONE clears: the end wins
    reg_write(CTRL, 32'h2, 1'b0);
    load_entries(0, 16, COEF_RANDOM);
    new_frame(8, 2, 1);
    fill(FRAME_RANDOM);
    encode_source();
    hold_last_token = 1'b1;
    start_frame();
    send_frame();
    while (!(expected_queue.size() == 1 && m_axis_tvalid))
      @(posedge clk_core);
    irq_seen = 1'b0;
    for (int n = 0; n < 40; n++)
      ahb_issue(1'b1, NONSEQ, 1'b1, 3'd2, IRQ, 32'h1, 0, 0, other);
    ahb_idle(10);
    hold_last_token = 1'b0;
    while (ahb_queue.size() != 0 || data_valid)
      @(posedge clk_ahb);
    ahb_idle(2);
    if (!irq_seen)
      error("frame end lost against an IRQ.DONE clear in the same cycle");
    reg_read(STATUS, status);
    if (status[0])
      error("STATUS.BUSY still set after the W1C stream");
    irq_quiet = 1'b1;
    reg_check(IRQ, 32'd0);

    // frame end against a stream of STATUS reads
    load_entries(0, 16, COEF_RANDOM);
    new_frame(8, 2, 1);
    fill(FRAME_RANDOM);
    encode_source();
    hold_last_token = 1'b1;
    start_frame();
    send_frame();
    while (!(expected_queue.size() == 1 && m_axis_tvalid))
      @(posedge clk_core);
    begin
      int reads [40];
      logic busy;
      logic seen_clear;
      seen_clear = 1'b0;
      for (int n = 0; n < 40; n++)
        ahb_issue(1'b1, NONSEQ, 1'b0, 3'd2, STATUS, 32'd0, 0, 0, reads[n]);
      ahb_idle(10);
      hold_last_token = 1'b0;
      for (int n = 0; n < 40; n++) begin
        ahb_wait(reads[n], response_error, rdata);
        busy = rdata[0];
        if (!busy && !irq_history[ahb_end_edge[reads[n]] % HISTORY])
          error("STATUS read shows BUSY clear before IRQ.DONE is set");
        if (busy && irq_history[ahb_taken_edge[reads[n]] % HISTORY])
          error("STATUS read shows BUSY set after IRQ.DONE was set");
        if (busy && seen_clear)
          error("STATUS.BUSY set again after it cleared");
        seen_clear |= !busy;
      end
      if (!seen_clear)
        error("bench: the STATUS stream did not reach the frame end");
    end
    reg_check(IRQ, 32'd1);
    reg_write(IRQ, 32'd1, 1'b0);
    ahb_idle(1);
    irq_quiet = 1'b1;
  endtask

  // Malformed tokens and FORMAT_ERR
  function automatic int row_ending_run();
    int block [4];
    for (int q = 0; q < quad_count; q++)
      block[q] = 0;
    foreach (next_tokens[i]) begin
      block[next_tokens[i].dest] += next_tokens[i].user[16] ? int'(next_tokens[i].data[7:0]) + 1
                                                            : 1;
      if (block[next_tokens[i].dest] == next_width / 4) begin
        block[next_tokens[i].dest] = 0;
        if (next_tokens[i].user[16] && i > 0)
          return i;
      end
    end
    return -1;
  endfunction

  task automatic test_malformed();
    token_t token;
    int index;
    int last_index;
    int byte_index;
    load_entries(0, 32, COEF_RANDOM);
    set_geometry(16, 3, 2);
    for (int n = 0; n < 7; n++) begin
      new_frame(16, 3, 2);
      fill(FRAME_RANDOM);
      for (int g = 0; g < 2; g++)
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int x = 12; x < 16; x++)
            set_source(g, lane, 1, x, 8'd0);
          set_source(g, lane, 1, 4, random_nonzero_byte());
        end
      encode_source();
      index = -1;
      foreach (next_tokens[i])
        if (index < 0 && !next_tokens[i].user[16] && next_tokens[i].user[15:0] != 16'd0 &&
            i > 4)
          index = i;
      case (n)
        1: begin
          token = next_tokens[index];
          byte_index = 0;
          while (!token.user[byte_index])
            byte_index++;
          token.user[byte_index] = 1'b0;
          next_tokens[index] = token;
        end
        2: begin
          token = next_tokens[index];
          for (int k = 0; k < block_bytes; k++)
            if (token.data[8 * k +: 8] == 8'd0)
              token.user[k] = 1'b1;
          next_tokens[index] = token;
        end
        3: begin
          index = row_ending_run();
          token = next_tokens[index];
          token.data[7:0] = 8'd255;
          next_tokens[index] = token;
        end
        4: begin
          token = next_tokens[index];
          token.last = 1'b1;
          next_tokens[index] = token;
        end
        5: begin
          last_index = -1;
          foreach (next_tokens[i])
            if (last_index < 0 && next_tokens[i].last)
              last_index = i;
          token = next_tokens[last_index];
          token.last = 1'b0;
          next_tokens[last_index] = token;
        end
        default: ;
      endcase
      start_frame();
      send_frame();

      // the next frame's tokens wait in the input register
      if (n == 0 || n == 5) begin
        new_frame(16, 3, 2);
        fill(FRAME_RANDOM);
        encode_source();
        send_frame();
        load_entries(0, 32, COEF_RANDOM);
        wait_frame_end();
        repeat (300) @(posedge clk_core);
        start_frame();
      end
      load_entries(0, 32, COEF_RANDOM);
      wait_frame_end();
    end
  endtask

  // Vector files from the reference model
  task automatic test_vectors();
    logic [95:0] index [16];
    logic [147:0] tokens [4096];
    logic [147:0] expected [4096];
    logic [127:0] entries [256];
    int cases;
    int width;
    int height;
    int groups;
    int inputs;
    int outputs;
    int offset;
    longint first;
    token_t token;
    for (int i = 0; i < 16; i++)
      index[i] = '0;
    $readmemh("tests/cases/index.hex", index);
    cases = 0;
    while (cases < 16 && index[cases] != 96'd0)
      cases++;
    if (cases == 0)
      fatal("no vector cases in tests/cases/index.hex");
    for (int n = 0; n < cases; n++) begin
      width = int'(index[n][95:80]);
      height = int'(index[n][79:64]);
      groups = int'(index[n][63:48]);
      inputs = int'(index[n][47:32]);
      outputs = int'(index[n][31:16]);
      for (int i = 0; i < 4096; i++) begin
        tokens[i] = '0;
        expected[i] = '0;
      end
      $readmemh($sformatf("tests/cases/case%0d_in.hex", n), tokens);
      $readmemh($sformatf("tests/cases/case%0d_out.hex", n), expected);
      $readmemh($sformatf("tests/cases/case%0d_coef.hex", n), entries);
      for (int c = 0; c < 16 * groups; c++)
        write_entry(c, entries[c]);
      set_geometry(width, height, groups);
      next_width = width;
      next_height = height;
      next_groups = groups;
      next_tokens.delete();
      for (int i = 0; i < inputs; i++)
        next_tokens.push_back(tokens[i]);
      first = expected_total;
      start_frame();
      if (expected_total - first != outputs)
        error($sformatf("case %0d: the bench model gives %0d tokens, the reference model %0d", n,
                        expected_total - first, outputs));
      offset = expected_queue.size() - int'(expected_total - first);
      for (int i = 0; i < outputs && offset + i < expected_queue.size(); i++) begin
        token = expected_queue[offset + i];
        if (token !== expected[i])
          error($sformatf("case %0d token %0d: the bench model and the reference model differ",
                          n, i));
      end
      if (frame_format_error[(frame_count - 1) % 64] != index[n][0])
        error($sformatf("case %0d: FORMAT_ERR of the two models differs", n));
      send_frame();
      wait_frame_end();
    end
  endtask

  // Main

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int s = 0; s < 3; s++)
      random_state[s] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (s + 1);
    case (test_name)
      "workload": watchdog_cycles = 49000;
      "coeff", "groups", "reset_ahb", "reset_ahb_start": watchdog_cycles = 80000;
      "reset_core", "reset_core_request", "reset_core_release": watchdog_cycles = 300000;
      default: watchdog_cycles = 40000;
    endcase
    #0.2;
    reset_both();
    case (test_name)
      "sparse": test_sparse();
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "coeff": test_coefficients();
      "groups": test_groups();
      // Sign-off takes at most twelve runs, so the reset sweeps share the runs of their domain.
      "reset_core": begin
        test_reset_core();
        test_reset_core_request();
        test_reset_core_release();
      end
      "reset_core_request": test_reset_core_request();
      "reset_core_release": test_reset_core_release();
      "reset_ahb": begin
        test_reset_ahb();
        test_reset_ahb_done();
        test_reset_ahb_start();
      end
      "reset_ahb_done": test_reset_ahb_done();
      "reset_ahb_start": test_reset_ahb_start();
      "ahb": test_ahb();
      "malformed": test_malformed();
      "vectors": test_vectors();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    ahb_idle(4);
    if (expected_queue.size() != 0)
      error($sformatf("%0d result tokens never arrived", expected_queue.size()));
    if (input_queue.size() != 0)
      error($sformatf("%0d activation tokens never taken", input_queue.size()));
    $display("frames %0d, result tokens %0d, activation tokens %0d", frames_completed,
             output_index, input_accepted);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors, first reported above", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
