// Lane input register

module edb_lane_input
  import edb_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic [WORDS_PER_CELL*WORD_BITS-1:0]        bus_data,
  input  logic                                       bus_start,
  input  logic                                       bus_end,
  input  logic [7:0]                                 bus_bytes,
  input  logic                                       lane_take,
  input  logic [1:0]                                 lane_width,
  input  logic [2:0]                                 lane_index,
  input  logic                                       inj_en,
  input  logic [7:0]                                 inj_pos_a,
  input  logic [7:0]                                 inj_pos_b,
  output logic                                       take,
  output logic [WORDS_PER_CELL-1:0][WORD_BITS-1:0]   cell_data,
  output logic                                       cell_start,
  output logic                                       cell_end,
  output logic [7:0]                                 cell_bytes,
  output logic [1:0]                                 width,
  output logic [2:0]                                 index,
  output logic                                       inject,
  output logic [1:0][7:0]                            position_a,
  output logic [1:0][7:0]                            position_b
);

  logic       position_slot;
  logic       position_load;
  logic [7:0] held_a;
  logic [7:0] held_b;

  logic [WORDS_PER_CELL-1:0] word_clock;

  // Capture each word behind its own clock gate on the take. One gate per word keeps
  // the gated trees short, because lane_take reaches the gates late in the cycle.
  for (genvar word = 0; word < WORDS_PER_CELL; word++) begin : g_word
    logic [WORD_BITS-1:0] data;

    edb_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (lane_take),
      .test_enable(scan_en),
      .gated_clk  (word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      data <= bus_data[word*WORD_BITS +: WORD_BITS];
    end

    assign cell_data[word] = data;
  end

  // Capture the marks and byte count with word 0
  always_ff @(posedge word_clock[0]) begin
    cell_start <= bus_start;
    cell_end <= bus_end;
    cell_bytes <= bus_bytes;
  end

  // Capture the lane controls every cycle
  always_ff @(posedge core_clk) begin
    if (reset) begin
      take <= 1'b0;
    end else begin
      take <= lane_take;
    end
    width <= lane_width;
    index <= lane_index;
    inject <= inj_en;
  end

  // Hold the positions of every cycle, so that lane_take drives only the word gates
  always_ff @(posedge core_clk) begin
    held_a <= inj_pos_a;
    held_b <= inj_pos_b;
  end

  // Queue the injection positions two deep, one cycle after the take. A cell taken in the
  // cycle of a swap load can be armed while the load arms the lane again, so a second armed
  // cell can reach staging before the first one's row 0 drains.
  assign position_load = take && inject;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      position_slot <= 1'b0;
    end else if (position_load) begin
      position_slot <= ~position_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (position_load) begin
      position_a[position_slot] <= held_a;
      position_b[position_slot] <= held_b;
    end
  end

endmodule
