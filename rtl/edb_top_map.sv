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
  logic [PORTS-1:0][1:0] port_width;

  logic [PORTS-1:0][3:0]            own_count;
  logic [PORTS-1:0][BURST_BITS-1:0] own_limit;
  logic [PORTS-1:0][LEVEL_BITS:0]   refused_threshold;
  logic [PORTS-1:0][LEVEL_BITS:0]   granted_keep;
  logic [PORTS-1:0][LEVEL_BITS:0]   granted_read;
  logic [PORTS-1:0][RATE_BITS:0]    granted_charge;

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

  // Raise a burst limit below one row to one row, for the port's own size ahead of the grant
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      own_count[p] = 4'd1 << map[p][2:1];
      own_limit[p] = (burst[p] < BURST_BITS'(own_count[p])) ? BURST_BITS'(own_count[p]) : burst[p];
      burst_limit[p] = port_valid[p] ? own_limit[p] : burst[p];
    end
  end

  // Add in a parallel-prefix tree, because the crossing from the shadow allows one core period
  function automatic logic [LEVEL_BITS:0] sum(input logic [LEVEL_BITS:0] a, input logic [LEVEL_BITS:0] b, input logic carry);
    logic [LEVEL_BITS:0] generate_bits;
    logic [LEVEL_BITS:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] || (propagate_bits[0] && carry);
    for (int distance = 1; distance <= LEVEL_BITS; distance = distance * 2) begin
      for (int i = LEVEL_BITS; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - distance]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - distance];
      end
    end
    return a ^ b ^ {generate_bits[LEVEL_BITS-1:0], carry};
  endfunction

  // Form the bucket constants here, where the shadow holds still, to keep adders out of the bucket loop.
  // Each is formed for a granted and for a refused port, and the grant only selects, because the grant
  // chain and the subtraction together do not fit the one core period that the crossing allows.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      refused_threshold[p] = sum((LEVEL_BITS+1)'({burst[p], {FRACTION_BITS{1'b0}}}), ~(LEVEL_BITS+1)'(rate[p]), 1'b1);
      granted_keep[p] = sum((LEVEL_BITS+1)'({own_limit[p], {FRACTION_BITS{1'b0}}}), ~(LEVEL_BITS+1)'(rate[p]), 1'b1);
      granted_read[p] = sum((LEVEL_BITS+1)'({{1'b0, own_limit[p]} + (BURST_BITS+1)'(own_count[p]), {FRACTION_BITS{1'b0}}}), ~(LEVEL_BITS+1)'(rate[p]), 1'b1);
      granted_charge[p] = (RATE_BITS+1)'(sum((LEVEL_BITS+1)'(rate[p]), ~(LEVEL_BITS+1)'({own_count[p], {FRACTION_BITS{1'b0}}}), 1'b1));
      keep_threshold[p] = port_valid[p] ? granted_keep[p] : refused_threshold[p];
      read_threshold[p] = port_valid[p] ? granted_read[p] : refused_threshold[p];
      charge[p] = port_valid[p] ? granted_charge[p] : {1'b0, rate[p]};
    end
  end

endmodule
