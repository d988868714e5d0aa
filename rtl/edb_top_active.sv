// Active configuration and swap

module edb_top_active
  import edb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             last_slot_next,
  input  logic                             swap_request,
  output logic                             swap_ack,
  output logic                             load,
  input  logic [LANES-1:0]                 take,

  input  logic [CAL_SLOTS-1:0][PORTS-1:0]  shadow_calendar,
  input  logic [PORTS-1:0][RATE_BITS-1:0]  shadow_rate,
  input  logic [PORTS-1:0][BURST_BITS-1:0] shadow_burst,
  input  logic [PORTS-1:0][RATE_BITS:0]    shadow_charge,
  input  logic [PORTS-1:0][LEVEL_BITS:0]   shadow_keep_threshold,
  input  logic [PORTS-1:0][LEVEL_BITS:0]   shadow_read_threshold,
  input  logic [PORTS-1:0][LANES-1:0]      shadow_port_lanes,
  input  logic [PORTS-1:0]                 shadow_port_valid,
  input  logic [LANES-1:0][1:0]            shadow_lane_width,
  input  logic [LANES-1:0][2:0]            shadow_lane_index,
  input  logic [INJECT_BITS-1:0]           shadow_inject,

  output logic [CAL_SLOTS-1:0][PORTS-1:0]  calendar,
  output logic [PORTS-1:0][RATE_BITS-1:0]  rate,
  output logic [PORTS-1:0][BURST_BITS-1:0] burst,
  output logic [PORTS-1:0][RATE_BITS:0]    charge,
  output logic [PORTS-1:0][LEVEL_BITS:0]   keep_threshold,
  output logic [PORTS-1:0][LEVEL_BITS:0]   read_threshold,
  output logic [PORTS-1:0][LANES-1:0]      port_lanes,
  output logic [PORTS-1:0]                 port_valid,
  output logic [LANES-1:0][1:0]            lane_width,
  output logic [LANES-1:0][2:0]            lane_index,
  output logic [LANES-1:0]                 inject_mask,
  output logic [7:0]                       inject_position_a,
  output logic [7:0]                       inject_position_b
);

  logic swap_request_sync;
  logic swap_ack_next;
  logic load_armed;
  logic active_clk;

  // Synchronize the swap request
  edb_sync #(
    .WIDTH(1)
  ) u_swap_request_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(swap_request),
    .sync_out(swap_request_sync)
  );

  // Load at the calendar wrap and acknowledge until the request falls
  assign load = load_armed && swap_request_sync;
  assign swap_ack_next = load || (swap_ack && swap_request_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_ack <= 1'b0;
    end else begin
      swap_ack <= swap_ack_next;
    end
  end

  // Arm the load in slot 62, so that its wide fan-out starts at two registers and not at the slot counter.
  // A load in a reset cycle is harmless, because every register that it steers gives the reset priority.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_armed <= 1'b0;
    end else begin
      load_armed <= last_slot_next && !swap_ack_next;
    end
  end

  // Copy the shadow, or clear on reset
  edb_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (load || rst),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      calendar <= '0;
      rate <= '0;
      burst <= '0;
      charge <= '0;
      keep_threshold <= '0;
      read_threshold <= '0;
      port_lanes <= '0;
      port_valid <= '0;
      lane_width <= '0;
      lane_index <= '0;
      inject_position_a <= '0;
      inject_position_b <= '0;
    end else begin
      calendar <= shadow_calendar;
      rate <= shadow_rate;
      burst <= shadow_burst;
      charge <= shadow_charge;
      keep_threshold <= shadow_keep_threshold;
      read_threshold <= shadow_read_threshold;
      port_lanes <= shadow_port_lanes;
      port_valid <= shadow_port_valid;
      lane_width <= shadow_lane_width;
      lane_index <= shadow_lane_index;
      inject_position_a <= shadow_inject[15:8];
      inject_position_b <= shadow_inject[23:16];
    end
  end

  // Disarm a lane once it takes a cell, unless a swap loads the mask in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_mask <= '0;
    end else if (load) begin
      inject_mask <= shadow_inject[LANES-1:0];
    end else begin
      inject_mask <= inject_mask & ~take;
    end
  end

endmodule
