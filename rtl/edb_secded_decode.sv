// SEC-DED decoder

module edb_secded_decode
  import edb_pkg::*;
  import edb_secded_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]   entry,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic                    corrected,
  output logic                    uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [ENTRY_BITS-1:0] error;

  // Form the syndrome
  always_comb begin
    for (int row = 0; row < CHECK_BITS; row++) begin
      syndrome[row] = ^(entry & ROW_MASK[row]);
    end
  end

  // Locate a single flipped bit
  always_comb begin
    for (int position = 0; position < ENTRY_BITS; position++) begin
      error[position] = syndrome == COLUMN[position];
    end
  end

  // Correct the payload
  assign payload = entry[PAYLOAD_BITS-1:0] ^ error[PAYLOAD_BITS-1:0];

  // Flag a syndrome that matches no column, which includes every double error
  assign corrected = |error;
  assign uncorrectable = |syndrome && !corrected;

endmodule
