// Injection position decoder

module edb_lane_position_decode
  import edb_pkg::*;
(
  input  logic                  enable,
  input  logic [7:0]            position,
  output logic [ENTRY_BITS-1:0] mask
);

  logic [15:0] low;
  logic [ENTRY_BITS/16-1:0] high;

  // Predecode each half of the position
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      low[value] = position[3:0] == 4'(value);
    end
    for (int value = 0; value < ENTRY_BITS / 16; value++) begin
      high[value] = enable && position[7:4] == 4'(value);
    end
  end

  // Combine into one bit per entry position
  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
      mask[bit_index] = high[bit_index / 16] && low[bit_index % 16];
    end
  end

endmodule
