// Cell landing register and lane lookup

module edb_top_landing
  import edb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic                            cell_valid,
  input  logic [WORDS_PER_CELL*WORD_BITS-1:0] cell_data,
  input  logic                            cell_start,
  input  logic                            cell_end,
  input  logic [7:0]                      cell_bytes,

  input  logic [LANES-1:0]                take,
  input  logic [LANES-1:0][1:0]           lane_width,
  input  logic [LANES-1:0][2:0]           lane_index,
  input  logic [LANES-1:0]                inject_mask,
  input  logic [7:0]                      inject_position_a,
  input  logic [7:0]                      inject_position_b,

  output logic [WORDS_PER_CELL*WORD_BITS-1:0] bus_data,
  output logic                            bus_start,
  output logic                            bus_end,
  output logic [7:0]                      bus_bytes,
  output logic [LANES-1:0]                bus_take,
  output logic [LANES-1:0][1:0]           bus_width,
  output logic [LANES-1:0][2:0]           bus_index,
  output logic [LANES-1:0]                bus_inject,
  output logic [7:0]                      bus_position_a,
  output logic [7:0]                      bus_position_b
);

  logic       full_size;
  logic       landing_clk;

  // Take a byte count of 0 or above 128 as a full cell
  assign full_size = (cell_bytes == 8'd0) || (cell_bytes > 8'd128);

  // Land the cell and its lane controls together
  // The gate opens on cell_valid alone. Its clock pin sits at the root of the landing tree, so
  // an enable that also looked up cell_ready[cell_port] missed the gating check. A cell that is
  // not accepted lands too, but no lane takes it, since bus_take follows the accept decision.
  edb_clock_gate u_landing_gate (
    .clk        (clk),
    .enable     (cell_valid),
    .test_enable(scan_en),
    .gated_clk  (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    bus_data <= cell_data;
    bus_start <= cell_start;
    bus_end <= cell_end;
    bus_bytes <= full_size ? 8'd128 : cell_bytes;
    bus_width <= lane_width;
    bus_index <= lane_index;
    bus_inject <= inject_mask;
    bus_position_a <= inject_position_a;
    bus_position_b <= inject_position_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_take <= '0;
    end else begin
      bus_take <= take;
    end
  end

endmodule
