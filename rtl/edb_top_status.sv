// Status read-back, ring side

module edb_top_status
  import edb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [LANES-1:0]                       empty,
  input  logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_snapshot,
  input  logic                                   ecc_ack,
  output logic                                   ecc_request,
  output logic                                   ecc_copied,
  output logic [LANES-1:0]                       empty_status,
  output logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_status
);

  logic ecc_ack_sync;
  logic copy_clk;

  // Synchronize the lane-empty flags
  edb_sync #(
    .WIDTH(LANES)
  ) u_empty_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(empty),
    .sync_out(empty_status)
  );

  edb_sync #(
    .WIDTH(1)
  ) u_ecc_ack_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(ecc_ack),
    .sync_out(ecc_ack_sync)
  );

  // Run the four-phase handshake continuously
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_request <= 1'b0;
    end else begin
      ecc_request <= !ecc_ack_sync;
    end
  end

  // Copy the snapshot in the last cycle of the request, while the core holds it still
  edb_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (ecc_request && ecc_ack_sync),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    ecc_status <= ecc_snapshot;
  end

  // Mark the first copy after the reset: until then ecc_status holds its power-up contents or
  // a copy from before the reset, and the ring node answers no frame
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_copied <= 1'b0;
    end else if (ecc_request && ecc_ack_sync) begin
      ecc_copied <= 1'b1;
    end
  end

endmodule
