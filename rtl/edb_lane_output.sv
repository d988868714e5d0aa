// Lane decode and output register

module edb_lane_output
  import edb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  read_valid,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [MAC_BITS-1:0]   mac_word,
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable,
  output logic                  rd_filler
);

  logic [PAYLOAD_BITS-1:0] payload;
  logic                    corrected;
  logic                    uncorrectable;

  // Correct the word
  edb_secded_decode u_decode (
    .entry        (read_entry),
    .payload      (payload),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  // Register the word and its flags, zero when nothing was read
  always_ff @(posedge core_clk) begin
    if (reset || !read_valid) begin
      mac_word <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      rd_filler <= 1'b0;
    end else begin
      mac_word <= {uncorrectable, payload};
      ecc_corrected <= corrected;
      ecc_uncorrectable <= uncorrectable;
      rd_filler <= !uncorrectable && payload[WORD_BITS+4:WORD_BITS] == 5'd0;
    end
  end

endmodule
