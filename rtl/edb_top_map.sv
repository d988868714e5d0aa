// Lane map decode

module edb_top_map
  import edb_pkg::*;
(
  input  logic [PORTS-1:0][MAP_BITS-1:0]   map,
  input  logic [PORTS-1:0][RATE_BITS-1:0]  rate,
  input  logic [PORTS-1:0][BURST_BITS-1:0] burst,
  output logic [PORTS-1:0][LANES-1:0]      port_lanes,
  output logic [PORTS-1:0]                 port_valid,
  output logic [LANES-1:0][1:0]            lane_width,
  output logic [LANES-1:0][2:0]            lane_index,
  output logic [PORTS-1:0][BURST_BITS-1:0] burst_limit,
  output logic [PORTS-1:0][RATE_BITS:0]    charge,
  output logic [PORTS-1:0][LEVEL_BITS:0]   keep_threshold,
  output logic [PORTS-1:0][LEVEL_BITS:0]   read_threshold
);

  logic [LANES-1:0]      claimed;
  logic [LANES-1:0]      span;
  logic [3:0]            size;
  logic [2:0]            base;
  logic [PORTS-1:0][3:0] lane_count;
  logic [PORTS-1:0][1:0] port_width;

  // Grant each enabled port its aligned lanes unless a lower port holds one
  always_comb begin
    claimed = '0;
    for (int p = 0; p < PORTS; p++) begin
      size = 4'd1 << map[p][2:1];
      base = map[p][5:3] & ~3'(size - 4'd1);
      for (int l = 0; l < LANES; l++) begin
        span[l] = (4'(l) >= {1'b0, base}) && (4'(l) < {1'b0, base} + size);
      end
      port_valid[p] = map[p][0] && ((span & claimed) == '0);
      port_lanes[p] = port_valid[p] ? span : '0;
      port_width[p] = port_valid[p] ? map[p][2:1] : 2'd0;
      lane_count[p] = port_valid[p] ? size : 4'd0;
      claimed = claimed | port_lanes[p];
    end
  end

  // Give each lane its owner's width and its place in the port
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_width[l] = 2'd0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_lanes[p][l]) begin
          lane_width[l] = port_width[p];
        end
      end
      lane_index[l] = 3'(l) & ~(3'h7 << lane_width[l]);
    end
  end

  // Raise a burst limit below one row to one row
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      burst_limit[p] = (burst[p] < BURST_BITS'(lane_count[p])) ? BURST_BITS'(lane_count[p]) : burst[p];
    end
  end

  // Form the bucket constants here, where the shadow holds still, to keep adders out of the bucket loop
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      charge[p] = {1'b0, rate[p]} - {1'b0, lane_count[p], {FRACTION_BITS{1'b0}}};
      keep_threshold[p] = {2'b0, burst_limit[p], {FRACTION_BITS{1'b0}}} - (LEVEL_BITS+1)'(rate[p]);
      read_threshold[p] = keep_threshold[p] + (LEVEL_BITS+1)'({lane_count[p], {FRACTION_BITS{1'b0}}});
    end
  end

endmodule
