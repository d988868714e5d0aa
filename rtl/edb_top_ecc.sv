// ECC event counters

module edb_top_ecc
  import edb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [LANES-1:0]                       corrected,
  input  logic [LANES-1:0]                       uncorrectable,
  input  logic                                   ecc_request,
  output logic                                   ecc_ack,
  output logic [LANES-1:0][2*ECC_COUNT_BITS-1:0] ecc_snapshot
);

  logic [LANES-1:0]                     corrected_flag;
  logic [LANES-1:0]                     uncorrectable_flag;
  logic [LANES-1:0][ECC_COUNT_BITS-1:0] corrected_count;
  logic [LANES-1:0][ECC_COUNT_BITS-1:0] uncorrectable_count;
  logic                                 ecc_request_sync;
  logic                                 snapshot_clk;

  // Capture the lane flags
  always_ff @(posedge clk) begin
    corrected_flag <= corrected;
    uncorrectable_flag <= uncorrectable;
  end

  // Count to full scale and stop
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        corrected_count[l] <= '0;
        uncorrectable_count[l] <= '0;
      end else begin
        if (corrected_flag[l] && !(&corrected_count[l])) begin
          corrected_count[l] <= corrected_count[l] + 1'b1;
        end
        if (uncorrectable_flag[l] && !(&uncorrectable_count[l])) begin
          uncorrectable_count[l] <= uncorrectable_count[l] + 1'b1;
        end
      end
    end
  end

  // Answer the ring side's request
  edb_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(ecc_request),
    .sync_out(ecc_request_sync)
  );

  // Leave the acknowledge out of the core reset. Clearing it could start a second
  // snapshot while the ring side copies the first one.
  always_ff @(posedge clk) begin
    ecc_ack <= ecc_request_sync;
  end

  // Take the snapshot on the rising request
  edb_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (ecc_request_sync && !ecc_ack),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int l = 0; l < LANES; l++) begin
      ecc_snapshot[l] <= {uncorrectable_count[l], corrected_count[l]};
    end
  end

endmodule
