// Lane encode and FIFO write register

module edb_lane_encode
  import edb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  drain,
  input  logic [STAGE_BITS-1:0] drain_entry,
  input  logic [1:0][7:0]       position_a,
  input  logic [1:0][7:0]       position_b,
  output logic                  write_valid,
  output logic [ENTRY_BITS-1:0] write_entry
);

  logic [PAYLOAD_BITS-1:0] payload;
  logic                    inject;
  logic [CHECK_BITS-1:0]   check;
  logic [ENTRY_BITS-1:0]   flip_a;
  logic [ENTRY_BITS-1:0]   flip_b;
  logic                    position_slot;

  assign payload = drain_entry[PAYLOAD_BITS-1:0];
  assign inject = drain_entry[PAYLOAD_BITS];

  // Encode the payload
  edb_secded_encode u_encode (
    .payload(payload),
    .check  (check)
  );

  // Use the queued positions in the order the armed entries were taken
  always_ff @(posedge core_clk) begin
    if (reset) begin
      position_slot <= 1'b0;
    end else if (drain && inject) begin
      position_slot <= ~position_slot;
    end
  end

  // Decode both injection positions. Positions of 144 and above decode to nothing, and
  // equal positions cancel.
  edb_lane_position_decode u_position_a (
    .enable  (inject),
    .position(position_a[position_slot]),
    .mask    (flip_a)
  );

  edb_lane_position_decode u_position_b (
    .enable  (inject),
    .position(position_b[position_slot]),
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
