// Calendar read arbiter

module edb_top_arbiter
  import edb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic [CAL_SLOTS-1:0][PORTS-1:0]  calendar,
  input  logic [PORTS-1:0]                 next_first_mask,
  input  logic                             load,
  input  logic [PORTS-1:0][LANES-1:0]      port_lanes,
  input  logic [PORTS-1:0]                 port_valid,
  input  logic [PORTS-1:0][RATE_BITS-1:0]  rate,
  input  logic [PORTS-1:0][BURST_BITS-1:0] burst,
  input  logic [PORTS-1:0][RATE_BITS:0]    charge,
  input  logic [PORTS-1:0][LEVEL_BITS:0]   keep_threshold,
  input  logic [PORTS-1:0][LEVEL_BITS:0]   read_threshold,
  input  logic [LANES-1:0]                 readable,
  input  logic [LANES-1:0]                 mac_credit,
  input  logic [LANES-1:0]                 rd_filler,
  output logic                             last_slot_next,
  output logic [LANES-1:0]                 read,
  output logic [LANES-1:0]                 rd_en
);

  logic [SLOT_BITS-1:0] slot;
  logic [PORTS-1:0]     slot_mask;
  logic [PORTS-1:0]     negative;
  logic [PORTS-1:0]     port_read;
  logic [LANES-1:0]     available;
  logic [LANES-1:0]     lane_ok;

  // Step the calendar one slot a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // Tell the swap logic one cycle ahead of slot 63
  assign last_slot_next = slot == SLOT_BITS'(CAL_SLOTS - 2);

  // Look up the mask one slot ahead, from the new calendar after a swap
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_mask <= '0;
    end else if (load) begin
      slot_mask <= next_first_mask;
    end else begin
      slot_mask <= calendar[slot + 1'b1];
    end
  end

  // Decide each port named in the slot from registered flags only
  assign lane_ok = readable & available;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_read[p] = slot_mask[p] && port_valid[p] && !negative[p] && ((port_lanes[p] & ~lane_ok) == '0);
    end
  end

  // Spread the port decisions to their lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read[l] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        read[l] = read[l] || (port_read[p] && port_lanes[p][l]);
      end
    end
  end

  // Register the read enables above their lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= '0;
    end else begin
      rd_en <= read;
    end
  end

  // Pace each port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    edb_top_bucket u_bucket (
      .clk     (clk),
      .rst     (rst),
      .rate          (rate[p]),
      .charge        (charge[p]),
      .limit         (burst[p]),
      .keep_threshold(keep_threshold[p]),
      .read_threshold(read_threshold[p]),
      .read          (port_read[p]),
      .negative      (negative[p])
    );
  end

  // Count MAC credits per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    edb_top_credit u_credit (
      .clk       (clk),
      .rst       (rst),
      .mac_credit(mac_credit[l]),
      .filler    (rd_filler[l]),
      .read      (read[l]),
      .available (available[l])
    );
  end

endmodule
