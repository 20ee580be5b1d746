`timescale 1ns/1ps
package tr_bench_pkg;

  // STIMULUS GENERATOR
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] x;
    x = state ^ (state << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // OUTPUT SIGNATURE
  localparam logic [31:0] HASH_START = 32'h811C9DC5;

  function automatic logic [31:0] fold(input logic [31:0] hash, input logic [31:0] word);
    return (hash ^ word) * 32'h01000193;
  endfunction

  // One cycle of a lane's output: the valid always, the word only when valid.
  function automatic logic [31:0] fold_lane(input logic [31:0] hash, input logic valid, input logic [127:0] word);
    logic [31:0] h;
    h = fold(hash, {31'd0, valid} | 32'h5A00);
    if (valid) begin
      h = fold(h, word[31:0]);
      h = fold(h, word[63:32]);
      h = fold(h, word[95:64]);
      h = fold(h, word[127:96]);
    end
    return h;
  endfunction

  // BINS
  // a component plus five bits of noise, -16 to 15
  function automatic logic [10:0] noisy(input logic [10:0] value, input logic [4:0] noise);
    return value + {{6{1'b0}}, noise} - 11'd16;
  endfunction

endpackage
