// Lane encode and FIFO write register

module edb_lane_encode
  import edb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  drain,
  input  logic [STAGE_BITS-1:0] drain_entry,
  input  logic [7:0]            position_a,
  input  logic [7:0]            position_b,
  output logic                  write_valid,
  output logic [ENTRY_BITS-1:0] write_entry
);

  logic [PAYLOAD_BITS-1:0] payload;
  logic                    inject;
  logic [CHECK_BITS-1:0]   check;
  logic [ENTRY_BITS-1:0]   flip_a;
  logic [ENTRY_BITS-1:0]   flip_b;

  assign payload = drain_entry[PAYLOAD_BITS-1:0];
  assign inject = drain_entry[PAYLOAD_BITS];

  // Encode the payload
  edb_secded_encode u_encode (
    .payload(payload),
    .check  (check)
  );

  // Decode both injection positions. Positions of 144 and above decode to nothing, and
  // equal positions cancel.
  edb_lane_position_decode u_position_a (
    .enable  (inject),
    .position(position_a),
    .mask    (flip_a)
  );

  edb_lane_position_decode u_position_b (
    .enable  (inject),
    .position(position_b),
    .mask    (flip_b)
  );

  // Register the entry for the RAM write
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= drain;
    end
    write_entry <= {check, payload} ^ flip_a ^ flip_b;
  end

endmodule
