// Reset synchronizer

module edb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Carry both edges of the pin, so the clock must run during reset
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Let the tester drive the reset directly in test mode
  assign rst = test_mode ? ~rst_n : stage2;

endmodule
