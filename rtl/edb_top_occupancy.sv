// Lane occupancy and cell_ready

module edb_top_occupancy
  import edb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        cell_valid,
  input  logic [2:0]                  cell_port,
  input  logic [7:0]                  cell_bytes,
  input  logic                        load,
  input  logic [PORTS-1:0][LANES-1:0] port_lanes,
  input  logic [PORTS-1:0]            port_valid,
  input  logic [LANES-1:0][1:0]       lane_width,
  input  logic [LANES-1:0]            read,
  output logic [PORTS-1:0]            cell_ready,
  output logic [LANES-1:0]            take,
  output logic [LANES-1:0]            readable,
  output logic [LANES-1:0]            empty
);

  logic [3:0]                                bytes_high;
  logic                                      partial;
  logic [WORDS_PER_CELL-1:0]                 words;
  logic [PORTS-1:0]                          port_hit;
  logic [PORTS-1:0]                          port_take;
  logic [LANES-1:0][PORTS-1:0]               lane_open;
  logic [LANES-1:0][WORDS_PER_CELL-1:0]      taken_fit;
  logic [LANES-1:0]                          idle_fit;
  logic [PORTS-1:0][WORDS_PER_CELL-1:0]      port_taken_fit;
  logic [PORTS-1:0]                          port_idle_fit;
  logic [PORTS-1:0][WORDS_PER_CELL-1:0]      ready_taken;
  logic [PORTS-1:0]                          ready_idle;
  logic [PORTS-1:0]                          port_taken;
  logic [WORDS_PER_CELL-1:0]                 words_taken;
  logic                                      loaded;

  // Decode the cell's word count from the pins, a byte count of 0 or above 128 as 8 words.
  // Bit k of words is set for a cell of k + 1 words.
  assign bytes_high = cell_bytes[7:4];
  assign partial = cell_bytes[3:0] != 4'd0;

  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL - 1; k++) begin
      words[k] = partial ? (bytes_high == 4'(k)) : (bytes_high == 4'(k + 1));
    end
    words[WORDS_PER_CELL-1] = (bytes_high >= 4'd8) || (partial && bytes_high == 4'd7) || (!partial && bytes_high == 4'd0);
  end

  // Decode the port at the pins
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_hit[p] = cell_port == 3'(p);
    end
  end

  // Take the cell into each lane of its port, from registered ready and map terms
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_open[l][p] = port_lanes[p][l] && cell_ready[p];
      end
      take[l] = cell_valid && ((port_hit & lane_open[l]) != '0);
    end
  end

  // Count each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    edb_top_lane_count u_count (
      .clk      (clk),
      .rst      (rst),
      .take     (take[l]),
      .words    (words),
      .width    (lane_width[l]),
      .read     (read[l]),
      .readable (readable[l]),
      .empty    (empty[l]),
      .taken_fit(taken_fit[l]),
      .idle_fit (idle_fit[l])
    );
  end

  // Gather the fit of every lane of a port, for each cell size and for no cell
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_idle_fit[p] = port_valid[p];
      for (int k = 0; k < WORDS_PER_CELL; k++) begin
        port_taken_fit[p][k] = port_valid[p];
      end
      for (int l = 0; l < LANES; l++) begin
        if (port_lanes[p][l]) begin
          port_idle_fit[p] = port_idle_fit[p] && idle_fit[l];
          port_taken_fit[p] = port_taken_fit[p] & taken_fit[l];
        end
      end
    end
  end

  // Register both outcomes and the cell at the pins, and choose between them after the registers.
  // This keeps the pin paths to a decode, while cell_ready still depends on registers alone.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_take[p] = cell_valid && port_hit[p] && cell_ready[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_taken <= '0;
      ready_idle <= '0;
      port_taken <= '0;
      words_taken <= '0;
      loaded <= 1'b0;
    end else begin
      ready_taken <= port_taken_fit;
      ready_idle <= port_idle_fit;
      port_taken <= port_take;
      words_taken <= words;
      loaded <= load;
    end
  end

  // Hold every port low in the cycle after a swap load
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      cell_ready[p] = !loaded && (port_taken[p] ? ((ready_taken[p] & words_taken) != '0) : ready_idle[p]);
    end
  end

endmodule
