// Port token bucket

module edb_top_bucket
  import edb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [RATE_BITS-1:0]          rate,
  input  logic signed [RATE_BITS:0]     charge,
  input  logic [BURST_BITS-1:0]         limit,
  input  logic signed [LEVEL_BITS:0]    keep_threshold,
  input  logic signed [LEVEL_BITS:0]    read_threshold,
  input  logic                          read,
  output logic                          negative
);

  logic signed [LEVEL_BITS-1:0] level;
  logic signed [LEVEL_BITS-1:0] ceiling;

  logic signed [LEVEL_BITS-1:0] refilled;
  logic signed [LEVEL_BITS-1:0] charged;

  logic [LEVEL_BITS:0]          level_offset;
  logic [LEVEL_BITS:0]          keep_offset;
  logic [LEVEL_BITS:0]          read_offset;
  logic                         keep_clipped;
  logic                         read_clipped;
  logic signed [LEVEL_BITS-1:0] level_kept;
  logic signed [LEVEL_BITS-1:0] level_read;

  // Unsigned a > b as a tree of bit-pair merges, because a ripple compare does not fit the loop
  function automatic logic greater(input logic [LEVEL_BITS:0] a, input logic [LEVEL_BITS:0] b);
    logic [31:0] above;
    logic [31:0] equal;
    above = {{(31 - LEVEL_BITS){1'b0}}, a & ~b};
    equal = {{(31 - LEVEL_BITS){1'b1}}, ~(a ^ b)};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        above[i] = above[i + span] || (equal[i + span] && above[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return above[0];
  endfunction

  // Add in a parallel-prefix tree, for the same reason
  function automatic logic [LEVEL_BITS-1:0] sum(input logic [LEVEL_BITS-1:0] a, input logic [LEVEL_BITS-1:0] b);
    logic [LEVEL_BITS-1:0] generate_bits;
    logic [LEVEL_BITS-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < LEVEL_BITS; span = span * 2) begin
      for (int i = LEVEL_BITS - 1; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - span];
      end
    end
    return a ^ b ^ {generate_bits[LEVEL_BITS-2:0], 1'b0};
  endfunction

  // Refill, charge and clip in one cycle, since a port's slot can recur in the next one.
  // The clip tests compare the old level with thresholds precomputed at the swap, beside the sums.
  assign ceiling = signed'({1'b0, limit, {FRACTION_BITS{1'b0}}});

  // Add the rate, or the rate less one word per lane
  assign refilled = sum(level, LEVEL_BITS'(rate));
  assign charged = sum(level, {{(LEVEL_BITS-RATE_BITS-1){charge[RATE_BITS]}}, charge});

  // Compare the signed level with both thresholds in a tree, with the sign bits inverted
  assign level_offset = {~level[LEVEL_BITS-1], level};
  assign keep_offset = {~keep_threshold[LEVEL_BITS], keep_threshold[LEVEL_BITS-1:0]};
  assign read_offset = {~read_threshold[LEVEL_BITS], read_threshold[LEVEL_BITS-1:0]};
  assign keep_clipped = greater(level_offset, keep_offset);
  assign read_clipped = greater(level_offset, read_offset);

  assign level_kept = keep_clipped ? ceiling : refilled;
  assign level_read = read_clipped ? ceiling : charged;

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else begin
      level <= read ? level_read : level_kept;
    end
  end

  assign negative = level[LEVEL_BITS-1];

endmodule
