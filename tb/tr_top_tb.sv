`timescale 1ns/1ps
module tr_top_tb;
  import tr_bench_pkg::*;

  localparam int RUN_WORDS = 1 << 15;
  localparam int TABLE_WORDS = 8192;
  localparam int MAX_ERRORS = 10;
  localparam int LANES = 8;
  localparam int OFFERS = 64;
  localparam real HCLK_NS = 5.0;
  localparam real SCAN_NS = 10.0;

  // clk_smp event codes
  localparam logic [7:0] OP_VALID = 8'd1;
  localparam logic [7:0] OP_RESET = 8'd2;
  localparam logic [7:0] OP_LANE = 8'd3;
  localparam logic [7:0] OP_STREAM = 8'd4;
  localparam logic [7:0] OP_MAP = 8'd5;
  localparam logic [7:0] OP_REBASE = 8'd6;
  localparam logic [7:0] OP_SCAN = 8'd7;

  // AHB program codes
  localparam logic [7:0] AHB_WRITE = 8'd1;
  localparam logic [7:0] AHB_READ = 8'd2;
  localparam logic [7:0] AHB_UNTIL = 8'd3;
  localparam logic [7:0] AHB_RESET = 8'd4;
  localparam logic [7:0] AHB_DEADLINE = 8'd5;
  localparam logic [7:0] AHB_RANGE = 8'd6;
  localparam logic [7:0] AHB_UNSELECTED = 8'd7;
  localparam logic [7:0] AHB_ABORT = 8'd8;
  localparam logic [7:0] AHB_END = 8'd9;

  // expected AHB responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY = 2'd2;

  // PORTS
  logic          clk_smp = 1'b0;
  logic          hclk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic [1023:0] smp_in_data = '0;
  logic          smp_in_valid = 1'b0;
  logic [87:0]   bin_in_data = '0;
  logic          bin_in_valid = 1'b0;
  wire  [1023:0] smp_out_data;
  wire  [7:0]    smp_out_valid;
  logic [23:0]   bmap_data = '0;
  logic          bmap_valid = 1'b0;
  wire           bmap_ready;
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          hready_low = 1'b0;
  wire           ahb_hready;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;

  // The slave is alone on its bus, so its own ready closes every data phase.
  assign ahb_hready = ahb_hreadyout & ~hready_low;

  tr_top dut (
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .bin_in_data   (bin_in_data),
    .bin_in_valid  (bin_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .bmap_data     (bmap_data),
    .bmap_valid    (bmap_valid),
    .bmap_ready    (bmap_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk_smp       (clk_smp),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN DATA
  logic [127:0] run [0:RUN_WORDS-1];
  logic [31:0]  tables [0:TABLE_WORDS-1];
  string        test;
  real          period_ns;
  int           trace_lane = -1;

  int cycles;
  int cycle = 0;
  int check_from;
  int window;
  int event_count, event_base, event_next;
  int window_count, window_base;
  int ready_count, ready_base, ready_next;
  int other_count, other_base;
  int ahb_count, ahb_base;
  logic throughput;

  logic [63:0] sample_state;
  logic [63:0] noise_state;

  // CLOCKS
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  // hclk edges are kept clear of clk_smp edges
  initial begin
    #0.3;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // scan_clk runs only in scan mode, with its edges clear of both other clocks
  logic scan_clock_on = 1'b0;

  initial begin
    #0.25;
    forever begin
      #(SCAN_NS / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // In scan mode the slave runs on scan_clk, so the AHB master follows it there.
  wire bus_clock = scan_mode ? scan_clk : hclk;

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

  // BIN STREAM
  // Block n of the stream carries, for lane k, delay first + (n - origin) * rate / 2^16.
  logic [11:0]        lane_first [0:LANES-1];
  logic signed [31:0] lane_rate [0:LANES-1];
  logic [3:0]         lane_profile [0:LANES-1];
  int                 lane_origin [0:LANES-1];

  logic stream_on = 1'b0;
  int   stream_start;
  int   stream_blocks;
  int   stream_base = 0;

  function automatic logic [43:0] stream_bin(input int block, input int bin, input logic [63:0] noise);
    int          lane;
    int          j;
    logic [11:0] delay;
    logic [11:0] turn;
    logic [11:0] angle_x;
    logic [11:0] angle_y;
    logic [21:0] rot_x;
    logic [21:0] rot_y;
    logic [3:0]  profile;
    lane = bin / 12;
    j = bin % 12;
    profile = lane_profile[lane];
    delay = lane_first[lane] + 12'(((longint'(block - lane_origin[lane]) * longint'(lane_rate[lane])) >>> 16));
    turn = (j < 6) ? delay : 12'd0;
    angle_x = tables[4096 + (j % 6)][11:0] + turn + tables[4112 + 12 * profile + j][11:0];
    angle_y = tables[4102 + (j % 6)][11:0] + turn + tables[4112 + 12 * profile + j][11:0];
    rot_x = tables[angle_x][21:0];
    rot_y = tables[angle_y][21:0];
    return {noisy(rot_y[21:11], noise[28:24]), noisy(rot_y[10:0], noise[20:16]),
            noisy(rot_x[21:11], noise[12:8]), noisy(rot_x[10:0], noise[4:0])};
  endfunction

  task automatic drive_bins(input int t);
    int offset;
    int beat;
    int block;
    bin_in_valid = 1'b0;
    bin_in_data = '0;
    if (!stream_on)
      return;
    offset = t - stream_start;
    block = offset / 64;
    beat = offset % 64;
    if (stream_blocks > 0 && block >= stream_blocks) begin
      stream_on = 1'b0;
      stream_base = stream_base + stream_blocks;
      return;
    end
    if (beat < 48) begin
      bin_in_valid = 1'b1;
      noise_state = xorshift(noise_state);
      bin_in_data[43:0] = stream_bin(stream_base + block, 2 * beat, noise_state);
      noise_state = xorshift(noise_state);
      bin_in_data[87:44] = stream_bin(stream_base + block, 2 * beat + 1, noise_state);
    end
  endtask

  // BURST MAP
  logic [23:0] offers [0:OFFERS-1];
  int          offer_head = 0;
  int          offer_tail = 0;
  logic        ready_seen = 1'b0;

  // RESTART OVER AHB
  // The restart reaches the core after a handshake of unknown length. The first fall of bmap_ready
  // in the window marks it, and the run's time is then shifted to match the model's. No event falls
  // in the window, and both stimulus generators are reseeded inside the reset that follows.
  int   rebase_from = -1;
  int   rebase_to = -1;
  int   rebase_fall = -1;
  int   rebase_resume = -1;
  int   shift = 0;
  logic rebased = 1'b0;

  function automatic logic suspended(input int now);
    return rebase_from >= 0 && now >= rebase_from && (!rebased || now < rebase_resume);
  endfunction

  // SCAN MODE
  // Outputs are not compared from the start of scan mode until the cycle given with it, after the resets that
  // follow. The burst map offers left at its end are dropped.
  int quiet_from = -1;
  int quiet_to = -1;

  function automatic logic quiet(input int now);
    return quiet_from >= 0 && now >= quiet_from && now < quiet_to;
  endfunction

  // INPUTS
  task automatic drive(input int t);
    logic [127:0] entry;
    int           lane;
    if (rebased && t == rebase_fall + 4) begin
      sample_state = xorshift(run[1][127:64] ^ 64'h5EED);
      noise_state = xorshift(run[1][63:0] ^ 64'h5EED);
    end
    while (event_next < event_count && int'(run[event_base + event_next][127:96]) == t) begin
      entry = run[event_base + event_next];
      case (entry[95:88])
        OP_VALID: smp_in_valid = entry[64];
        OP_RESET: rst_n = entry[64];
        OP_LANE: begin
          lane = int'(entry[66:64]);
          lane_profile[lane] = entry[71:68];
          lane_first[lane] = entry[59:48];
          lane_origin[lane] = int'(entry[47:32]);
          lane_rate[lane] = entry[31:0];
        end
        OP_STREAM: begin
          stream_on = 1'b1;
          stream_start = t;
          stream_blocks = int'(entry[87:64]);
        end
        OP_MAP: begin
          offers[offer_tail % OFFERS] = entry[23:0];
          offer_tail = offer_tail + 1;
        end
        OP_REBASE: begin
          rebase_from = t;
          rebase_resume = int'(entry[87:64]);
          rebase_to = int'(entry[63:32]);
          rebase_fall = int'(entry[31:0]);
        end
        OP_SCAN: begin
          // scan_en stays low: on the netlists the chains would shift the bus logic, and the transfers in scan
          // mode serve only to drive the SRAMs' selects
          scan_mode = entry[64];
          scan_clock_on = entry[64];
          if (entry[64]) begin
            quiet_from = t;
            quiet_to = int'(entry[31:0]);
          end else begin
            offer_head = offer_tail;
          end
        end
        default: fail($sformatf("cycle %0d: unknown event %0d", t, entry[95:88]));
      endcase
      event_next = event_next + 1;
    end
    if (event_next < event_count && int'(run[event_base + event_next][127:96]) < t)
      fail($sformatf("event %0d is out of order", event_next));

    for (int k = 0; k < 16; k++) begin
      sample_state = xorshift(sample_state);
      smp_in_data[64 * k +: 64] = sample_state;
    end

    drive_bins(t);

    bmap_valid = offer_head != offer_tail;
    bmap_data = bmap_valid ? offers[offer_head % OFFERS] : '0;
  endtask

  // OUTPUT CHECKS
  logic        expect_ready;
  logic [31:0] hash [0:LANES-1];
  int          window_words [0:LANES-1];
  longint      lane_words [0:LANES-1];
  longint      input_words = 0;
  int          choice [0:255];

  task automatic check_window(input int t);
    int           index;
    logic [127:0] counts;
    logic [127:0] other;
    logic [31:0]  wanted;
    logic [31:0]  second;
    int           group;
    index = t / window;
    if (index >= window_count) begin
      fail($sformatf("window %0d has no expected signature", index));
      return;
    end
    counts = run[window_base + 3 * index + 2];
    for (int k = 0; k < LANES; k++) begin
      wanted = run[window_base + 3 * index + k / 4][127 - 32 * (k % 4) -: 32];
      if (counts[k] == 1'b0) begin
        second = wanted;
        group = -1;
        if (counts[8 + k]) begin
          for (int a = 0; a < other_count; a++) begin
            other = run[other_base + a];
            if (int'(other[127:96]) == index && int'(other[95:64]) == k) begin
              second = other[31:0];
              group = int'(other[63:32]);
            end
          end
        end
        if (hash[k] === wanted && hash[k] !== second && group >= 0) begin
          if (choice[group] == 2)
            fail($sformatf("lane %0d, cycles %0d to %0d: old context after new ones in group %0d", k, index * window, t, group));
          choice[group] = 1;
        end else if (hash[k] === second && hash[k] !== wanted) begin
          if (choice[group] == 1)
            fail($sformatf("lane %0d, cycles %0d to %0d: new context after old ones in group %0d", k, index * window, t, group));
          choice[group] = 2;
        end else if (hash[k] !== wanted) begin
          fail($sformatf("lane %0d, cycles %0d to %0d: output signature %h with %0d valid words, expected %h with %0d",
                         k, index * window, t, hash[k], window_words[k], wanted, counts[64 + 8 * k +: 8]));
        end
      end
      hash[k] = HASH_START;
      window_words[k] = 0;
    end
  endtask

  // t is the run's time, cycle the simulator's
  task automatic check(input int t);
    if (trace_lane >= 0)
      $display("%0d %0d %b %h ready %b", t - shift, smp_out_valid[trace_lane], smp_out_valid[trace_lane],
               smp_out_data[128 * trace_lane +: 128], bmap_ready);
    if (smp_in_valid === 1'b1)
      input_words = input_words + 1;
    for (int k = 0; k < LANES; k++)
      if (smp_out_valid[k] === 1'b1)
        lane_words[k] = lane_words[k] + 1;

    if (!rebased && rebase_from >= 0 && t >= rebase_from) begin
      if (bmap_ready === 1'b0 && ready_seen === 1'b1) begin
        shift = t - rebase_fall;
        rebased = 1'b1;
        $display("cycle %0d: restart seen, %0d cycles after the model's", cycle, shift);
      end else if (t > rebase_to) begin
        fail($sformatf("cycle %0d: no restart seen since cycle %0d", cycle, rebase_from));
        rebased = 1'b1;
      end
    end

    if (t < check_from)
      return;
    if (suspended(t - shift) || quiet(t - shift)) begin
      for (int k = 0; k < LANES; k++) begin
        hash[k] = HASH_START;
        window_words[k] = 0;
      end
      return;
    end
    t = t - shift;

    while (ready_next < ready_count && int'(run[ready_base + ready_next][127:96]) <= t) begin
      expect_ready = run[ready_base + ready_next][0];
      ready_next = ready_next + 1;
    end
    if (bmap_ready !== expect_ready)
      fail($sformatf("cycle %0d: bmap_ready %b, expected %b", t, bmap_ready, expect_ready));

    for (int k = 0; k < LANES; k++) begin
      hash[k] = fold_lane(hash[k], smp_out_valid[k], smp_out_data[128 * k +: 128]);
      if (smp_out_valid[k] === 1'b1)
        window_words[k] = window_words[k] + 1;
    end
    if ((t + 1) % window == 0 || t == cycles - 1)
      check_window(t);
  endtask

  // AHB MASTER
  logic ahb_done = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic ahb_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  // hresetn low over reset_cycles hclk edges, from just after an edge
  task automatic hreset_cut(input logic [31:0] address, input int reset_cycles);
    hresetn = 1'b0;
    repeat (reset_cycles) begin
      @(posedge bus_clock);
      #1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("AHB %h: ready %b response %b after an edge with hresetn low",
                       address, ahb_hreadyout, ahb_hresp));
    end
    hresetn = 1'b1;
  endtask

  // One transfer: address phase, then the data phase until the slave is ready. hresetn can cut the data phase
  // after abort_after wait states, or with cut_at_once before its first edge. A transfer whose address phase
  // went with the last data phase is addressed, and next = {valid, write, address} puts the following one there.
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int abort_after, input int reset_cycles,
                              input logic cut_at_once, input logic addressed, input logic [33:0] next,
                              output logic [31:0] rdata, output logic error);
    int   waited;
    logic previous_error;
    if (!addressed) begin
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = size;
      @(posedge bus_clock);
      #1;
    end
    ahb_idle();
    ahb_hsize = 3'd2;
    if (next[33]) begin
      ahb_hsel = 1'b1;
      ahb_haddr = next[31:0];
      ahb_htrans = 2'b10;
      ahb_hwrite = next[32];
    end
    ahb_hwdata = write ? data : 32'h0;
    waited = 0;
    previous_error = 1'b0;
    rdata = '0;
    error = 1'b0;
    if (cut_at_once)
      hreset_cut(address, reset_cycles);
    else forever begin
      @(posedge bus_clock);
      if (abort_after >= 0 && waited == abort_after) begin
        #1;
        ahb_hwdata = '0;
        hreset_cut(address, reset_cycles);
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        error = ahb_hresp;
        if (ahb_hresp === 1'b1 && !previous_error)
          fail($sformatf("AHB %h: ERROR without its first cycle", address));
        break;
      end
      previous_error = ahb_hresp === 1'b1;
      waited = waited + 1;
      if (waited > 400) begin
        fail($sformatf("AHB %h: no response after %0d cycles", address, waited));
        break;
      end
    end
    #1;
    ahb_idle();
    ahb_hwdata = '0;
  endtask

  task automatic ahb_check(input int index, input logic [127:0] entry, input logic [31:0] rdata, input logic error);
    logic [1:0] expect_resp;
    expect_resp = entry[97:96];
    if (expect_resp == RESP_OKAY && error !== 1'b0)
      fail($sformatf("AHB step %0d at %h: ERROR, expected OKAY", index, entry[95:64]));
    else if (expect_resp == RESP_ERROR && error !== 1'b1)
      fail($sformatf("AHB step %0d at %h: OKAY, expected ERROR", index, entry[95:64]));
  endtask

  task automatic ahb_program;
    logic [127:0] entry;
    logic [127:0] after;
    logic [33:0]  next;
    logic [31:0]  rdata;
    logic         error;
    ahb_idle();
    @(posedge bus_clock);
    #1;
    for (int index = 0; index < ahb_count; index++) begin
      entry = run[ahb_base + index];
      // a write or read flagged in bit 103 takes its address phase in the last data cycle of this one
      after = (index + 1 < ahb_count) ? run[ahb_base + index + 1] : '0;
      next = '0;
      if ((after[127:120] == AHB_WRITE || after[127:120] == AHB_READ) && after[103])
        next = {1'b1, after[127:120] == AHB_WRITE, after[95:64]};
      case (entry[127:120])
        AHB_WRITE: begin
          ahb_transfer(1'b1, entry[95:64], entry[63:32], entry[102:100], -1, 0, 1'b0, entry[103], next, rdata, error);
          ahb_check(index, entry, rdata, error);
        end
        AHB_READ: begin
          ahb_transfer(1'b0, entry[95:64], 32'h0, entry[102:100], -1, 0, 1'b0, entry[103], next, rdata, error);
          ahb_check(index, entry, rdata, error);
          if (error === 1'b0 && (rdata & entry[31:0]) !== (entry[63:32] & entry[31:0]))
            fail($sformatf("AHB step %0d: %h reads %h, expected %h under mask %h",
                           index, entry[95:64], rdata, entry[63:32], entry[31:0]));
        end
        AHB_RANGE: begin
          ahb_transfer(1'b0, entry[95:64], 32'h0, 3'd2, -1, 0, 1'b0, 1'b0, '0, rdata, error);
          ahb_check(index, entry, rdata, error);
          if (error === 1'b0 && (rdata < entry[63:32] || rdata > entry[31:0]))
            fail($sformatf("AHB step %0d: %h reads %0d, expected %0d to %0d",
                           index, entry[95:64], rdata, entry[63:32], entry[31:0]));
        end
        AHB_UNTIL: begin
          while (cycle - shift < int'(entry[95:64]))
            @(posedge bus_clock);
          #1;
        end
        AHB_DEADLINE: begin
          if (cycle - shift > int'(entry[95:64]))
            fail($sformatf("AHB step %0d: reached at cycle %0d, after its deadline %0d", index, cycle - shift, entry[95:64]));
        end
        AHB_RESET: begin
          hresetn = 1'b0;
          repeat (int'(entry[95:64])) @(posedge bus_clock);
          #1;
          hresetn = 1'b1;
        end
        AHB_ABORT: begin
          ahb_transfer(entry[98], entry[95:64], entry[63:32], 3'd2, int'(entry[119:112]), int'(entry[111:104]),
                       entry[99], 1'b0, '0, rdata, error);
        end
        AHB_UNSELECTED: begin
          // a write offered with hsel low, hready low or as IDLE must be ignored
          ahb_hsel = entry[98];
          hready_low = entry[99];
          ahb_haddr = entry[95:64];
          ahb_htrans = entry[100] ? 2'b00 : 2'b10;
          ahb_hwrite = 1'b1;
          @(posedge bus_clock);
          #1;
          ahb_idle();
          ahb_hwdata = entry[63:32];
          hready_low = 1'b0;
          @(posedge bus_clock);
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("AHB step %0d: ready %b response %b after an ignored transfer", index, ahb_hreadyout, ahb_hresp));
          #1;
          ahb_hwdata = '0;
        end
        AHB_END: ;
        default: fail($sformatf("AHB step %0d: unknown code %0d", index, entry[127:120]));
      endcase
    end
    ahb_done = 1'b1;
  endtask

  // MAIN
  initial begin
    logic [127:0] word;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("trace=%d", trace_lane))
      trace_lane = -1;
    $readmemh("tests/cases/tables.mem", tables);
    $readmemh({"tests/cases/top/", test, ".mem"}, run);

    word = run[0];
    if (word[127:96] !== 32'h54525431) begin
      $display("BENCH FAIL tests/cases/top/%s.mem is not a top run", test);
      $finish;
    end
    cycles = int'(word[95:64]);
    check_from = int'(word[63:32]);
    window = int'(word[31:0]);
    sample_state = run[1][127:64];
    noise_state = run[1][63:0];
    {event_count, event_base, window_count, window_base} = run[2];
    {ready_count, ready_base, other_count, other_base} = run[3];
    {ahb_count, ahb_base} = run[4][127:64];
    expect_ready = run[4][32];
    throughput = run[4][0];
    event_next = 0;
    ready_next = 0;
    for (int k = 0; k < LANES; k++) begin
      hash[k] = HASH_START;
      window_words[k] = 0;
      lane_words[k] = 0;
      lane_first[k] = '0;
      lane_rate[k] = '0;
      lane_profile[k] = '0;
      lane_origin[k] = 0;
    end
    for (int g = 0; g < 256; g++)
      choice[g] = 0;

    fork
      ahb_program();
    join_none

    drive(0);
    while (cycle - shift < cycles) begin
      @(posedge clk_smp);
      if (bmap_valid && ready_seen)
        offer_head = offer_head + 1;
      @(negedge clk_smp);
      check(cycle);
      ready_seen = bmap_ready;
      cycle = cycle + 1;
      if (cycle - shift < cycles)
        drive(cycle - shift);
    end

    if (!ahb_done)
      fail("the AHB program did not finish");
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

  // SUMMARY
  task automatic summary;
    longint total;
    int     old_bursts;
    int     new_bursts;
    total = 0;
    old_bursts = 0;
    new_bursts = 0;
    for (int g = 0; g < 256; g++) begin
      old_bursts = old_bursts + (choice[g] == 2);
      new_bursts = new_bursts + (choice[g] == 1);
    end
    if (other_count > 0)
      $display("context race: %0d bursts saw the old coefficients, %0d the new", old_bursts, new_bursts);
    for (int k = 0; k < LANES; k++) begin
      total = total + lane_words[k];
      $display("lane %0d: %0d valid output words", k, lane_words[k]);
    end
    $display("%0d cycles, %0d with smp_in_valid high, %0d valid lane words", cycle, input_words, total);
    if (throughput && input_words > 0)
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * total / input_words);
  endtask

  // WATCHDOG
  initial begin
    #1;
    wait (cycles > 0);
    #((cycles + 4000) * period_ns);
    $display("BENCH FAIL watchdog at cycle %0d of %0d", cycle, cycles);
    $finish;
  end

endmodule
