// SEC-DED encoder

module edb_secded_encode
  import edb_pkg::*;
  import edb_secded_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [CHECK_BITS-1:0]   check
);

  // Form each check bit over its row
  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(payload & ROW_MASK[row][PAYLOAD_BITS-1:0]);
    end
  end

endmodule
