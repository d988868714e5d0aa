// Lane MAC credit count

module edb_top_credit
  import edb_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic mac_credit,
  input  logic filler,
  input  logic read,
  output logic available
);

  logic                   mac_return;
  logic                   filler_return;
  logic [CREDIT_BITS-1:0] count;
  logic [CREDIT_BITS-1:0] returned;
  logic [CREDIT_BITS-1:0] kept;
  logic [CREDIT_BITS-1:0] spent;
  logic                   available_kept;
  logic                   available_spent;

  // Capture the MAC pin and the lane's filler flag
  always_ff @(posedge clk) begin
    mac_return <= mac_credit;
    filler_return <= filler;
  end

  // Add returns and saturate, for both read outcomes
  assign returned = count + {{(CREDIT_BITS-1){1'b0}}, mac_return} + {{(CREDIT_BITS-1){1'b0}}, filler_return};
  assign kept = (returned > CREDIT_BITS'(CREDITS)) ? CREDIT_BITS'(CREDITS) : returned;
  assign spent = (returned > CREDIT_BITS'(CREDITS + 1)) ? CREDIT_BITS'(CREDITS) : returned - 1'b1;

  // Keep the credit flag beside the count, for both read outcomes
  assign available_kept = returned != '0;
  assign available_spent = returned > CREDIT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= CREDIT_BITS'(CREDITS);
      available <= 1'b1;
    end else begin
      count <= read ? spent : kept;
      available <= read ? available_spent : available_kept;
    end
  end

  // Check the count. It holds from the first reset on: before it the state is arbitrary,
  // and a gate-level run starts from random values.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (rst || !reset_seen) count <= CREDIT_BITS'(CREDITS));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) available == (count != '0));
`endif

endmodule
