// Lane occupancy and cell_ready

module edb_top_occupancy
  import edb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0]            take,
  input  logic [2:0]                  last_word,
  input  logic [LANES-1:0][1:0]       lane_width,
  input  logic [PORTS-1:0][LANES-1:0] next_port_lanes,
  input  logic [PORTS-1:0]            next_port_valid,
  input  logic [LANES-1:0][1:0]       next_lane_width,
  input  logic [LANES-1:0]            read,
  output logic [PORTS-1:0]            cell_ready,
  output logic [LANES-1:0]            readable,
  output logic [LANES-1:0]            empty
);

  logic [LANES-1:0] fits;
  logic [PORTS-1:0] ready_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    edb_top_lane_count u_count (
      .clk       (clk),
      .rst       (rst),
      .take      (take[l]),
      .last_word (last_word),
      .width     (lane_width[l]),
      .next_width(next_lane_width[l]),
      .read      (read[l]),
      .readable  (readable[l]),
      .empty     (empty[l]),
      .fits      (fits[l])
    );
  end

  // Ready a port when every lane it owns next cycle has room for a full cell
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ready_next[p] = next_port_valid[p] && ((next_port_lanes[p] & ~fits) == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_ready <= '0;
    end else begin
      cell_ready <= ready_next;
    end
  end

endmodule
