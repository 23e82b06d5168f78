module rebun_tlp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tlp_model::*;
  import bench_random::*;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_GEOMETRY = 16'h0003;
  localparam logic [15:0] ADDRESS_FORMAT = 16'h0004;
  localparam logic [15:0] ADDRESS_PROGRAM = 16'h0005;
  localparam logic [15:0] ADDRESS_GROUP = 16'h0006;
  localparam logic [15:0] ADDRESS_ACCEPTED = 16'h0008;
  localparam logic [15:0] ADDRESS_DROPPED = 16'h0009;
  localparam logic [15:0] ADDRESS_BLOCKS = 16'h000A;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h000B;
  localparam logic [15:0] ADDRESS_ROW_ERRORS = 16'h000C;
  localparam logic [15:0] ADDRESS_STALLS = 16'h000D;
  localparam logic [15:0] ADDRESS_SCALE = 16'h0100;
  localparam logic [15:0] ADDRESS_DESCRIPTOR = 16'h0200;

`ifdef REBUN_TLP_REVISION_2
  localparam logic [7:0] REVISION = 8'd2;
  localparam logic [31:0] ID_VALUE = 32'h5254_0204;
`else
  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [31:0] ID_VALUE = 32'h5254_0104;
`endif

  // revision 2 refuses an enable write while GEOMETRY holds a zero width or height
  localparam bit EMPTY_ENABLE_REFUSED = (REVISION == 8'd2);

  localparam int ORDER_PLANAR = 0;
  localparam int ORDER_INTERLEAVED = 1;
  localparam int ORDER_PATCH = 2;

  // ports, all driven from time zero
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [1:0]   s_axis_tuser = '0;
  logic [255:0] operand_data;
  logic         operand_valid;
  logic         operand_ready = 1'b0;
  logic         operand_last;
  logic         operand_frame_end;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_enable = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  rebun_tlp dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (s_axis_tuser),
    .operand_data      (operand_data),
    .operand_valid     (operand_valid),
    .operand_ready     (operand_ready),
    .operand_last      (operand_last),
    .operand_frame_end (operand_frame_end),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // loop sizes are variables, not constants, because the simulator unrolls
  // constant loops and the unrolled bench grows too large to compile
  int beat_bytes = 32;
  int word_count = 4;
  int word_bytes = 8;
  int tile_rows = 64;
  int channel_count = 16;
  int descriptor_words = 9;

  // clocks
  real core_period = 1.0416;
  real reg_period = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_reg starts off phase so that its edges rarely meet clk_core edges
  initial begin
    #0.3;
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // error reporting
  int errors = 0;
  string test_name = "workload";

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $realtime, test_name, message);
    if (errors >= 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // reset pulses
  // The interface specification (section Resets) gives rst_core_n a minimum low time of 8 clk_core and 4 clk_reg
  // cycles, and rst_reg_n one of 4 clk_reg and 4 clk_core cycles. Every low time that the bench drives on either pin,
  // the power-up's from time zero included, is held to that minimum for the clocks' periods as measured between rising
  // edges, the longer of those seen as the pin falls and as it rises.
  function automatic real drawn_period(input real period);
    // the clocks toggle every half period, rounded to the bench's precision of 1 ps
    return 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  function automatic real core_reset_minimum();
    real by_core = 8.0 * drawn_period(core_period);
    real by_reg = 4.0 * drawn_period(reg_period);
    return (by_core > by_reg) ? by_core : by_reg;
  endfunction

  function automatic real reg_reset_minimum();
    real by_reg = 4.0 * drawn_period(reg_period);
    real by_core = 4.0 * drawn_period(core_period);
    return (by_reg > by_core) ? by_reg : by_core;
  endfunction

  realtime core_rise_at = -1.0;
  realtime reg_rise_at = -1.0;
  real core_period_seen = 0.0;
  real reg_period_seen = 0.0;
  always @(posedge clk_core) begin
    if (core_rise_at >= 0.0) core_period_seen = $realtime - core_rise_at;
    core_rise_at = $realtime;
  end
  always @(posedge clk_reg) begin
    if (reg_rise_at >= 0.0) reg_period_seen = $realtime - reg_rise_at;
    reg_rise_at = $realtime;
  end

  int reset_pulses = 0;
  function automatic void check_reset_pulse(input string pin, input realtime fell, input real core_at_fall,
                                            input real reg_at_fall, input real core_cycles, input real reg_cycles);
    real core = (core_period_seen > core_at_fall) ? core_period_seen : core_at_fall;
    real register = (reg_period_seen > reg_at_fall) ? reg_period_seen : reg_at_fall;
    real minimum = (core_cycles * core > reg_cycles * register) ? core_cycles * core : reg_cycles * register;
    real length = $realtime - fell;
    reset_pulses++;
    if (core == 0.0 || register == 0.0) begin
      fail($sformatf("%s low for %0.3f ns, too short for both clocks' periods to be measured", pin, length));
    end else if (length < minimum - 1.0e-6) begin
      fail($sformatf("%s low for %0.3f ns from %0.3f ns, shorter than the specified minimum of %0.0f clk_core and %0.0f clk_reg cycles (%0.3f ns at %0.3f and %0.3f ns)",
                     pin, length, fell, core_cycles, reg_cycles, minimum, core, register));
    end
  endfunction

  realtime core_reset_fell = 0.0;
  realtime reg_reset_fell = 0.0;
  real core_period_at_core_reset = 0.0;
  real reg_period_at_core_reset = 0.0;
  real core_period_at_reg_reset = 0.0;
  real reg_period_at_reg_reset = 0.0;
  always @(rst_core_n) begin
    if (rst_core_n === 1'b0) begin
      core_reset_fell = $realtime;
      core_period_at_core_reset = core_period_seen;
      reg_period_at_core_reset = reg_period_seen;
    end else if (rst_core_n === 1'b1) begin
      check_reset_pulse("rst_core_n", core_reset_fell, core_period_at_core_reset, reg_period_at_core_reset, 8.0, 4.0);
    end
  end
  always @(rst_reg_n) begin
    if (rst_reg_n === 1'b0) begin
      reg_reset_fell = $realtime;
      core_period_at_reg_reset = core_period_seen;
      reg_period_at_reg_reset = reg_period_seen;
    end else if (rst_reg_n === 1'b1) begin
      check_reset_pulse("rst_reg_n", reg_reset_fell, core_period_at_reg_reset, reg_period_at_reg_reset, 4.0, 4.0);
    end
  end

  // register shadow
  logic [31:0] shadow_geometry = '0;
  logic [31:0] shadow_format = '0;
  logic [31:0] shadow_program = '0;
  logic [31:0] shadow_group = '0;
  logic [23:0] shadow_scale [16];
  logic [31:0] shadow_descriptor [8][9];
  int          entries = 6;

  // frame model state
  bit model_enabled = 0;
  bit disable_pending = 0;
  int disable_wait = 0;
  bit frame_open = 0;
  bit block_open = 0;
  int frame_beat = 0;
  int frame_beats = 0;
  int row_beats = 1;
  int frame_samples = 0;
  int frame_height = 1;
  int frame_channels = 1;
  int frame_order = 0;
  int frame_patch = 2;
  bit frame_e4m3 = 0;
  int program_start = 0;
  int program_length = 1;
  int group_beats = 0;
  int group_step = 0;
  entry_t frame_entries [16];
  logic [15:0] frame_scale [16];
  logic [7:0] frame_zero [16];

  int block_beats = 0;
  int group_base = 0;
  int inner = 0;
  int group_count = 0;
  logic [7:0] block_data [4096];
  int block_write_count [4096];
  bit row_written [64];
  logic [7:0] half_data [2][4096];
  bit half_known [2][4096];
  int blocks_since_reset = 0;

  int unsigned expect_accepted = 0;
  int unsigned expect_dropped = 0;
  int unsigned expect_blocks = 0;
  int unsigned expect_frames = 0;
  int unsigned expect_row_errors = 0;
  bit expect_row_error = 0;
  bit expect_frame_short = 0;
  bit expect_dropped_flag = 0;
  bit expect_write_rejected = 0;
  int dropped_while_disabled = 0;

  // tile order check of the reference programs
  bit reference_check = 0;
  logic [7:0] frame_bytes [$];
  int frame_block = 0;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  known;
    bit           last;
    bit           frame_end;
    int           block;
    int           row;
  } operand_beat_t;

  operand_beat_t expected_queue [$];
  int blocks_seen = 0;
  int beats_seen = 0;

  // per beat bank words for the latency figure
  typedef struct {
    longint unsigned   cycle;
    logic [3:0]        used;
    logic [3:0][5:0]   row;
    logic [3:0][63:0]  data;
    logic [3:0][63:0]  mask;
  } beat_record_t;

  beat_record_t beat_log [$];
  bit track_writes = 0;

  // banks of the words of every accepted beat, for the exact stall count
  int stall_banks [$];
  bit track_stalls = 0;
  longint unsigned handshake_cycle = 0;

  // stream source
  typedef struct {
    logic [511:0] data;
    logic [1:0]   user;
  } stream_beat_t;

  stream_beat_t source_queue [$];
  int  valid_percent = 100;
  bit  flush_source = 0;
  int  ready_percent = 0;
  int  ready_credit = -1;

  // monitors
  longint unsigned core_cycle = 0;
  int  core_reset_low = 0;
  bit  core_reset_seen = 0;
  int  reg_reset_low = 0;
  int  reg_reset_quiet = 0;
  bit  reg_reset_seen = 0;
  bit  operand_held = 0;
  logic [255:0] held_data = '0;
  logic held_last = 0;
  logic held_frame_end = 0;
  bit  ack_previous = 0;
  bit  req_previous = 0;
  logic [31:0] ack_rdata = '0;
  logic ack_error = 0;
  int  tready_low_cycles = 0;
  bit  watch_tready = 0;
  int unsigned accepted_seen = 0;
  bit  source_taken = 0;
  bit  watch_gaps = 0;
  bit  inside_block = 0;
  int  operand_gaps = 0;

  bit  measure = 0;
  longint unsigned measure_first = 0;
  longint unsigned measure_last = 0;
  int  measure_beats = 0;
  realtime measure_start_ns = 0;
  realtime measure_end_ns = 0;

  // model

  function automatic void clear_block();
    for (int i = 0; i < 4096; i++) begin
      block_write_count[i] = 0;
    end
    for (int r = 0; r < tile_rows; r++) begin
      row_written[r] = 0;
    end
    block_beats = 0;
    group_base = 0;
    inner = 0;
    group_count = 0;
  endfunction

  function automatic void check_tile_order();
    int patch_bytes;
    int plane;
    int position;
    int patch_index;
    int remainder;
    int channel;
    int pixel;
    int source;
    int bad;
    bad = 0;
    plane = frame_patch * frame_patch;
    patch_bytes = plane * frame_channels;
    for (int offset = 0; offset < 4096; offset++) begin
      position = frame_block * 4096 + offset;
      if (position < frame_bytes.size()) begin
        patch_index = position / patch_bytes;
        remainder = position % patch_bytes;
        channel = remainder / plane;
        pixel = remainder % plane;
        source = patch_index * patch_bytes + pixel * frame_channels + channel;
        if (block_write_count[offset] != 1 || block_data[offset] !== frame_bytes[source]) begin
          bad++;
        end
      end else if (block_write_count[offset] != 0) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("reference program P=%0d C=%0d gives %0d bytes out of tile order in block %0d of the frame", frame_patch, frame_channels, bad, frame_block));
    end
    frame_block++;
  endfunction

  function automatic void close_block(input bit frame_end);
    int top;
    int half;
    int position;
    operand_beat_t beat;
    top = 0;
    half = blocks_since_reset % 2;
    for (int r = 0; r < tile_rows; r++) begin
      if (row_written[r]) begin
        top = r;
      end
    end
    for (int r = 0; r <= top; r++) begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < beat_bytes; j++) begin
          position = r * 64 + b * 32 + j;
          if (!row_written[r]) begin
            beat.data[8*j +: 8] = 8'h00;
            beat.known[j] = 1'b1;
          end else if (block_write_count[position] > 0) begin
            beat.data[8*j +: 8] = block_data[position];
            beat.known[j] = 1'b1;
          end else begin
            beat.data[8*j +: 8] = half_data[half][position];
            beat.known[j] = half_known[half][position];
          end
        end
        beat.last = (r == top) && (b == 1);
        beat.frame_end = beat.last && frame_end;
        beat.block = int'(expect_blocks);
        beat.row = r;
        expected_queue.push_back(beat);
      end
    end
    for (int i = 0; i < 4096; i++) begin
      if (block_write_count[i] > 0) begin
        half_data[half][i] = block_data[i];
        half_known[half][i] = 1'b1;
      end
    end
    if (reference_check) begin
      check_tile_order();
    end
    blocks_since_reset++;
    expect_blocks++;
    block_open = 0;
  endfunction

  function automatic void open_frame();
    int channels_log2;
    int patch_log2;
    logic [31:0] words [9];
    channels_log2 = int'(shadow_format[2:0]);
    frame_channels = 1 << ((channels_log2 > 4) ? 4 : channels_log2);
    frame_order = int'(shadow_format[5:4]);
    if (frame_order == 3) begin
      frame_order = ORDER_INTERLEAVED;
    end
    patch_log2 = int'(shadow_format[10:8]);
    frame_patch = 1 << ((patch_log2 == 0) ? 1 : (patch_log2 > 5) ? 5 : patch_log2);
    frame_e4m3 = shadow_format[12];
    frame_height = int'(shadow_geometry[27:16]);
    case (frame_order)
      ORDER_PLANAR: begin
        frame_samples = int'(shadow_geometry[11:0]);
        frame_beats = frame_height * frame_channels;
      end
      ORDER_INTERLEAVED: begin
        frame_samples = int'(shadow_geometry[11:0]) * frame_channels;
        frame_beats = frame_height;
      end
      default: begin
        frame_samples = int'(shadow_geometry[11:0]) * frame_patch * frame_channels;
        frame_beats = frame_height / frame_patch;
      end
    endcase
    row_beats = (frame_samples + 31) / 32;
    frame_beats = frame_beats * row_beats;
    program_start = int'(shadow_program[2:0]);
    program_length = int'(shadow_program[6:4]) + 1;
    group_beats = int'(shadow_group[7:0]);
    group_step = int'(shadow_group[24:16]);
    for (int e = 0; e < channel_count; e++) begin
      if (e < entries && e < 8) begin
        for (int w = 0; w < descriptor_words; w++) begin
          words[w] = shadow_descriptor[e][w];
        end
        frame_entries[e] = reference::entry_from_words(words);
      end else begin
        frame_entries[e] = '0;
      end
    end
    for (int k = 0; k < channel_count; k++) begin
      frame_scale[k] = shadow_scale[k][15:0];
      frame_zero[k] = shadow_scale[k][23:16];
    end
    frame_open = 1;
    frame_beat = 0;
    frame_block = 0;
    frame_bytes.delete();
  endfunction

  function automatic void model_beat(input logic [511:0] data, input logic [1:0] user);
    logic [255:0] quantized;
    logic [255:0] permuted;
    entry_t entry;
    int channel;
    int index;
    int address;
    int position;
    beat_record_t record;

    if (!model_enabled) begin
      dropped_while_disabled++;
      return;
    end

    // frame delimiting
    if (user[0]) begin
      if (frame_open) begin
        expect_frame_short = 1;
        if (block_open) begin
          close_block(1);
        end
      end
      open_frame();
    end
    if (!frame_open) begin
      expect_dropped++;
      expect_dropped_flag = 1;
      return;
    end
    if (user[1] != ((frame_beat % row_beats) == 0)) begin
      expect_row_errors++;
      expect_row_error = 1;
    end
    if (!block_open) begin
      clear_block();
      block_open = 1;
    end

    // quantize and permute
    for (int i = 0; i < beat_bytes; i++) begin
      channel = (frame_order == ORDER_PLANAR) ? (frame_beat / row_beats) / frame_height : i % frame_channels;
      if (channel > 15) begin
        channel = 15;
      end
      quantized[8*i +: 8] = reference::quantize(data[16*i +: 16], frame_scale[channel], frame_zero[channel], frame_e4m3);
    end
    index = program_start + (frame_beat % program_length);
    entry = (index < entries) ? frame_entries[index] : '0;
    permuted = reference::permute(quantized, entry.switches);

    // place
    record.cycle = handshake_cycle;
    record.used = '0;
    for (int k = 0; k < word_count; k++) begin
      address = (group_base + inner + int'(entry.offset[k])) % 512;
      record.row[k] = 6'(address >> 3);
      record.mask[k] = '0;
      record.data[k] = permuted[64*k +: 64];
      if (track_stalls) begin
        stall_banks.push_back((entry.mask[k] != 8'h00) ? reference::bank_of(address) : -1);
      end
      for (int m = 0; m < word_bytes; m++) begin
        if (entry.mask[k][m]) begin
          position = (address >> 3) * 64 + (address % 8) * 8 + m;
          block_data[position] = permuted[64*k + 8*m +: 8];
          block_write_count[position]++;
          row_written[address >> 3] = 1;
          record.used[k] = 1'b1;
          record.mask[k][8*m +: 8] = 8'hFF;
        end
      end
    end
    if (track_writes) begin
      beat_log.push_back(record);
    end
    if (reference_check) begin
      for (int i = 0; i < beat_bytes; i++) begin
        frame_bytes.push_back(quantized[8*i +: 8]);
      end
    end
    inner = (inner + int'(entry.step)) % 512;
    group_count++;
    if (group_beats != 0 && group_count == group_beats) begin
      inner = 0;
      group_base = (group_base + group_step) % 512;
      group_count = 0;
    end
    block_beats++;
    frame_beat++;
    expect_accepted++;

    // block and frame ends
    if (frame_beat == frame_beats) begin
      expect_frames++;
      frame_open = 0;
      close_block(1);
    end else if (block_beats == 128) begin
      close_block(0);
    end
  endfunction

  function automatic void model_disable();
    if (block_open) begin
      close_block(1);
    end
    frame_open = 0;
    model_enabled = 0;
  endfunction

  function automatic void model_core_reset();
    expected_queue.delete();
    inside_block = 0;
    model_enabled = 0;
    disable_pending = 0;
    frame_open = 0;
    block_open = 0;
    blocks_since_reset = 0;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4096; i++) begin
        half_known[h][i] = 1'b0;
      end
    end
    expect_accepted = 0;
    expect_dropped = 0;
    expect_blocks = 0;
    expect_frames = 0;
    expect_row_errors = 0;
    expect_row_error = 0;
    expect_frame_short = 0;
    expect_dropped_flag = 0;
    expect_write_rejected = 0;
    dropped_while_disabled = 0;
    shadow_geometry = '0;
    shadow_format = '0;
    shadow_program = '0;
    shadow_group = '0;
    operand_held = 0;
  endfunction

  function automatic void check_operand();
    operand_beat_t expected;
    int wrong;
    if (expected_queue.size() == 0) begin
      fail($sformatf("operand beat with none expected (data %h last %b frame_end %b)", operand_data, operand_last, operand_frame_end));
      return;
    end
    expected = expected_queue.pop_front();
    wrong = 0;
    for (int j = 0; j < beat_bytes; j++) begin
      if (expected.known[j] && operand_data[8*j +: 8] !== expected.data[8*j +: 8]) begin
        wrong++;
      end
    end
    if (wrong != 0 || operand_last !== expected.last || operand_frame_end !== expected.frame_end) begin
      fail($sformatf("block %0d row %0d: %0d bytes wrong, last %b frame_end %b (expected %b %b)\n  seen     %h\n  expected %h\n  known    %h",
                     expected.block, expected.row, wrong, operand_last, operand_frame_end, expected.last, expected.frame_end,
                     operand_data, expected.data, expected.known));
    end
    beats_seen++;
    if (expected.last) begin
      blocks_seen++;
    end
  endfunction

  // clk_core monitor and drivers
  always @(negedge clk_core) begin
    bit transfer_in;
    bit transfer_out;

    bank_probe::cycle = bank_probe::cycle + 1;
    core_cycle = core_cycle + 1;
    handshake_cycle = bank_probe::cycle;

    // reset pin
    if (rst_core_n !== 1'b1) begin
      core_reset_low++;
      if (core_reset_low >= 4) begin
        core_reset_seen = 1;
      end
    end else begin
      if (core_reset_low > 0 && core_reset_seen) begin
        model_core_reset();
      end
      core_reset_low = 0;
    end

    transfer_in = 0;
    transfer_out = 0;
    if (core_reset_seen) begin
      if (core_reset_low >= 4) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready not low in core reset");
        end
        if (operand_valid !== 1'b0) begin
          fail("operand_valid not low in core reset");
        end
      end else if (core_reset_low == 0) begin
        if (scan_out !== 12'h000) begin
          fail("scan_out not low in functional mode");
        end
        if ($isunknown({s_axis_tready, operand_valid})) begin
          fail("s_axis_tready or operand_valid unknown");
        end
        if (operand_valid === 1'b1 && $isunknown({operand_last, operand_frame_end})) begin
          fail("operand_last or operand_frame_end unknown");
        end
        if (operand_held) begin
          if (operand_valid !== 1'b1 || operand_data !== held_data || operand_last !== held_last || operand_frame_end !== held_frame_end) begin
            fail("operand beat changed or withdrawn before it was taken");
          end
        end
      end

      // enable clear lowers tready within two cycles
      if (disable_pending) begin
        disable_wait++;
        if (s_axis_tready === 1'b0) begin
          model_disable();
          disable_pending = 0;
        end else if (disable_wait > 3) begin
          fail("s_axis_tready still high after CONTROL.enable was cleared");
          model_disable();
          disable_pending = 0;
        end
      end

      if (watch_tready && s_axis_tready !== 1'b1) begin
        tready_low_cycles++;
      end
    end

    // stream source, a beat stays until a rising edge takes it
    if (flush_source) begin
      source_queue.delete();
      flush_source = 0;
      s_axis_tvalid = 1'b0;
      source_taken = 0;
    end
    if (!(s_axis_tvalid === 1'b1 && !source_taken)) begin
      if (source_queue.size() > 0 && random_source::below(100) < valid_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = source_queue[0].data;
        s_axis_tuser = source_queue[0].user;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = random_source::wide();
        s_axis_tuser = 2'(random_source::next());
      end
    end

    // operand sink
    if (ready_credit == 0) begin
      operand_ready = 1'b0;
    end else if (ready_percent >= 100) begin
      operand_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      operand_ready = 1'b0;
    end else begin
      operand_ready = (random_source::below(100) < ready_percent);
    end

    // transfers at the coming rising edge
    source_taken = 0;
    if (core_reset_seen) begin
      transfer_in = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
      transfer_out = (operand_valid === 1'b1) && (operand_ready === 1'b1);
      if (transfer_in) begin
        source_taken = 1;
        void'(source_queue.pop_front());
        accepted_seen++;
        if (measure) begin
          if (measure_beats == 0) begin
            measure_first = core_cycle;
            measure_start_ns = $realtime;
          end
          measure_last = core_cycle;
          measure_end_ns = $realtime;
          measure_beats++;
        end
        model_beat(s_axis_tdata, s_axis_tuser);
      end
      if (watch_gaps && inside_block && operand_ready === 1'b1 && operand_valid !== 1'b1) begin
        operand_gaps++;
      end
      if (transfer_out) begin
        inside_block = (operand_last !== 1'b1);
        check_operand();
        if (ready_credit > 0) begin
          ready_credit--;
        end
      end
      operand_held = (core_reset_low == 0) && (operand_valid === 1'b1) && !transfer_out;
      held_data = operand_data;
      held_last = operand_last;
      held_frame_end = operand_frame_end;
    end
  end

  // clk_reg monitor
  always @(negedge clk_reg) begin
    if (rst_reg_n !== 1'b1) begin
      reg_reset_low++;
      reg_reset_quiet = 0;
      if (reg_reset_low >= 4) begin
        reg_reset_seen = 1;
      end
    end else begin
      reg_reset_low = 0;
      reg_reset_quiet++;
    end
    if (reg_reset_seen && core_reset_seen) begin
      if (reg_reset_low >= 4 && reg_ack !== 1'b0) begin
        fail("reg_ack not low in register port reset");
      end
      if (reg_reset_low == 0) begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack unknown");
        end
        if (reg_ack === 1'b1 && ack_previous) begin
          if (reg_rdata !== ack_rdata || reg_error !== ack_error) begin
            fail("reg_rdata or reg_error changed while reg_ack was high");
          end
        end
        if (reg_reset_quiet >= 4) begin
          if (reg_ack === 1'b1 && !ack_previous && !req_previous) begin
            fail("reg_ack raised without a request");
          end
          if (reg_ack === 1'b0 && ack_previous && req_previous && reg_req === 1'b1) begin
            fail("reg_ack withdrawn while reg_req was still high");
          end
        end
      end
    end
    ack_previous = (reg_ack === 1'b1) && (rst_reg_n === 1'b1);
    req_previous = (reg_req === 1'b1);
    ack_rdata = reg_rdata;
    ack_error = reg_error;
  end

  // register port driver

  // one process runs every handshake and its checks, so that this code is
  // compiled once and not again at each call
  int          reg_timeout = 600;
  bit          access_request = 0;
  bit          access_done = 0;
  int          access_kind = 0;
  bit          access_write = 0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_expected = '0;
  bit          access_expect_error = 0;
  string       access_name = "";
  logic [31:0] access_read_data = '0;
  bit          access_error = 0;
  bit          access_completed = 0;

  localparam int ACCESS_RAW = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_EXPECT = 2;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    access_kind = ACCESS_RAW;
    access_write = write;
    access_address = address;
    access_data = data;
    access_done = 0;
    access_request = 1;
    wait (access_done);
    read_data = access_read_data;
    error = access_error;
    completed = access_completed;
  endtask

  task automatic register_handshake(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    error = 0;
    @(negedge clk_reg);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (waited > reg_timeout) begin
        fail($sformatf("register access to %h timed out waiting for reg_ack", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    error = reg_error;

    // phase three one cycle after ack was seen, then scramble the held inputs
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_addr = 16'(random_source::next());
    reg_wdata = random_source::next();
    reg_write = random_source::next() % 2;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1 || reg_ack === 1'b0) begin
        break;
      end
      if (waited > reg_timeout) begin
        fail($sformatf("register access to %h timed out waiting for reg_ack to fall", address));
        return;
      end
    end
    completed = 1;
    if ((write || error) && read_data !== 32'd0) begin
      fail($sformatf("reg_rdata %h not zero for a write or refused access to %h", read_data, address));
    end
  endtask

  function automatic logic [31:0] writable_bits(input logic [15:0] address);
    int word;
    if (address == ADDRESS_CONTROL) return 32'h0000_0001;
    if (address == ADDRESS_GEOMETRY) return 32'h0FFF_0FFF;
    if (address == ADDRESS_FORMAT) return 32'h0000_1737;
    if (address == ADDRESS_PROGRAM) return 32'h0000_0077;
    if (address == ADDRESS_GROUP) return 32'h01FF_00FF;
    if (address >= ADDRESS_SCALE && address < ADDRESS_SCALE + 16) return 32'h00FF_FFFF;
    if (address >= ADDRESS_DESCRIPTOR && address < ADDRESS_DESCRIPTOR + 16 * entries && (address % 16) < 9) begin
      word = address % 16;
      if (word <= 3 || word == 5) return 32'hFFFF_FFFF;
      if (word == 4) return 32'h0000_FFFF;
      if (word == 8) return 32'h0000_01FF;
      return 32'h01FF_01FF;
    end
    return 32'h0;
  endfunction

  function automatic bit is_table_or_frame(input logic [15:0] address);
    return (address >= ADDRESS_GEOMETRY && address <= ADDRESS_GROUP)
        || (address >= ADDRESS_SCALE && address < ADDRESS_SCALE + 16)
        || (address >= ADDRESS_DESCRIPTOR && address < ADDRESS_DESCRIPTOR + 16 * entries && (address % 16) < 9);
  endfunction

  function automatic logic [31:0] shadow_value(input logic [15:0] address);
    if (address == ADDRESS_GEOMETRY) return shadow_geometry;
    if (address == ADDRESS_FORMAT) return shadow_format;
    if (address == ADDRESS_PROGRAM) return shadow_program;
    if (address == ADDRESS_GROUP) return shadow_group;
    if (address >= ADDRESS_SCALE && address < ADDRESS_SCALE + 16) return {8'd0, shadow_scale[address - ADDRESS_SCALE]};
    return shadow_descriptor[(address - ADDRESS_DESCRIPTOR) / 16][address % 16];
  endfunction

  function automatic void update_shadow(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data & writable_bits(address);
    if (address == ADDRESS_GEOMETRY) shadow_geometry = value;
    else if (address == ADDRESS_FORMAT) shadow_format = value;
    else if (address == ADDRESS_PROGRAM) shadow_program = value;
    else if (address == ADDRESS_GROUP) shadow_group = value;
    else if (address >= ADDRESS_SCALE && address < ADDRESS_SCALE + 16) begin
      shadow_scale[address - ADDRESS_SCALE] = value[23:0];
    end else begin
      shadow_descriptor[(address - ADDRESS_DESCRIPTOR) / 16][address % 16] = value;
    end
  endfunction

  function automatic void finish_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error, input bit error, input bit completed);
    if (!completed) begin
      fail($sformatf("write to %h did not complete", address));
      return;
    end
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: reg_error %b, expected %b", data, address, error, expect_error));
    end
    if (error) begin
      if (is_table_or_frame(address)) begin
        expect_write_rejected = 1;
      end
      if (address == ADDRESS_CONTROL && EMPTY_ENABLE_REFUSED) begin
        expect_write_rejected = 1;
      end
      return;
    end
    if (address == ADDRESS_CONTROL) begin
      if (data[0]) begin
        model_enabled = 1;
        frame_open = 0;
        disable_pending = 0;
          end else if (model_enabled) begin
        disable_pending = 1;
        disable_wait = 0;
      end
    end else if (address == ADDRESS_STATUS) begin
      if (data[1]) expect_write_rejected = 0;
      if (data[2]) expect_row_error = 0;
      if (data[3]) expect_frame_short = 0;
      if (data[4]) expect_dropped_flag = 0;
    end else if (is_table_or_frame(address)) begin
      update_shadow(address, data);
    end
  endfunction


  // a write whose outcome the caller states, with the shadow following accepted writes
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    access_kind = ACCESS_WRITE;
    access_write = 1;
    access_address = address;
    access_data = data;
    access_expect_error = expect_error;
    access_done = 0;
    access_request = 1;
    wait (access_done);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit error);
    bit completed;
    reg_access(0, address, 32'h0, value, error, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  function automatic void finish_expect(input logic [15:0] address, input logic [31:0] expected, input string name,
                                        input logic [31:0] value, input bit error, input bit completed);
    if (!completed) begin
      fail($sformatf("read of %s (%h) did not complete", name, address));
    end else if (error !== 1'b0 || value !== expected) begin
      fail($sformatf("%s (%h) reads %h error %b, expected %h", name, address, value, error, expected));
    end
  endfunction

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    access_kind = ACCESS_EXPECT;
    access_write = 0;
    access_address = address;
    access_data = '0;
    access_expected = expected;
    access_name = name;
    access_done = 0;
    access_request = 1;
    wait (access_done);
  endtask

  initial begin
    forever begin
      wait (access_request === 1'b1);
      access_request = 0;
      register_handshake(access_write, access_address, access_data, access_read_data, access_error, access_completed);
      if (access_kind == ACCESS_WRITE) begin
        finish_write(access_address, access_data, access_expect_error, access_error, access_completed);
      end else if (access_kind == ACCESS_EXPECT) begin
        finish_expect(access_address, access_expected, access_name, access_read_data, access_error, access_completed);
      end
      access_done = 1;
    end
  end

  // setup helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // both pins low from time zero for their specified minimum lengths at the run's periods, and no longer
  task automatic power_up();
    logic [31:0] value;
    bit error;
    real core_reset_ns = core_reset_minimum();
    real reg_reset_ns = reg_reset_minimum();
    bank_probe::cycle = 0;
    bank_probe::writes.delete();
    for (int k = 0; k < channel_count; k++) begin
      shadow_scale[k] = '0;
    end
    for (int e = 0; e < $size(shadow_descriptor); e++) begin
      for (int w = 0; w < descriptor_words; w++) begin
        shadow_descriptor[e][w] = '0;
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 4096; i++) begin
        half_data[h][i] = '0;
        half_known[h][i] = 0;
      end
    end
    for (int i = 0; i < 4096; i++) begin
      block_data[i] = '0;
      block_write_count[i] = 0;
    end
    for (int r = 0; r < tile_rows; r++) begin
      row_written[r] = 0;
    end
    fork
      begin
        #(core_reset_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(reg_reset_ns);
        rst_reg_n = 1'b1;
      end
    join
    wait_core(6);
    repeat (2) @(negedge clk_reg);
    read_register(ADDRESS_ID, value, error);
    if (error !== 1'b0 || value[7:0] < 4 || value[7:0] > 8) begin
      fail($sformatf("ID reads %h error %b", value, error));
    end else begin
      entries = int'(value[7:0]);
    end
    if (value[31:8] !== {16'h5254, REVISION}) begin
      fail($sformatf("ID reads %h, expected 5254%h in [31:8] for revision %0d", value, REVISION, REVISION));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    bit error;
    for (int tries = 0; tries < 200; tries++) begin
      read_register(ADDRESS_STATUS, value, error);
      if (value[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.idle never set");
  endtask

  task automatic disable_block();
    write_register(ADDRESS_CONTROL, 32'h0, 0);
    wait_core(4);
    wait_idle();
  endtask

  task automatic enable_block();
    write_register(ADDRESS_CONTROL, 32'h1, 0);
  endtask

  task automatic load_entry(input int index, input entry_t entry);
    for (int w = 0; w < descriptor_words; w++) begin
      write_register(ADDRESS_DESCRIPTOR + 16'(16 * index + w), reference::entry_word(entry, w), 0);
    end
  endtask


  task automatic load_scales(input int count);
    for (int k = 0; k < count; k++) begin
      write_register(ADDRESS_SCALE + 16'(k), {8'd0, 8'(random_source::next()), random_source::scale()}, 0);
    end
  endtask

  task automatic configure(input int order, input int channels_log2, input int patch_log2, input bit e4m3,
                           input int width, input int height, input int start, input int length,
                           input int beats, input int step);
    write_register(ADDRESS_GEOMETRY, {4'd0, 12'(height), 4'd0, 12'(width)}, 0);
    write_register(ADDRESS_FORMAT, {19'd0, e4m3, 1'b0, 3'(patch_log2), 2'd0, 2'(order), 1'b0, 3'(channels_log2)}, 0);
    write_register(ADDRESS_PROGRAM, {25'd0, 3'(length - 1), 1'b0, 3'(start)}, 0);
    write_register(ADDRESS_GROUP, {7'd0, 9'(step), 8'd0, 8'(beats)}, 0);
  endtask

  task automatic configure_patch(input int patch_log2, input int channels_log2, input bit e4m3, input int width, input int height, input int entry_index);
    entry_t entry;
    int beats;
    int step;
    entry = reference::patch_entry(1 << patch_log2, 1 << channels_log2, beats, step);
    load_entry(entry_index, entry);
    configure(ORDER_PATCH, channels_log2, patch_log2, e4m3, width, height, entry_index, 1, beats, step);
  endtask

  // stream generation


  function automatic void frame_shape(output int beats_per_row, output int rows, output int samples);
    int channels;
    int patch;
    int order;
    channels = 1 << ((shadow_format[2:0] > 4) ? 4 : int'(shadow_format[2:0]));
    order = int'(shadow_format[5:4]);
    if (order == 3) order = ORDER_INTERLEAVED;
    patch = 1 << ((shadow_format[10:8] == 0) ? 1 : (shadow_format[10:8] > 5) ? 5 : int'(shadow_format[10:8]));
    case (order)
      ORDER_PLANAR: begin
        samples = int'(shadow_geometry[11:0]);
        rows = int'(shadow_geometry[27:16]) * channels;
      end
      ORDER_INTERLEAVED: begin
        samples = int'(shadow_geometry[11:0]) * channels;
        rows = int'(shadow_geometry[27:16]);
      end
      default: begin
        samples = int'(shadow_geometry[11:0]) * patch * channels;
        rows = int'(shadow_geometry[27:16]) / patch;
      end
    endcase
    beats_per_row = (samples + 31) / 32;
  endfunction

  // queue one frame, where beats after 'stop_after' are left out and a nonzero
  // 'flag_errors' flips the row start flag of that many random beats
  task automatic send_frame(input int special_percent, input int stop_after = -1, input int flag_errors = 0);
    int beats_per_row;
    int rows;
    int samples;
    int total;
    int position;
    stream_beat_t beat;
    int flip [$];
    frame_shape(beats_per_row, rows, samples);
    total = beats_per_row * rows;
    if (stop_after >= 0 && stop_after < total) begin
      total = stop_after;
    end
    for (int i = 0; i < flag_errors; i++) begin
      flip.push_back(random_source::below(total));
    end
    for (int n = 0; n < total; n++) begin
      for (int i = 0; i < beat_bytes; i++) begin
        position = (n % beats_per_row) * 32 + i;
        beat.data[16*i +: 16] = (position < samples) ? random_source::sample(special_percent) : 16'h0000;
      end
      beat.user[0] = (n == 0);
      beat.user[1] = ((n % beats_per_row) == 0);
      foreach (flip[f]) begin
        if (flip[f] == n) begin
          beat.user[1] = ~beat.user[1];
        end
      end
      source_queue.push_back(beat);
    end
  endtask

  task automatic send_loose_beats(input int count);
    stream_beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat.data = random_source::wide();
      beat.user = 2'b10;
      source_queue.push_back(beat);
    end
  endtask

  task automatic wait_source_empty(input int limit);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 || s_axis_tvalid === 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream port stopped with %0d beats left", source_queue.size()));
        flush_source = 1;
        @(negedge clk_core);
        return;
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    wait_source_empty(limit);
    waited = 0;
    while (expected_queue.size() != 0 || disable_pending) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d operand beats never came", expected_queue.size()));
        expected_queue.delete();
        return;
      end
    end
    wait_core(20);
  endtask

  task automatic check_counters(input bit check_dropped = 1);
    logic [31:0] status;
    bit error;
    expect_register(ADDRESS_ACCEPTED, expect_accepted, "ACCEPTED_BEATS");
    if (check_dropped && dropped_while_disabled == 0) begin
      expect_register(ADDRESS_DROPPED, expect_dropped, "DROPPED_BEATS");
    end
    expect_register(ADDRESS_BLOCKS, expect_blocks, "BLOCKS");
    expect_register(ADDRESS_FRAMES, expect_frames, "FRAMES");
    expect_register(ADDRESS_ROW_ERRORS, expect_row_errors, "ROW_ERRORS");
    read_register(ADDRESS_STATUS, status, error);
    if (status[4:1] !== {check_dropped ? expect_dropped_flag : status[4], expect_frame_short, expect_row_error, expect_write_rejected}) begin
      fail($sformatf("STATUS reads %h, sticky bits expected dropped %b frame_short %b row_error %b write_rejected %b",
                     status, expect_dropped_flag, expect_frame_short, expect_row_error, expect_write_rejected));
    end
    if (status[31:5] !== 0) begin
      fail($sformatf("STATUS reads %h, unlisted bits set", status));
    end
  endtask

  // enable writes against GEOMETRY

  task automatic offer_loose_beats(input bit taken, input string what);
    int unsigned taken_before;
    int saved_percent;
    saved_percent = valid_percent;
    valid_percent = 100;
    taken_before = accepted_seen;
    send_loose_beats(4);
    wait_core(40);
    if (taken && accepted_seen != taken_before + 4) begin
      fail($sformatf("stream port took %0d of 4 beats after %s", accepted_seen - taken_before, what));
    end
    if (!taken && (accepted_seen != taken_before || s_axis_tready !== 1'b0)) begin
      fail($sformatf("stream port took %0d beats after %s, s_axis_tready %b", accepted_seen - taken_before, what, s_axis_tready));
    end
    flush_source = 1;
    wait_core(2);
    valid_percent = saved_percent;
  endtask

  // CONTROL, STATUS and the stream port after an enable write that was taken or refused
  task automatic check_enable(input bit refused, input string what);
    logic [31:0] value;
    bit error;
    expect_register(ADDRESS_CONTROL, {31'd0, !refused}, $sformatf("CONTROL after %s", what));
    read_register(ADDRESS_STATUS, value, error);
    if (value[1:0] !== {refused, refused}) begin
      fail($sformatf("STATUS reads %h after %s, expected write_rejected %b idle %b", value, what, refused, refused));
    end
    offer_loose_beats(!refused, what);
  endtask

  // write_rejected holds through other writes until it is written 1, and writing 0 to enable is always taken
  task automatic clear_enable(input bit refused, input string what);
    logic [31:0] value;
    bit error;
    write_register(ADDRESS_STATUS, 32'h1D, 0);
    write_register(ADDRESS_CONTROL, 32'h0, 0);
    wait_core(4);
    wait_idle();
    read_register(ADDRESS_STATUS, value, error);
    if (value[1] !== refused) begin
      fail($sformatf("STATUS reads %h after %s and writes of 0 to write_rejected", value, what));
    end
    write_register(ADDRESS_STATUS, 32'h2, 0);
    expect_register(ADDRESS_STATUS, 32'h1, $sformatf("STATUS after %s and its W1C", what));
  endtask

  task automatic enable_empty(input string what);
    write_register(ADDRESS_CONTROL, 32'h1, EMPTY_ENABLE_REFUSED);
    check_enable(EMPTY_ENABLE_REFUSED, what);
    clear_enable(EMPTY_ENABLE_REFUSED, what);
  endtask

  task automatic read_stalls(output int unsigned value);
    logic [31:0] data;
    bit error;
    read_register(ADDRESS_STALLS, data, error);
    value = data;
  endtask

  // STALL_CYCLES against the reference model's count for the beats tracked
  // since 'first' was read, which must have reached the banks back to back
  // with nothing else holding them
  task automatic check_stall_count(input int unsigned first, output int unsigned last, input string what);
    int expected;
    read_stalls(last);
    expected = reference::crossbar_stalls(stall_banks);
    $display("STALL_CYCLES rose by %0d over %0d beats of %s, the model counts %0d", last - first,
             stall_banks.size() / word_count, what, expected);
    if (last - first != expected) begin
      fail($sformatf("STALL_CYCLES rose by %0d over %s, the reference model counts %0d", last - first, what, expected));
    end
    stall_banks.delete();
  endtask

  typedef struct {
    logic [15:0] x;
    logic [15:0] s;
    logic [7:0]  z;
    bit          e4m3;
    logic [7:0]  y;
  } known_answer_t;

  // model self-test against hand-worked values
  task automatic model_self_test();
    int trials = 40;
    int source [32];
    logic [255:0] bytes;
    logic [255:0] result;
    logic [143:0] switches;
    known_answer_t cases [$];
    cases.push_back('{16'h4416, 16'h3F80, 8'h80, 1, 8'h7E});
    cases.push_back('{16'h4416, 16'h3F80, 8'h7F, 1, 8'h7E});
    cases.push_back('{16'hC416, 16'h3F80, 8'h7F, 1, 8'hFE});
    cases.push_back('{16'h4416, 16'h3F80, 8'h7F, 0, 8'h7F});
    cases.push_back('{16'hC416, 16'h3F80, 8'h80, 0, 8'h80});
    cases.push_back('{16'h4020, 16'h3F80, 8'h00, 0, 8'h02});
    cases.push_back('{16'h4060, 16'h3F80, 8'h00, 0, 8'h04});
    cases.push_back('{16'hC020, 16'h3F80, 8'h00, 0, 8'hFE});
    cases.push_back('{16'h3F00, 16'h3F80, 8'h7F, 0, 8'h7F});
    cases.push_back('{16'hBF00, 16'h3F80, 8'h80, 0, 8'h80});
    cases.push_back('{16'h4188, 16'h3F80, 8'h00, 1, 8'h58});
    cases.push_back('{16'h3A80, 16'h3F80, 8'h00, 1, 8'h00});
    cases.push_back('{16'hBA80, 16'h3F80, 8'h00, 1, 8'h80});
    cases.push_back('{16'h3AC0, 16'h3F80, 8'h00, 1, 8'h01});
    cases.push_back('{16'h3B40, 16'h3F80, 8'h00, 1, 8'h02});
    cases.push_back('{16'h3B80, 16'h3F80, 8'h00, 1, 8'h02});
    cases.push_back('{16'h3B00, 16'h3F80, 8'h00, 1, 8'h01});
    cases.push_back('{16'hB980, 16'h3F80, 8'h00, 1, 8'h80});
    cases.push_back('{16'h7FC0, 16'h3F80, 8'h05, 1, 8'h7F});
    cases.push_back('{16'h7FC0, 16'h3F80, 8'h05, 0, 8'h00});
    cases.push_back('{16'h7F80, 16'h0000, 8'h05, 1, 8'h7F});
    cases.push_back('{16'h7F80, 16'h0001, 8'h05, 0, 8'h00});
    cases.push_back('{16'h7F80, 16'h3F80, 8'h00, 0, 8'h7F});
    cases.push_back('{16'hFF80, 16'h3F80, 8'h00, 1, 8'hFE});
    cases.push_back('{16'h0001, 16'h3F80, 8'h05, 0, 8'h05});
    cases.push_back('{16'h3F80, 16'h3F80, 8'h00, 1, 8'h38});
    cases.push_back('{16'h8000, 16'h3F80, 8'h00, 1, 8'h00});
    cases.push_back('{16'h43E8, 16'h3F80, 8'h00, 1, 8'h7E});
    cases.push_back('{16'h4190, 16'h3F80, 8'h00, 1, 8'h59});
    cases.push_back('{16'h4180, 16'h3F80, 8'h01, 1, 8'h58});
    cases.push_back('{16'h3F80, 16'h4000, 8'hFE, 1, 8'h00});
    cases.push_back('{16'h3F80, 16'h4000, 8'hFE, 0, 8'h00});
    cases.push_back('{16'h3F80, 16'h3F00, 8'h00, 0, 8'h00});
    cases.push_back('{16'h3FC0, 16'h3F80, 8'h00, 0, 8'h02});
    cases.push_back('{16'h3F80, 16'hBFC0, 8'h00, 0, 8'hFE});
    cases.push_back('{16'h4480, 16'h4480, 8'h80, 1, 8'h7E});
    cases.push_back('{16'hC301, 16'hBF80, 8'h80, 0, 8'h01});
    cases.push_back('{16'h4301, 16'h3F80, 8'h80, 1, 8'h38});
    cases.push_back('{16'h3F00, 16'h3F80, 8'hFF, 1, 8'hB0});
    foreach (cases[i]) begin
      if (reference::quantize(cases[i].x, cases[i].s, cases[i].z, cases[i].e4m3) !== cases[i].y) begin
        fail($sformatf("model quantizes x %h s %h z %h e4m3 %b to %h, expected %h", cases[i].x, cases[i].s, cases[i].z,
                       cases[i].e4m3, reference::quantize(cases[i].x, cases[i].s, cases[i].z, cases[i].e4m3), cases[i].y));
      end
    end

    // routing of random permutations
    for (int i = 0; i < beat_bytes; i++) begin
      bytes[8*i +: 8] = 8'(i);
    end
    for (int trial = 0; trial < trials; trial++) begin
      random_source::permutation(source);
      switches = reference::route(source);
      result = reference::permute(bytes, switches);
      for (int o = 0; o < beat_bytes; o++) begin
        if (result[8*o +: 8] != 8'(source[o])) begin
          fail($sformatf("model routing gives byte %0d at output %0d, expected %0d", result[8*o +: 8], o, source[o]));
          break;
        end
      end
    end
  endtask


  // latency figure: bank writes matched to beats by row, mask and data
  task automatic write_latency_figure();
    int unsigned first_record;
    int latest;
    int earliest;
    int found;
    int measured;
    int unmatched;
    int worst;
    bit matched [];
    bank_probe::write_record_t record;
    matched = new[bank_probe::writes.size()];
    first_record = 0;
    measured = 0;
    unmatched = 0;
    worst = -1;
    foreach (beat_log[b]) begin
      while (first_record < bank_probe::writes.size() && bank_probe::writes[first_record].cycle < beat_log[b].cycle) begin
        first_record++;
      end
      latest = -1;
      earliest = 1 << 30;
      for (int k = 0; k < word_count; k++) begin
        if (beat_log[b].used[k]) begin
          found = -1;
          for (int unsigned j = first_record; j < bank_probe::writes.size(); j++) begin
            record = bank_probe::writes[j];
            if (record.cycle > beat_log[b].cycle + 200) begin
              break;
            end
            if (!matched[j] && record.address[5:0] == beat_log[b].row[k] && record.mask === beat_log[b].mask[k]
                && (record.data & record.mask) === (beat_log[b].data[k] & beat_log[b].mask[k])) begin
              matched[j] = 1;
              found = int'(record.cycle - beat_log[b].cycle);
              break;
            end
          end
          if (found < 0) begin
            unmatched++;
            latest = 1 << 20;
          end else begin
            if (found > latest) latest = found;
            if (found < earliest) earliest = found;
          end
        end
      end
      if (latest >= 0 && latest < (1 << 20) && latest == earliest) begin
        measured++;
        if (latest > worst) worst = latest;
      end
    end
    if (unmatched != 0) begin
      fail($sformatf("%0d bank words of measured beats have no matching bank write", unmatched));
    end
    if (measured == 0) begin
      fail("no beat without a bank conflict to measure the write latency on");
      return;
    end
    $display("FIGURE write_latency_cycles %0d", worst);
    $display("write latency measured over %0d of %0d beats", measured, beat_log.size());
    if (worst > 12) begin
      fail($sformatf("write latency %0d cycles exceeds 12", worst));
    end
  endtask

  // runs

  task automatic run_workload();
    int sustained_frames = 20;
    real rate;
    power_up();
    load_scales(16);
    ready_percent = 100;
    valid_percent = 100;

    // sustained patch order, P = 16, C = 4, 48 x 48
    configure_patch(4, 2, 0, 48, 48, 0);
    enable_block();
    wait_core(4);
    measure = 1;
    track_writes = 1;
    reference_check = 1;
    watch_gaps = 1;
    for (int f = 0; f < sustained_frames; f++) begin
      send_frame(0);
    end
    wait_source_empty(20000);
    measure = 0;
    track_writes = 0;
    wait_drained(4000);
    watch_gaps = 0;
    if (operand_gaps != 0) begin
      fail($sformatf("operand_valid low in %0d cycles inside closed blocks with operand_ready high", operand_gaps));
    end
    rate = real'(measure_beats) / real'(measure_last - measure_first + 1);
    $display("FIGURE workload_start_ns %0.3f", measure_start_ns);
    $display("FIGURE workload_end_ns %0.3f", measure_end_ns);
    $display("FIGURE patch_beats_per_cycle %0.4f", rate);
    $display("%0d beats in %0d cycles", measure_beats, measure_last - measure_first + 1);
    if (rate < 0.9) begin
      fail($sformatf("patch order throughput %0.4f below 0.9 beats per cycle", rate));
    end
    check_counters();
    write_latency_figure();
    beat_log.delete();
    bank_probe::writes.delete();

    // other reference programs, P = 8 with C = 2 collides on every beat
    disable_block();
    configure_patch(3, 1, 1, 48, 48, 1);
    enable_block();
    send_frame(2);
    send_frame(2);
    wait_drained(4000);
    disable_block();
    configure_patch(5, 2, 0, 64, 64, 2);
    enable_block();
    send_frame(0);
    wait_drained(4000);
    disable_block();
    configure_patch(2, 1, 1, 32, 32, 3);
    enable_block();
    send_frame(2);
    send_frame(2);
    wait_drained(4000);
    check_counters();
    bank_probe::writes.delete();
  endtask

  task automatic run_planar();
    power_up();
    reg_period = 2.5;
    load_scales(4);
    load_entry(0, reference::row_major_entry());
    ready_percent = 100;
    valid_percent = 100;

    // 224 x 224 x 4, rows of seven beats
    configure(ORDER_PLANAR, 2, 0, 0, 224, 224, 0, 1, 0, 0);
    enable_block();
    send_frame(1);
    wait_drained(20000);
    check_counters();

    // width 100, row ends zero filled, random valid and ready
    disable_block();
    configure(ORDER_PLANAR, 1, 0, 1, 100, 12, 0, 1, 0, 0);
    enable_block();
    valid_percent = 70;
    ready_percent = 80;
    send_frame(3);
    send_frame(3);
    wait_drained(4000);
    check_counters();

    // short blocks whose top rows end low in a group of eight rows, and low among the groups (rows 3 and 19)
    disable_block();
    configure(ORDER_PLANAR, 0, 0, 0, 32, 7, 0, 1, 0, 0);
    enable_block();
    send_frame(3);
    wait_drained(2000);
    disable_block();
    configure(ORDER_PLANAR, 0, 0, 0, 32, 40, 0, 1, 0, 0);
    enable_block();
    send_frame(3);
    wait_drained(2000);
    check_counters();
    bank_probe::writes.delete();
  endtask

  task automatic run_interleaved();
    int unsigned stalls_before;
    int unsigned stalls_after;
    entry_t first;
    entry_t second;
    power_up();
    reg_period = 2.5;
    load_scales(16);
    load_entry(0, reference::row_major_entry());
    ready_percent = 100;
    valid_percent = 100;

    // sixteen channels at one beat per cycle over five blocks
    configure(ORDER_INTERLEAVED, 4, 0, 0, 64, 20, 0, 1, 0, 0);
    enable_block();
    read_stalls(stalls_before);
    send_frame(1);
    wait (accepted_seen > 0 && s_axis_tvalid === 1'b1);
    @(negedge clk_core);
    tready_low_cycles = 0;
    watch_tready = 1;
    operand_gaps = 0;
    watch_gaps = 1;
    wait_source_empty(4000);
    watch_tready = 0;
    if (tready_low_cycles != 0) begin
      fail($sformatf("s_axis_tready low in %0d cycles of conflict free traffic", tready_low_cycles));
    end
    wait_drained(4000);
    watch_gaps = 0;
    if (operand_gaps != 0) begin
      fail($sformatf("operand_valid low in %0d cycles inside closed blocks with operand_ready high", operand_gaps));
    end
    read_stalls(stalls_after);
    if (stalls_after != stalls_before) begin
      fail($sformatf("STALL_CYCLES moved from %0d to %0d on conflict free traffic", stalls_before, stalls_after));
    end
    check_counters();

    // four channels with a two entry program over rows of three beats
    disable_block();
    first = random_source::entry(1);
    first.mask = '1;
    first.offset[0] = 0;
    first.offset[1] = 1;
    first.offset[2] = 2;
    first.offset[3] = 3;
    first.step = 0;
    second = random_source::entry(1);
    second.mask = '1;
    second.offset[0] = 4;
    second.offset[1] = 5;
    second.offset[2] = 6;
    second.offset[3] = 7;
    second.step = 8;
    load_entry(1, first);
    load_entry(2, second);
    configure(ORDER_INTERLEAVED, 2, 0, 1, 24, 30, 1, 2, 0, 0);
    enable_block();
    valid_percent = 80;
    send_frame(2);
    wait_drained(4000);
    check_counters();

    // wrong row start flags, then clear the sticky bit
    send_frame(1, -1, 5);
    wait_drained(4000);
    check_counters();
    write_register(ADDRESS_STATUS, 32'h4, 0);
    check_counters();

    // aliases: channels_log2 6 acts as 4, order 3 as interleaved
    disable_block();
    write_register(ADDRESS_FORMAT, 32'h0000_0036, 0);
    write_register(ADDRESS_GEOMETRY, {4'd0, 12'd6, 4'd0, 12'd10}, 0);
    write_register(ADDRESS_PROGRAM, 32'h0, 0);
    enable_block();
    send_frame(1);
    wait_drained(4000);
    check_counters();
  endtask

  task automatic run_conflicts();
    int rounds = 3;
    entry_t entry;
    int unsigned stalls;
    power_up();
    reg_period = 1.3;
    load_scales(16);
    ready_percent = 100;
    valid_percent = 100;

    // every word of every beat on one address, stream order across beats
    entry = random_source::entry(1);
    entry.mask = {8'hF0, 8'h3C, 8'hFF, 8'h81};
    entry.offset[0] = 9'd17;
    entry.offset[1] = 9'd17;
    entry.offset[2] = 9'd17;
    entry.offset[3] = 9'd17;
    entry.step = 9'd0;
    load_entry(0, entry);
    entry = random_source::entry(1);
    entry.mask = '1;
    entry.offset[0] = 9'd8;
    entry.offset[1] = 9'd16;
    entry.offset[2] = 9'd24;
    entry.offset[3] = 9'd32;
    entry.step = 9'd1;
    load_entry(1, entry);
    configure(ORDER_INTERLEAVED, 1, 0, 0, 64, 24, 0, 2, 5, 9);
    enable_block();
    stall_banks.delete();
    track_stalls = 1;
    send_frame(1);
    wait_drained(6000);
    track_stalls = 0;
    check_stall_count(0, stalls, "the colliding frame");
    if (stalls == 0) begin
      fail("STALL_CYCLES still zero after colliding words");
    end
    check_counters();

    // random programs and groups
    for (int round = 0; round < rounds; round++) begin
      disable_block();
      for (int e = 0; e < entries; e++) begin
        load_entry(e, random_source::entry(random_source::below(2)));
      end
      configure(ORDER_INTERLEAVED, random_source::below(5), 0, random_source::below(2), 8 + random_source::below(30), 4 + random_source::below(8),
                random_source::below(8), 1 + random_source::below(8), random_source::below(3) == 0 ? 0 : random_source::below(40), random_source::below(512));
      enable_block();
      valid_percent = 60 + random_source::below(41);
      ready_percent = 60 + random_source::below(41);
      send_frame(3);
      send_frame(3);
      wait_drained(8000);
      check_counters();
    end

    // a one-entry program whose words fall mostly on one bank (offsets 20, 5,
    // 40 and 51, step 21: bank 5 gets one or two words of every beat and
    // writes one a cycle), so the queue holds three words of that bank, frees
    // entries out of slot order and refills them while older words of the
    // bank still wait. The frame must drain, and STALL_CYCLES must match the
    // model's count exactly. Entry 2 keeps the switch settings of the last
    // random round.
    disable_block();
    read_stalls(stalls);
    entry.mask = '1;
    entry.offset[0] = 9'd20;
    entry.offset[1] = 9'd5;
    entry.offset[2] = 9'd40;
    entry.offset[3] = 9'd51;
    entry.step = 9'd21;
    for (int w = 5; w < descriptor_words; w++) begin
      write_register(ADDRESS_DESCRIPTOR + 16'(16 * 2 + w), reference::entry_word(entry, w), 0);
    end
    configure(ORDER_INTERLEAVED, 0, 0, 0, 32, 10, 2, 1, 0, 0);
    enable_block();
    valid_percent = 100;
    ready_percent = 100;
    track_stalls = 1;
    send_frame(1);
    wait_drained(2000);
    track_stalls = 0;
    check_stall_count(stalls, stalls, "three queued words of one bank");
  endtask

  task automatic run_backpressure();
    power_up();
    reg_period = 2.5;
    load_scales(4);

    // long stretches of operand_ready low on patch traffic
    configure_patch(4, 2, 0, 48, 32, 0);
    enable_block();
    valid_percent = 100;
    ready_percent = 0;
    send_frame(1);
    send_frame(1);
    for (int i = 0; i < 4; i++) begin
      ready_percent = 0;
      wait_core(150 + random_source::below(150));
      ready_percent = (i % 2 == 0) ? 100 : 30;
      wait_core(60 + random_source::below(60));
    end
    ready_percent = 25;
    wait_drained(8000);
    check_counters();

    // block A: one beat of P = 16, C = 4 writes rows 0, 4, 8 and 12
    ready_percent = 0;
    send_frame(1, 1);
    wait_source_empty(200);
    disable_block();
    wait_core(10);
    ready_credit = 6;
    ready_percent = 100;
    wait_core(30);
    if (ready_credit != 0) begin
      fail("reader did not give the first three rows of block A");
    end
    ready_percent = 0;

    // then row-major blocks into both halves while A's reader is held
    load_entry(1, reference::row_major_entry());
    configure(ORDER_INTERLEAVED, 0, 0, 0, 1024, 8, 1, 1, 0, 0);
    enable_block();
    send_frame(1);
    wait_core(500);
    if (source_queue.size() == 0) begin
      fail("stream port never stopped on the unread rows of block A");
    end
    ready_credit = -1;
    ready_percent = 100;
    wait_drained(4000);
    check_counters();

    // random back-pressure with random valid
    valid_percent = 50;
    ready_percent = 40;
    send_frame(2);
    wait_drained(6000);
    check_counters();
  endtask

  task automatic regport_checks(input bit first);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    logic [15:0] address;
    logic [15:0] table_addresses [$];
    logic [15:0] unmapped [$];

    if (first) begin
      // reset values
      expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
      expect_register(ADDRESS_STATUS, 32'h1, "STATUS");
      expect_register(ADDRESS_GEOMETRY, 32'h0, "GEOMETRY");
      expect_register(ADDRESS_FORMAT, 32'h0, "FORMAT");
      expect_register(ADDRESS_PROGRAM, 32'h0, "PROGRAM");
      expect_register(ADDRESS_GROUP, 32'h0, "GROUP");
      for (logic [15:0] a = ADDRESS_ACCEPTED; a <= ADDRESS_STALLS; a++) begin
        expect_register(a, 32'h0, "counter");
      end
    end
    expect_register(ADDRESS_ID, {16'h5254, REVISION, 8'(entries)}, "ID");

    // frame and table registers take writes while disabled and idle
    table_addresses = '{ADDRESS_GEOMETRY, ADDRESS_FORMAT, ADDRESS_PROGRAM, ADDRESS_GROUP};
    table_addresses.push_back(ADDRESS_SCALE + 16'(random_source::below(16)));
    if (first) begin
      table_addresses.push_back(ADDRESS_SCALE + 16'(random_source::below(16)));
      for (int w = 0; w < descriptor_words; w++) begin
        table_addresses.push_back(ADDRESS_DESCRIPTOR + 16'(16 * random_source::below(entries) + w));
      end
    end
    table_addresses.push_back(ADDRESS_DESCRIPTOR + 16'(16 * (entries - 1) + 8));
    foreach (table_addresses[i]) begin
      data = random_source::next();
      write_register(table_addresses[i], data, 0);
      expect_register(table_addresses[i], data & writable_bits(table_addresses[i]), "table or frame register");
    end

    // unmapped addresses and read-only registers
    unmapped = '{16'h0007, 16'h000E, 16'h000F, 16'h0010, 16'h00FF, 16'h0110, 16'h01FF, 16'hFFFF};
    unmapped.push_back(ADDRESS_DESCRIPTOR + 16'(16 * entries));
    unmapped.push_back(ADDRESS_DESCRIPTOR + 16'(16 * random_source::below(entries) + 9 + random_source::below(7)));
    unmapped.push_back(ADDRESS_DESCRIPTOR + 16'h80);
    if (!first) begin
      unmapped = unmapped[8:10];
    end
    foreach (unmapped[i]) begin
      read_register(unmapped[i], value, error);
      if (error !== 1'b1 || value !== 32'h0) begin
        fail($sformatf("read of unmapped %h gives %h error %b", unmapped[i], value, error));
      end
      write_register(unmapped[i], random_source::next(), 1);
    end
    for (logic [15:0] a = ADDRESS_ACCEPTED; a <= (first ? ADDRESS_STALLS : ADDRESS_ACCEPTED); a++) begin
      read_register(a, data, error);
      write_register(a, ~data, 1);
      expect_register(a, data, "counter after refused write");
    end
    write_register(ADDRESS_ID, 32'h0, 1);
    expect_register(ADDRESS_ID, {16'h5254, REVISION, 8'(entries)}, "ID after refused write");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after refused writes to read-only and unmapped registers");

    // enabled: table and frame writes refused, sticky write_rejected
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 0);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL");
    table_addresses.shuffle();
    for (int i = 0; i < (first ? 6 : 2); i++) begin
      address = table_addresses[i];
      value = shadow_value(address);
      write_register(address, ~value, 1);
      expect_register(address, value, "refused write");
    end
    read_register(ADDRESS_STATUS, value, error);
    // idle reads 0 while enabled
    if (value !== 32'h2) begin
      fail($sformatf("STATUS reads %h after refused writes, expected 2", value));
    end
    write_register(ADDRESS_STATUS, 32'h1D, 0);
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after writing 0 to write_rejected");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 0);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after W1C");
    write_register(ADDRESS_CONTROL, 32'h0, 0);
    wait_core(4);
    wait_idle();
    address = table_addresses[0];
    data = random_source::next();
    write_register(address, data, 0);
    expect_register(address, data & writable_bits(address), "write after disable");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS");
  endtask

  // the revision's ID word, then each empty GEOMETRY, refused by revision 2 and taken by revision 1
  task automatic revision_checks();
    expect_register(ADDRESS_ID, ID_VALUE, "ID against the table of revisions");
    configure(ORDER_INTERLEAVED, 0, 0, 0, 0, 7, 0, 1, 0, 0);
    enable_empty("an enable with width 0 and height 7");
    write_register(ADDRESS_GEOMETRY, 32'h0000_0009, 0);
    enable_empty("an enable with width 9 and height 0");
    write_register(ADDRESS_GEOMETRY, 32'hF000_F000, 0);
    expect_register(ADDRESS_GEOMETRY, 32'h0, "GEOMETRY with only unlisted bits written");
    enable_empty("an enable with width 0 and height 0");

    // bit 0 alone is the enable
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE, 0);
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after writing 0 to enable");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after writing 0 to enable");

    // width 1 and height 1 are taken, and frames of one beat end
    write_register(ADDRESS_GEOMETRY, 32'h0001_0001, 0);
    enable_block();
    check_enable(0, "an enable with width 1 and height 1");
    write_register(ADDRESS_CONTROL, 32'h1, 0);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL after writing 1 while set");
    ready_percent = 100;
    send_frame(1);
    send_frame(1);
    wait_drained(1000);
    check_counters();
    disable_block();
    check_counters();
  endtask

  task automatic run_regport();
    real periods [4] = '{5.0, 4.9, 1.3, 0.8};
    int ratios = 4;
    power_up();
    for (int p = 0; p < ratios; p++) begin
      reg_period = periods[p];
      repeat (3) @(negedge clk_reg);
      regport_checks(p == 0);
    end

    // counters count and refuse writes with traffic in the middle
    reg_period = 1.3;
    load_scales(2);
    load_entry(0, reference::row_major_entry());
    revision_checks();
    configure(ORDER_INTERLEAVED, 1, 0, 0, 32, 4, 0, 1, 0, 0);
    enable_block();
    ready_percent = 100;
    valid_percent = 100;
    send_loose_beats(3);
    send_frame(1);
    send_frame(1);
    wait_drained(2000);
    check_counters();
    write_register(ADDRESS_ACCEPTED, 32'h0, 1);
    check_counters();
  endtask

  task automatic measure_access(output int cycles);
    logic [31:0] value;
    bit error;
    longint unsigned start;
    start = core_cycle;
    read_register(ADDRESS_ID, value, error);
    cycles = int'(core_cycle - start);
  endtask

  // a core reset of the specified minimum length and cycles - 8 clk_core cycles more
  task automatic core_reset_pulse(input int cycles);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    #(core_reset_minimum() + core_period * (cycles - 8));
    rst_core_n = 1'b1;
  endtask

  // a new frame set-up after a core reset, with tables kept
  task automatic restart_traffic(input int scale_index);
    logic [31:0] value;
    bit error;
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL after core reset");
    expect_register(ADDRESS_GEOMETRY, 32'h0, "GEOMETRY after core reset");
    expect_register(ADDRESS_SCALE + 16'(scale_index), {8'd0, shadow_scale[scale_index]}, "SCALE after core reset");
    expect_register(ADDRESS_DESCRIPTOR + 16'd5, shadow_descriptor[0][5], "DESCRIPTOR after core reset");
    read_register(ADDRESS_STATUS, value, error);
    if (value[4:1] !== 4'b0) begin
      fail($sformatf("STATUS reads %h after core reset", value));
    end
  endtask

  task automatic run_reset_core();
    int rounds = 2;
    int length;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit completed;
    power_up();
    load_scales(4);
    load_entry(0, reference::row_major_entry());
    measure_access(length);
    $display("register access takes %0d clk_core cycles", length);

    // core reset in each cycle of a write and of a read
    for (int offset = 0; offset <= length + 2; offset++) begin
      data = {8'd0, random_source::next() & 32'h00FF_FFFF};
      fork
        begin
          reg_access(1, ADDRESS_SCALE + 16'd5, data, value, error, completed);
          if (!completed || error !== 1'b0) begin
            fail($sformatf("write with core reset at cycle %0d: completed %b error %b", offset, completed, error));
          end
        end
        begin
          wait (reg_req === 1'b1);
          wait_core(offset);
          core_reset_pulse(8);
        end
      join
      shadow_scale[5] = data[23:0];
      wait_core(4);
      fork
        begin
          reg_access(0, ADDRESS_SCALE + 16'd5, 32'h0, value, error, completed);
          if (!completed || error !== 1'b0 || value !== data) begin
            fail($sformatf("read with core reset at cycle %0d: completed %b error %b data %h, expected %h", offset, completed, error, value, data));
          end
        end
        begin
          wait (reg_req === 1'b1);
          wait_core(offset);
          core_reset_pulse(8);
        end
      join
      wait_core(4);
    end

    // CONTROL written across a core reset ends either set or cleared
    for (int offset = 0; offset <= length; offset += 7) begin
      fork
        begin
          reg_access(1, ADDRESS_CONTROL, 32'h1, value, error, completed);
`ifdef REBUN_TLP_REVISION_2
          // GEOMETRY is zero on both sides of the reset, so the enable is refused wherever it lands
          if (!completed || error !== 1'b1) begin
`else
          if (!completed || error !== 1'b0) begin
`endif
            fail($sformatf("CONTROL write with core reset at cycle %0d: completed %b error %b", offset, completed, error));
          end
        end
        begin
          wait (reg_req === 1'b1);
          wait_core(offset);
          core_reset_pulse(8);
        end
      join
      read_register(ADDRESS_CONTROL, value, error);
      if (value[31:1] !== 0) begin
        fail($sformatf("CONTROL reads %h", value));
      end
      if (EMPTY_ENABLE_REFUSED && value[0] !== 1'b0) begin
        fail($sformatf("CONTROL reads %h after a refused enable across a core reset", value));
      end
      write_register(ADDRESS_CONTROL, 32'h0, 0);
      wait_core(4);
    end
    model_core_reset();

    // an enable raised in core reset, with the pin released 0 to 5 cycles after
    // the request, so that the request meets the core's first cycle out of reset
    // or arrives just after it
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          repeat (4) @(negedge clk_reg);
          reg_access(1, ADDRESS_CONTROL, 32'h1, value, error, completed);
        end
        begin
          @(negedge clk_reg);
          rst_core_n = 1'b0;
          wait (reg_req === 1'b1);
          wait_core(offset);
          #(core_period * 0.3);
          rst_core_n = 1'b1;
        end
      join
      finish_write(ADDRESS_CONTROL, 32'h1, EMPTY_ENABLE_REFUSED, error, completed);
      check_enable(EMPTY_ENABLE_REFUSED, $sformatf("an enable raised in core reset, released %0d cycles later", offset));
      clear_enable(EMPTY_ENABLE_REFUSED, "an enable raised in core reset");
    end

    // reset in mid traffic under back-pressure, access in the first cycle after
    for (int round = 0; round < rounds; round++) begin
      configure(ORDER_INTERLEAVED, 2, 0, round % 2, 64, 16, 0, 1, 0, 0);
      enable_block();
      valid_percent = 90;
      ready_percent = (round == 0) ? 0 : 50;
      send_frame(2);
      send_frame(2);
      wait_core(300 + 50 * round);
      core_reset_pulse(8 + 5 * round);
      flush_source = 1;
      reg_access(0, ADDRESS_SCALE + 16'd2, 32'h0, value, error, completed);
      if (!completed || error !== 1'b0 || value !== {8'd0, shadow_scale[2]}) begin
        fail($sformatf("access in the first cycle after core reset: completed %b error %b data %h", completed, error, value));
      end
      restart_traffic(1);
      check_counters();

      // beats before a frame start are dropped
      configure(ORDER_INTERLEAVED, 2, 0, 0, 64, 8, 0, 1, 0, 0);
      enable_block();
      ready_percent = 100;
      send_loose_beats(4);
      send_frame(1);
      wait_drained(4000);
      check_counters();
      disable_block();
    end
  endtask

  task automatic reg_reset_pulse();
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    #(reg_period * 4 - 0.05);

    // the port's outputs are cleared once the reset has passed its synchronizer
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0 || reg_error !== 1'b0) begin
      fail($sformatf("register port reset leaves reg_ack %b reg_rdata %h reg_error %b", reg_ack, reg_rdata, reg_error));
    end
    #0.05;
    rst_reg_n = 1'b1;
  endtask

  task automatic run_reset_reg();
    int rounds = 4;
    int length;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit completed;
    power_up();
    load_scales(4);
    load_entry(0, reference::row_major_entry());
    measure_access(length);
    length = int'(real'(length) * core_period / reg_period) + 2;

    // register port reset in each phase of a write, repeated at once
    for (int offset = 0; offset <= length; offset++) begin
      data = {8'd0, random_source::next() & 32'h00FF_FFFF};
      fork
        begin
          reg_access(1, ADDRESS_SCALE + 16'd7, data, value, error, completed);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge clk_reg);
          reg_reset_pulse();
        end
      join
      wait (rst_reg_n === 1'b1);
      reg_access(1, ADDRESS_SCALE + 16'd7, data, value, error, completed);
      if (!completed || error !== 1'b0) begin
        fail($sformatf("write repeated after register port reset at cycle %0d: completed %b error %b", offset, completed, error));
      end
      shadow_scale[7] = data[23:0];

      // and of a read
      fork
        begin
          reg_access(0, ADDRESS_SCALE + 16'd7, 32'h0, value, error, completed);
          if (completed && value !== data) begin
            fail($sformatf("read across register port reset at cycle %0d gives %h, expected %h", offset, value, data));
          end
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge clk_reg);
          reg_reset_pulse();
        end
      join
      wait (rst_reg_n === 1'b1);
      reg_access(0, ADDRESS_ID, 32'h0, value, error, completed);
      if (!completed || value !== {16'h5254, REVISION, 8'(entries)}) begin
        fail($sformatf("read in the first cycle after register port reset (cycle %0d) gives %h", offset, value));
      end
    end

    // an enable write cut by a register port reset and repeated in the first cycle
    // after the release, with GEOMETRY still at its reset value
    for (int offset = 0; offset <= length; offset += 3) begin
      fork
        begin
          reg_access(1, ADDRESS_CONTROL, 32'h1, value, error, completed);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (offset) @(negedge clk_reg);
          reg_reset_pulse();
        end
      join
      wait (rst_reg_n === 1'b1);
      write_register(ADDRESS_CONTROL, 32'h1, EMPTY_ENABLE_REFUSED);
      check_enable(EMPTY_ENABLE_REFUSED, $sformatf("an enable repeated after a register port reset at cycle %0d", offset));
      clear_enable(EMPTY_ENABLE_REFUSED, "an enable repeated after a register port reset");
    end

    // core traffic carries on through register port resets
    configure(ORDER_INTERLEAVED, 1, 0, 1, 128, 8, 0, 1, 0, 0);
    enable_block();
    ready_percent = 70;
    valid_percent = 90;
    send_frame(2);
    send_frame(2);
    for (int i = 0; i < rounds; i++) begin
      wait_core(40);
      fork
        begin
          reg_access(0, ADDRESS_ACCEPTED, 32'h0, value, error, completed);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (i + 1) @(negedge clk_reg);
          reg_reset_pulse();
        end
      join
      wait (rst_reg_n === 1'b1);
    end
    wait_drained(4000);
    check_counters();
  endtask

  task automatic run_reset_both();
    int rounds = 4;
    real core_minimum;
    real register_minimum;
    logic [31:0] value;
    bit error;
    bit completed;

    // the resets below at the minimum lengths and 0.1 ns, the core's covering 8 clk_core and 4 clk_reg cycles
    core_minimum = (8.0 * core_period > 4.0 * reg_period) ? 8.0 * core_period : 4.0 * reg_period + 0.1;
    register_minimum = (4.0 * reg_period > 4.0 * core_period) ? 4.0 * reg_period + 0.1 : 4.0 * core_period;
    power_up();
    load_scales(4);
    load_entry(0, reference::row_major_entry());
    configure(ORDER_INTERLEAVED, 2, 0, 0, 64, 8, 0, 1, 0, 0);
    enable_block();
    ready_percent = 100;
    send_frame(1);
    wait_drained(2000);
    check_counters();

    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        configure(ORDER_INTERLEAVED, 2, 0, 0, 64, 8, 0, 1, 0, 0);
        expect_register(ADDRESS_STATUS, 32'h1, "STATUS after both resets");
        enable_block();
      end
      ready_percent = 50;
      valid_percent = 90;
      send_frame(1);
      wait_core(120 + 37 * round);

      // together, overlapping either way, and apart
      fork
        begin
          #(core_period * 0.3 + 0.11 * round);
          if (round == 1) #(core_period * 3);
          rst_core_n = 1'b0;
          #(core_minimum);
          rst_core_n = 1'b1;
        end
        begin
          #(core_period * 0.3);
          if (round == 2) #(core_period * 5);
          if (round == 3) #(core_period * 12);
          rst_reg_n = 1'b0;
          #(register_minimum);
          rst_reg_n = 1'b1;
        end
      join
      flush_source = 1;
      reg_access(0, ADDRESS_SCALE + 16'd1, 32'h0, value, error, completed);
      if (!completed || error !== 1'b0 || value !== {8'd0, shadow_scale[1]}) begin
        fail($sformatf("access in the first cycle after both resets: completed %b error %b data %h", completed, error, value));
      end
      wait_core(10);
      restart_traffic(2);
    end
    configure(ORDER_INTERLEAVED, 2, 0, 1, 64, 8, 0, 1, 0, 0);
    enable_block();
    ready_percent = 100;
    send_frame(1);
    wait_drained(2000);
    check_counters();

    // both resets, the register port released first and an enable raised in its
    // first cycle, then the core released one clk_reg cycle and 0 to 5 clk_core
    // cycles after the request, so that the request meets the core's first cycle
    // out of reset or arrives just after it
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          @(negedge clk_reg);
          rst_core_n = 1'b0;
          rst_reg_n = 1'b0;
          #(register_minimum);
          rst_reg_n = 1'b1;
          wait (reg_req === 1'b1);
          @(negedge clk_reg);
          wait_core(offset);
          #(core_period * 0.3);
          rst_core_n = 1'b1;
        end
        begin
          wait (rst_reg_n === 1'b0);
          wait (rst_reg_n === 1'b1);
          reg_access(1, ADDRESS_CONTROL, 32'h1, value, error, completed);
        end
      join
      finish_write(ADDRESS_CONTROL, 32'h1, EMPTY_ENABLE_REFUSED, error, completed);
      check_enable(EMPTY_ENABLE_REFUSED, $sformatf("an enable raised after both resets, the core released %0d cycles later", offset));
      clear_enable(EMPTY_ENABLE_REFUSED, "an enable raised after both resets");
    end
  endtask

  task automatic run_quantizer();
    int formats = 2;
    logic [15:0] values [$];
    logic [15:0] scales [16];
    logic [7:0] zeros [16];
    stream_beat_t beat;
    power_up();
    reg_period = 1.3;
    load_entry(0, reference::row_major_entry());
    values = '{16'h4416, 16'hC416, 16'h4020, 16'h4060, 16'hC020, 16'h3F00, 16'hBF00, 16'h4188, 16'h4190,
               16'h3B80, 16'h3A80, 16'hBA80, 16'h3AC0, 16'hB980, 16'h3B00, 16'h7F80, 16'hFF80, 16'h7FC0,
               16'hFFC1, 16'h0001, 16'h8040, 16'h8000, 16'h0000, 16'h7F7F, 16'hFF7F, 16'h43E0, 16'h43E8,
               16'h43F0, 16'h42FF, 16'hC301, 16'h4480, 16'h447F, 16'h3F80, 16'hBF80, 16'h3FC0, 16'h4008,
               16'h3F84, 16'hBF84, 16'h4184};
    // channel 2 squares 33/32 to 1089/1024, one bit of 2^-10 above an E4M3 tie
    scales = '{16'h3F80, 16'h3F80, 16'h3F84, 16'h3F00, 16'h7F80, 16'h7FC0, 16'h0000, 16'h0005,
               16'hBF80, 16'h3A00, 16'h4000, 16'h4700, 16'h3F80, 16'hBF80, 16'h3C00, 16'h3F81};
    zeros = '{8'h80, 8'h7F, 8'h00, 8'h00, 8'h00, 8'h05, 8'h03, 8'hF9,
              8'h80, 8'h00, 8'hFE, 8'h00, 8'h01, 8'h7F, 8'h11, 8'hFF};
    for (int k = 0; k < channel_count; k++) begin
      write_register(ADDRESS_SCALE + 16'(k), {8'd0, zeros[k], scales[k]}, 0);
    end
    ready_percent = 100;
    valid_percent = 100;
    for (int format = 0; format < formats; format++) begin
      if (format == 1) begin
        disable_block();
      end
      configure(ORDER_INTERLEAVED, 4, 0, format, 72, 1, 0, 1, 0, 0);
      enable_block();

      // every directed value meets every channel
      for (int n = 0; n < 36; n++) begin
        for (int i = 0; i < beat_bytes; i++) begin
          beat.data[16*i +: 16] = values[(n * 7 + i * 5 + (i / 16)) % values.size()];
        end
        beat.user = {n == 0, n == 0};
        source_queue.push_back(beat);
      end
      wait_drained(2000);
      check_counters();
    end

    // infinite and NaN scales on every lane
    // with four channels each lane meets one of them, and the samples include zeros, so infinity times zero
    // must give the NaN result in every lane rather than the zero point.
    disable_block();
    scales[0:3] = '{16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F80};
    zeros[0:3] = '{8'h05, 8'h80, 8'h11, 8'h03};
    for (int k = 0; k < 4; k++) begin
      write_register(ADDRESS_SCALE + 16'(k), {8'd0, zeros[k], scales[k]}, 0);
    end
    configure(ORDER_INTERLEAVED, 2, 0, 1, 72, 1, 0, 1, 0, 0);
    enable_block();
    for (int n = 0; n < 36; n++) begin
      for (int i = 0; i < beat_bytes; i++) begin
        beat.data[16*i +: 16] = values[(n * 7 + i * 5 + (i / 16)) % values.size()];
      end
      beat.user = {n == 0, n == 0};
      source_queue.push_back(beat);
    end
    wait_drained(2000);
    check_counters();

    // random scales, zero points and samples in both formats
    for (int format = 0; format < formats; format++) begin
      disable_block();
      for (int k = 0; k < channel_count; k++) begin
        write_register(ADDRESS_SCALE + 16'(k), {8'd0, 8'(random_source::next()), random_source::sample(10)}, 0);
      end
      configure(ORDER_INTERLEAVED, 4, 0, format, 32, 12, 0, 1, 0, 0);
      enable_block();
      send_frame(12);
      wait_drained(2000);
      check_counters();
    end

    // planar E4M3, where the plane's zero point travels with the beat
    disable_block();
    configure(ORDER_PLANAR, 2, 0, 1, 64, 3, 0, 1, 0, 0);
    enable_block();
    send_frame(12);
    wait_drained(2000);
    check_counters();

    // every lane squares 33/32 to 1089/1024, one bit of 2^-10 above an E4M3 tie
    disable_block();
    for (int k = 0; k < channel_count; k++) begin
      write_register(ADDRESS_SCALE + 16'(k), {8'd0, 8'd0, 16'h3F84}, 0);
    end
    configure(ORDER_INTERLEAVED, 4, 0, 1, 2, 1, 0, 1, 0, 0);
    enable_block();
    for (int i = 0; i < beat_bytes; i++) begin
      beat.data[16*i +: 16] = (i % 3 == 0) ? 16'hBF84 : 16'h3F84;
    end
    beat.user = 2'b11;
    source_queue.push_back(beat);
    wait_drained(2000);
    check_counters();

    // every lane adds 2^-10 to a zero point of 34, one bit above the E4M3 tie between 32 and 36
    disable_block();
    for (int k = 0; k < channel_count; k++) begin
      write_register(ADDRESS_SCALE + 16'(k), {8'd0, 8'd34, 16'h3D00}, 0);
    end
    configure(ORDER_INTERLEAVED, 4, 0, 1, 2, 1, 0, 1, 0, 0);
    enable_block();
    for (int i = 0; i < beat_bytes; i++) begin
      beat.data[16*i +: 16] = 16'h3D00;
    end
    beat.user = 2'b11;
    source_queue.push_back(beat);
    wait_drained(2000);
    check_counters();
  endtask

  task automatic run_control();
    logic [31:0] value;
    bit error;
    int unsigned stalls;
    power_up();
    reg_period = 2.5;
    load_scales(4);

    // enable after the power-up reset, before any GEOMETRY write
    enable_empty("an enable before any GEOMETRY write");

    // clear enable while the writer waits on unread rows
    configure_patch(4, 2, 0, 48, 48, 0);
    enable_block();
    valid_percent = 100;
    ready_percent = 0;
    send_frame(1);
    wait_core(400);
    write_register(ADDRESS_CONTROL, 32'h0, 0);
    wait_core(8);
    flush_source = 1;
    wait_core(4);
    read_register(ADDRESS_STATUS, value, error);
    if (value[0] !== 1'b0) begin
      fail("STATUS.idle set while accepted beats wait on unread rows");
    end
    write_register(ADDRESS_SCALE + 16'd3, 32'h0012_3456, 1);
    write_register(ADDRESS_GEOMETRY, 32'h0010_0010, 1);
    expect_register(ADDRESS_SCALE + 16'd3, {8'd0, shadow_scale[3]}, "SCALE after refused write");
    ready_percent = 100;
    wait_drained(4000);
    wait_idle();
    write_register(ADDRESS_SCALE + 16'd3, 32'h0012_3F80, 0);
    read_stalls(stalls);
    if (stalls == 0) begin
      fail("STALL_CYCLES still zero after the writer waited on unread rows");
    end
    check_counters();
    write_register(ADDRESS_STATUS, 32'h2, 0);

    // beats before the first frame start, an early frame start, beats after the frame
    enable_block();
    ready_percent = 70;
    valid_percent = 90;
    send_loose_beats(5);
    send_frame(1, 100);
    send_frame(1, 128);
    send_frame(1);
    send_loose_beats(3);
    wait_drained(4000);
    check_counters();
    write_register(ADDRESS_STATUS, 32'h18, 0);
    check_counters();

    // clear enable mid-frame with beats in flight and operand_ready toggling
    ready_percent = 50;
    send_frame(1);
    wait_core(150);
    write_register(ADDRESS_CONTROL, 32'h0, 0);
    wait_core(6);
    flush_source = 1;
    wait_drained(4000);
    wait_idle();
    check_counters();

    // a frame start while disabled opens nothing, and beats are dropped until
    // the next frame start after enable
    send_frame(1, 3);
    for (int waited = 0; waited < 60 && source_queue.size() != 0; waited++) begin
      @(negedge clk_core);
    end
    flush_source = 1;
    wait_core(4);
    enable_block();
    send_loose_beats(2);
    send_frame(1);
    wait_drained(4000);
    check_counters();
  endtask

  task automatic run_patches();
    int index;
    power_up();
    reg_period = 0.8;
    load_scales(4);
    reference_check = 1;
    index = 0;
    for (int patch_log2 = 1; patch_log2 <= 5; patch_log2++) begin
      for (int channels_log2 = 0; channels_log2 <= 2; channels_log2++) begin
        if (index > 0) begin
          disable_block();
        end
        configure_patch(patch_log2, channels_log2, index % 2, 32, 32, index % entries);
        enable_block();
        valid_percent = 70 + random_source::below(31);
        ready_percent = 60 + random_source::below(41);
        send_frame(1);
        wait_drained(6000);
        index++;
      end
    end
    check_counters();
  endtask

  // run selection
  initial begin
    int seed;
    real watchdog_ns;
    seed = 1;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_source::seed(seed);
    watchdog_ns = 100000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none
    model_self_test();
    case (test_name)
      "workload": run_workload();
      "planar": run_planar();
      "interleaved": run_interleaved();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "regport": run_regport();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_both": run_reset_both();
      "quantizer": run_quantizer();
      "control": run_control();
      "patches": run_patches();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d operand beats still expected at the end", expected_queue.size()));
    end
    $display("%0d reset pulses checked against their minimum lengths", reset_pulses);
    $display("%0d operand beats and %0d blocks checked, %0d beats accepted in %0d clk_core cycles", beats_seen, blocks_seen, accepted_seen, core_cycle);
    finish_run();
  end

endmodule
