`timescale 1ns/1ps
module tr_lane_tb;
  import tr_bench_pkg::*;

  localparam int RUN_WORDS = 1 << 16;
  localparam int TABLE_WORDS = 8192;
  localparam int MAX_ERRORS = 10;

  // event codes
  localparam logic [7:0] OP_VALID = 8'd1;
  localparam logic [7:0] OP_RESET = 8'd2;
  localparam logic [7:0] OP_DIV_START = 8'd3;
  localparam logic [7:0] OP_BURST_START = 8'd4;
  localparam logic [7:0] OP_BURST_END = 8'd5;
  localparam logic [7:0] OP_CONTEXT = 8'd6;
  localparam logic [7:0] OP_BINS = 8'd7;
  localparam logic [7:0] OP_RAMP = 8'd8;
  localparam logic [7:0] OP_SCAN = 8'd9;
  localparam logic [7:0] OP_COUNT = 8'd10;
  localparam int SCANS = 4;

  // PORTS
  logic         clk_smp = 1'b0;
  logic [127:0] smp_in_data = '0;
  logic         smp_in_valid = 1'b0;
  logic [45:0]  bin_data = '0;
  logic         bin_valid = 1'b0;
  logic [63:0]  ctx_data = '0;
  logic         ctx_valid = 1'b0;
  logic [2:0]   ctx_index = '0;
  logic         burst_start = 1'b0;
  logic         burst_end = 1'b0;
  logic         div_start = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire  [63:0]  state_data;
  wire          state_valid;
  wire  [1:0]   div_phase;
  wire  [3:0]   status;
  wire          smp_out_valid;
  wire  [127:0] smp_out_data;

  tr_lane dut (
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .bin_data      (bin_data),
    .bin_valid     (bin_valid),
    .ctx_data      (ctx_data),
    .ctx_valid     (ctx_valid),
    .ctx_index     (ctx_index),
    .burst_start   (burst_start),
    .burst_end     (burst_end),
    .div_start     (div_start),
    .rst_n         (rst_n),
    .clk_smp       (clk_smp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .state_data    (state_data),
    .state_valid   (state_valid),
    .div_phase     (div_phase),
    .status        (status),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data)
  );

  // RUN DATA
  logic [127:0] run [0:RUN_WORDS-1];
  logic [31:0]  tables [0:TABLE_WORDS-1];
  string        test;
  real          period_ns;

  int cycles;
  int check_from;
  int window;
  int div_latency;
  int event_count, event_base, event_next;
  int window_count, window_base;
  int valid_count, valid_base, valid_next;
  int status_count, status_base, status_next;
  int state_count, state_base, state_next;
  int probe_count, probe_base;
  int count_count, count_base;
  int word_count, word_base, word_next;

  logic [63:0] sample_state;
  logic [63:0] noise_state;
  logic        counting = 1'b0;    // every sample of a word carries its cycle number

  // CLOCK
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // DIVIDER PHASE
  // The count becomes 0 div_latency cycles after div_start; before the first start it is unknown.
  // It holds on every edge with scan_mode high.
  int  phase_zero = -1;
  int  pending_zero = -1;
  int  scan_first [0:SCANS-1];
  int  scan_end [0:SCANS-1];
  int  scan_count = 0;

  function automatic logic scanning(input int t);
    for (int k = 0; k < scan_count; k++)
      if (t >= scan_first[k] && t < scan_end[k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int phase_at(input int t);
    int zero;
    int held;
    int low;
    int high;
    zero = (pending_zero >= 0 && t >= pending_zero) ? pending_zero : phase_zero;
    if (zero < 0 || t < zero)
      return -1;
    held = 0;
    for (int k = 0; k < scan_count; k++) begin
      low = (scan_first[k] > zero + 1) ? scan_first[k] : zero + 1;
      high = (scan_end[k] - 1 < t) ? scan_end[k] - 1 : t;
      if (high >= low)
        held = held + high - low + 1;
    end
    return (t - zero - held) % 4;
  endfunction

  // BIN SOURCE
  logic        block_on = 1'b0;
  int          block_start;
  int          block_bins;
  int          block_spacing;
  logic [11:0] block_delay;
  logic [3:0]  block_profile;
  logic        block_untagged;
  logic [45:0] block_word;

  logic        ramp_on = 1'b0;
  int          ramp_next;
  int          ramp_index;
  int          ramp_blocks;
  int          ramp_period;
  int          ramp_spacing;
  logic [11:0] ramp_first;
  logic signed [31:0] ramp_rate;
  logic [3:0]  ramp_profile;

  function automatic logic [45:0] make_bin(input int index, input int count, input logic untagged,
                                           input logic [11:0] delay, input logic [3:0] profile,
                                           input logic [63:0] noise);
    int          j;
    logic [11:0] shift;
    logic [11:0] angle_x;
    logic [11:0] angle_y;
    logic [21:0] rot_x;
    logic [21:0] rot_y;
    logic        last;
    j = index % 12;
    shift = (j < 6) ? delay : 12'd0;
    angle_x = tables[4096 + (j % 6)][11:0] + shift + tables[4112 + 12 * profile + j][11:0];
    angle_y = tables[4102 + (j % 6)][11:0] + shift + tables[4112 + 12 * profile + j][11:0];
    rot_x = tables[angle_x][21:0];
    rot_y = tables[angle_y][21:0];
    last = (index == count - 1) && !untagged;
    return {last, j >= 6,
            noisy(rot_y[21:11], noise[28:24]), noisy(rot_y[10:0], noise[20:16]),
            noisy(rot_x[21:11], noise[12:8]), noisy(rot_x[10:0], noise[4:0])};
  endfunction

  task automatic open_block(input int t, input logic [11:0] delay, input logic [3:0] profile,
                            input int count, input int spacing, input logic untagged);
    int phase;
    if (block_on)
      fail($sformatf("cycle %0d: a bin block starts while another is sent", t));
    phase = phase_at(t - 1);
    if (!scanning(t) && phase != 0 && phase != 2)
      fail($sformatf("cycle %0d: bins would not start at a clk_det edge (phase %0d)", t, phase));
    block_on = 1'b1;
    block_start = t;
    block_delay = delay;
    block_profile = profile;
    block_bins = count;
    block_spacing = spacing;
    block_untagged = untagged;
  endtask

  task automatic drive_bins(input int t);
    int offset;
    int index;
    if (ramp_on && t == ramp_next) begin
      open_block(t, ramp_first + 12'(((longint'(ramp_index) * longint'(ramp_rate)) >>> 16)),
                 ramp_profile, 12, ramp_spacing, 1'b0);
      ramp_index = ramp_index + 1;
      ramp_next = ramp_next + ramp_period;
      if (ramp_index == ramp_blocks)
        ramp_on = 1'b0;
    end
    bin_valid = 1'b0;
    bin_data = '0;
    if (block_on) begin
      offset = t - block_start;
      index = offset / (2 * block_spacing);
      if (index >= block_bins) begin
        block_on = 1'b0;
      end else if (offset % (2 * block_spacing) < 2) begin
        if (offset % (2 * block_spacing) == 0) begin
          noise_state = xorshift(noise_state);
          block_word = make_bin(index, block_bins, block_untagged, block_delay, block_profile, noise_state);
        end
        bin_valid = 1'b1;
        bin_data = block_word;
      end
      if (offset == 2 * block_spacing * (block_bins - 1) + 1)
        block_on = 1'b0;
    end
  endtask

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("error: %s", text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // INPUTS
  task automatic drive(input int t);
    logic [127:0] entry;
    div_start = 1'b0;
    burst_start = 1'b0;
    burst_end = 1'b0;
    ctx_valid = 1'b0;
    ctx_index = '0;
    ctx_data = '0;
    while (event_next < event_count && run[event_base + event_next][127:96] == 32'(t)) begin
      entry = run[event_base + event_next];
      case (entry[95:88])
        OP_VALID: smp_in_valid = entry[64];
        OP_RESET: rst_n = entry[64];
        OP_COUNT: counting = entry[64];
        OP_DIV_START: begin
          div_start = 1'b1;
          if (pending_zero >= 0)
            phase_zero = pending_zero;
          pending_zero = t + div_latency;
        end
        OP_BURST_START: burst_start = 1'b1;
        OP_BURST_END: burst_end = 1'b1;
        OP_CONTEXT: begin
          ctx_valid = 1'b1;
          ctx_index = entry[66:64];
          ctx_data = entry[63:0];
        end
        OP_SCAN: begin
          scan_mode = entry[64];
          if (entry[64]) begin
            if (scan_count == SCANS)
              fail($sformatf("cycle %0d: more than %0d scan windows", t, SCANS));
            else begin
              scan_first[scan_count] = t;
              scan_end[scan_count] = cycles;
              scan_count = scan_count + 1;
            end
          end else if (scan_count > 0) begin
            scan_end[scan_count - 1] = t;
          end
        end
        OP_BINS: open_block(t, entry[75:64], entry[79:76], int'(entry[83:80]), int'(entry[87:84]), entry[0]);
        OP_RAMP: begin
          ramp_on = 1'b1;
          ramp_next = t;
          ramp_index = 0;
          ramp_profile = entry[67:64];
          ramp_spacing = int'(entry[71:68]);
          ramp_period = int'(entry[87:72]);
          ramp_first = entry[59:48];
          ramp_blocks = int'(entry[47:32]);
          ramp_rate = entry[31:0];
        end
        default: fail($sformatf("cycle %0d: unknown event %0d", t, entry[95:88]));
      endcase
      event_next = event_next + 1;
    end
    if (event_next < event_count && run[event_base + event_next][127:96] < 32'(t))
      fail($sformatf("event %0d is out of order", event_next));

    sample_state = xorshift(sample_state);
    smp_in_data[63:0] = sample_state;
    sample_state = xorshift(sample_state);
    smp_in_data[127:64] = sample_state;
    if (counting)
      smp_in_data = {16{t[7:0]}};

    drive_bins(t);
  endtask

  // OUTPUT CHECKS
  logic        expect_valid;
  logic [3:0]  expect_status;
  logic [31:0] hash = HASH_START;
  int          window_words = 0;
  longint      valid_words = 0;

  // latency probes
  int          probe_index = 0;
  int          probe_seen = -1;
  int          longest = -1;

  // burst sample counts
  int          count_words [0:7];

  task automatic check_window(input int t);
    int          index;
    logic [127:0] entry;
    index = t / window;
    if (index >= window_count) begin
      fail($sformatf("window %0d has no expected signature", index));
    end else begin
      entry = run[window_base + index];
      if (entry[31:0] !== hash || entry[95:64] !== 32'(window_words))
        fail($sformatf("cycles %0d to %0d: output signature %h with %0d valid words, expected %h with %0d",
                       index * window, t, hash, window_words, entry[31:0], entry[95:64]));
    end
    hash = HASH_START;
    window_words = 0;
  endtask

  task automatic check_probe(input int t);
    logic [127:0] probe;
    int           first;
    int           words;
    int           offset;
    logic [127:0] previous;
    if (probe_index >= probe_count)
      return;
    probe = run[probe_base + probe_index];
    first = int'(probe[127:96]);
    words = int'(probe[31:0]);
    offset = t - first - 1;
    if (offset < 0)
      return;
    if (offset < words && probe_seen < 0 && smp_out_valid === 1'b1) begin
      previous = run[int'(probe[63:32]) + offset];
      if (smp_out_data !== previous) begin
        probe_seen = t - first;
        if (probe_seen > longest)
          longest = probe_seen;
        $display("probe %0d: last bin at cycle %0d, new phase at the output %0d cycles later", probe_index, first, probe_seen);
      end
    end
    if (offset == words - 1) begin
      if (probe_seen < 0)
        fail($sformatf("probe %0d: no output at a new phase within %0d cycles of the last bin at cycle %0d",
                       probe_index, words, first));
      else if (probe_seen != int'(probe[95:64]) - first)
        fail($sformatf("probe %0d: new phase after %0d cycles, the model gives %0d",
                       probe_index, probe_seen, int'(probe[95:64]) - first));
      probe_index = probe_index + 1;
      probe_seen = -1;
    end
  endtask

  task automatic check(input int t);
    logic [127:0] entry;
    int           phase;

    if (t < check_from)
      return;

    // expected levels
    while (valid_next < valid_count && int'(run[valid_base + valid_next][127:96]) <= t) begin
      expect_valid = run[valid_base + valid_next][0];
      valid_next = valid_next + 1;
    end
    while (status_next < status_count && int'(run[status_base + status_next][127:96]) <= t) begin
      expect_status = run[status_base + status_next][3:0];
      status_next = status_next + 1;
    end

    // samples out
    if (smp_out_valid !== expect_valid)
      fail($sformatf("cycle %0d: smp_out_valid %b, expected %b", t, smp_out_valid, expect_valid));
    hash = fold_lane(hash, smp_out_valid, smp_out_data);
    if (smp_out_valid === 1'b1) begin
      window_words = window_words + 1;
      valid_words = valid_words + 1;
      for (int k = 0; k < count_count; k++) begin
        entry = run[count_base + 2 * k];
        if (t >= int'(entry[127:96]) && t <= int'(entry[95:64]))
          count_words[k] = count_words[k] + 1;
      end
    end
    if ((t + 1) % window == 0 || t == cycles - 1)
      check_window(t);

    // control outputs
    if (status !== expect_status)
      fail($sformatf("cycle %0d: status %b, expected %b", t, status, expect_status));
    phase = phase_at(t);
    if (phase >= 0 && div_phase !== 2'(phase))
      fail($sformatf("cycle %0d: div_phase %0d, expected %0d", t, div_phase, phase));
    entry = (state_next < state_count) ? run[state_base + state_next] : '0;
    if (state_next < state_count && int'(entry[127:96]) == t) begin
      if (state_valid !== 1'b1)
        fail($sformatf("cycle %0d: no state_valid, expected state %h", t, entry[63:0]));
      else if (state_data !== entry[63:0])
        fail($sformatf("cycle %0d: state_data %h, expected %h", t, state_data, entry[63:0]));
      state_next = state_next + 1;
    end else if (state_valid !== 1'b0) begin
      fail($sformatf("cycle %0d: state_valid %b, none expected", t, state_valid));
    end

    check_probe(t);

    // whole words
    if (word_next < word_count && int'(run[word_base + 2 * word_next][127:96]) == t) begin
      entry = run[word_base + 2 * word_next + 1];
      if (smp_out_valid !== 1'b1 || smp_out_data !== entry)
        fail($sformatf("cycle %0d: output word %h with valid %b, expected %h", t, smp_out_data, smp_out_valid, entry));
      word_next = word_next + 1;
    end
  endtask

  // SUMMARY
  task automatic summary;
    logic [127:0] entry;
    logic [127:0] total;
    int           samples;
    for (int k = 0; k < count_count; k++) begin
      entry = run[count_base + 2 * k];
      total = run[count_base + 2 * k + 1];
      samples = 4 * count_words[k] - int'(entry[63:48]) - int'(entry[47:32]);
      $display("burst %0d: %0d input samples, %0d output samples", k, total[31:0], samples);
      if (samples != int'(entry[31:0]))
        fail($sformatf("burst %0d: %0d output samples, expected %0d", k, samples, entry[31:0]));
    end
    if (state_next != state_count)
      fail($sformatf("%0d of %0d state returns seen", state_next, state_count));
    if (probe_index != probe_count)
      fail($sformatf("%0d of %0d latency probes done", probe_index, probe_count));
    if (word_next != word_count)
      fail($sformatf("%0d of %0d output words compared", word_next, word_count));
    $display("%0d cycles, %0d valid output words", cycles, valid_words);
    if (probe_count > 0)
      $display("FIGURE loop_latency_ns %0.1f", longest * period_ns);
  endtask

  // MAIN
  int cycle = 0;

  initial begin
    logic [127:0] word;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    $readmemh("tests/cases/tables.mem", tables);
    $readmemh({"tests/cases/lane/", test, ".mem"}, run);

    word = run[0];
    if (word[127:96] !== 32'h54524C31) begin
      $display("BENCH FAIL tests/cases/lane/%s.mem is not a lane run", test);
      $finish;
    end
    cycles = int'(word[95:64]);
    check_from = int'(word[63:32]);
    window = int'(word[31:0]);
    sample_state = run[1][127:64];
    noise_state = run[1][63:0];
    {event_count, event_base, window_count, window_base} = run[2];
    {valid_count, valid_base, status_count, status_base} = run[3];
    {state_count, state_base, probe_count, probe_base} = run[4];
    {word_count, word_base, count_count, count_base} = run[5];
    div_latency = int'(run[6][127:96]);
    expect_valid = run[6][64];
    expect_status = run[6][35:32];
    event_next = 0;
    valid_next = 0;
    status_next = 0;
    state_next = 0;
    word_next = 0;
    for (int k = 0; k < 8; k++)
      count_words[k] = 0;

    drive(0);
    while (cycle < cycles) begin
      @(negedge clk_smp);
      check(cycle);
      cycle = cycle + 1;
      if (cycle < cycles)
        drive(cycle);
    end

    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (cycles > 0);
    #((cycles + 1000) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d of %0d", cycle, cycles);
    $finish;
  end

endmodule
