// Lane partition

module edb_lane
  import edb_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic [WORDS_PER_CELL*WORD_BITS-1:0] bus_data,
  input  logic                                bus_start,
  input  logic                                bus_end,
  input  logic [7:0]                          bus_bytes,
  input  logic                                lane_take,
  input  logic [1:0]                          lane_width,
  input  logic [2:0]                          lane_index,
  input  logic                                inj_en,
  input  logic [7:0]                          inj_pos_a,
  input  logic [7:0]                          inj_pos_b,
  input  logic                                rd_en,
  output logic [MAC_BITS-1:0]                 mac_word,
  output logic                                ecc_corrected,
  output logic                                ecc_uncorrectable,
  output logic                                rd_filler,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                          scan_out
);

  logic reset;
  logic take;
  logic [WORDS_PER_CELL-1:0][WORD_BITS-1:0] cell_data;
  logic cell_start;
  logic cell_end;
  logic [7:0] cell_bytes;
  logic [1:0] width;
  logic [2:0] index;
  logic inject;
  logic [1:0][7:0] position_a;
  logic [1:0][7:0] position_b;
  logic [WORDS_PER_CELL-1:0][STAGE_BITS-1:0] row_entry;
  logic [3:0] row_count;
  logic drain;
  logic [STAGE_BITS-1:0] drain_entry;
  logic write_valid;
  logic [ENTRY_BITS-1:0] write_entry;
  logic read_valid;
  logic [ENTRY_BITS-1:0] read_entry;

  // Register the core reset once, close to its thousands of loads
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
  end

  // Tie off the chains until scan insertion stitches them
  assign scan_out = '0;

  edb_lane_input u_input (
    .core_clk  (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .bus_data  (bus_data),
    .bus_start (bus_start),
    .bus_end   (bus_end),
    .bus_bytes (bus_bytes),
    .lane_take (lane_take),
    .lane_width(lane_width),
    .lane_index(lane_index),
    .inj_en    (inj_en),
    .inj_pos_a (inj_pos_a),
    .inj_pos_b (inj_pos_b),
    .take      (take),
    .cell_data (cell_data),
    .cell_start(cell_start),
    .cell_end  (cell_end),
    .cell_bytes(cell_bytes),
    .width     (width),
    .index     (index),
    .inject    (inject),
    .position_a(position_a),
    .position_b(position_b)
  );

  edb_lane_column u_column (
    .cell_data (cell_data),
    .cell_start(cell_start),
    .cell_end  (cell_end),
    .cell_bytes(cell_bytes),
    .width     (width),
    .index     (index),
    .inject    (inject),
    .row_entry (row_entry),
    .row_count (row_count)
  );

  edb_lane_staging u_staging (
    .core_clk   (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .take       (take),
    .row_entry  (row_entry),
    .row_count  (row_count),
    .drain      (drain),
    .drain_entry(drain_entry)
  );

  edb_lane_encode u_encode (
    .core_clk   (core_clk),
    .reset      (reset),
    .drain      (drain),
    .drain_entry(drain_entry),
    .position_a (position_a),
    .position_b (position_b),
    .write_valid(write_valid),
    .write_entry(write_entry)
  );

  edb_lane_fifo u_fifo (
    .core_clk   (core_clk),
    .reset      (reset),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .rd_en      (rd_en),
    .read_valid (read_valid),
    .read_entry (read_entry)
  );

  edb_lane_output u_output (
    .core_clk         (core_clk),
    .reset            (reset),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .mac_word         (mac_word),
    .ecc_corrected    (ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .rd_filler        (rd_filler)
  );

endmodule
