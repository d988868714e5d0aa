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

  localparam int WHOLE_BITS = LEVEL_BITS - FRACTION_BITS;

  logic signed [LEVEL_BITS-1:0] level;
  logic signed [LEVEL_BITS-1:0] ceiling;

  logic [FRACTION_BITS:0]       refill_fraction;
  logic [WHOLE_BITS-1:0]        refill_whole;
  logic [WHOLE_BITS-1:0]        refill_whole_carry;
  logic [FRACTION_BITS:0]       charge_fraction;
  logic [WHOLE_BITS-1:0]        charge_whole;
  logic [WHOLE_BITS-1:0]        charge_whole_carry;
  logic signed [LEVEL_BITS-1:0] refilled;
  logic signed [LEVEL_BITS-1:0] charged;

  logic signed [WHOLE_BITS:0]   level_whole;
  logic signed [WHOLE_BITS:0]   keep_whole;
  logic signed [WHOLE_BITS:0]   read_whole;
  logic                         keep_clipped;
  logic                         read_clipped;
  logic signed [LEVEL_BITS-1:0] level_kept;
  logic signed [LEVEL_BITS-1:0] level_read;

  // Refill, charge and clip in one cycle, since a port's slot can recur in the next one.
  // The sums are split at the binary point with both whole-part carries formed in parallel,
  // and the clip tests compare the old level with thresholds precomputed at the swap.
  assign ceiling = signed'({1'b0, limit, {FRACTION_BITS{1'b0}}});

  // Add the rate
  assign refill_fraction = {1'b0, level[FRACTION_BITS-1:0]} + {1'b0, rate[FRACTION_BITS-1:0]};
  assign refill_whole = level[LEVEL_BITS-1:FRACTION_BITS] + WHOLE_BITS'(rate[RATE_BITS-1:FRACTION_BITS]);
  assign refill_whole_carry = level[LEVEL_BITS-1:FRACTION_BITS] + WHOLE_BITS'(rate[RATE_BITS-1:FRACTION_BITS]) + 1'b1;
  assign refilled = {refill_fraction[FRACTION_BITS] ? refill_whole_carry : refill_whole, refill_fraction[FRACTION_BITS-1:0]};

  // Add the rate less one word per lane
  assign charge_fraction = {1'b0, level[FRACTION_BITS-1:0]} + {1'b0, charge[FRACTION_BITS-1:0]};
  assign charge_whole = level[LEVEL_BITS-1:FRACTION_BITS] + {{(WHOLE_BITS+FRACTION_BITS-RATE_BITS-1){charge[RATE_BITS]}}, charge[RATE_BITS:FRACTION_BITS]};
  assign charge_whole_carry = level[LEVEL_BITS-1:FRACTION_BITS] + {{(WHOLE_BITS+FRACTION_BITS-RATE_BITS-1){charge[RATE_BITS]}}, charge[RATE_BITS:FRACTION_BITS]} + 1'b1;
  assign charged = {charge_fraction[FRACTION_BITS] ? charge_whole_carry : charge_whole, charge_fraction[FRACTION_BITS-1:0]};

  // Compare whole and fraction parts separately
  assign level_whole = {level[LEVEL_BITS-1], level[LEVEL_BITS-1:FRACTION_BITS]};
  assign keep_whole = keep_threshold[LEVEL_BITS:FRACTION_BITS];
  assign read_whole = read_threshold[LEVEL_BITS:FRACTION_BITS];
  assign keep_clipped = (level_whole > keep_whole) || ((level_whole == keep_whole) && (level[FRACTION_BITS-1:0] > keep_threshold[FRACTION_BITS-1:0]));
  assign read_clipped = (level_whole > read_whole) || ((level_whole == read_whole) && (level[FRACTION_BITS-1:0] > read_threshold[FRACTION_BITS-1:0]));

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
