// Lane staging buffer

module edb_lane_staging
  import edb_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      reset,
  input  logic                                      scan_en,
  input  logic                                      take,
  input  logic [WORDS_PER_CELL-1:0][STAGE_BITS-1:0] row_entry,
  input  logic [3:0]                                row_count,
  output logic                                      drain,
  output logic [STAGE_BITS-1:0]                     drain_entry
);

  // Pointers are one-hot, so that row and entry selects are plain wiring
  logic [STAGE_DEPTH-1:0] write_pointer;
  logic [STAGE_DEPTH-1:0] write_pointer_next;
  logic [STAGE_DEPTH-1:0] read_pointer;
  logic [STAGE_DEPTH-1:0] valid;
  logic [STAGE_DEPTH-1:0] write_enable;
  logic [WORDS_PER_CELL-1:0] row_used;
  logic [STAGE_DEPTH-1:0][STAGE_BITS-1:0] entry_next;
  logic [STAGE_DEPTH-1:0][STAGE_BITS-1:0] entry;

  // Mark the rows of the cell
  always_comb begin
    for (int row = 0; row < WORDS_PER_CELL; row++) begin
      row_used[row] = take && 4'(row) < row_count;
    end
  end

  // Route row r to the entry r places past the write pointer. A depth of at least 8
  // keeps the rows of one cell on different entries.
  always_comb begin
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      write_enable[slot] = 1'b0;
      entry_next[slot] = '0;
      for (int row = 0; row < WORDS_PER_CELL; row++) begin
        write_enable[slot] |= write_pointer[(slot - row + STAGE_DEPTH) % STAGE_DEPTH] && row_used[row];
        entry_next[slot] |= {STAGE_BITS{write_pointer[(slot - row + STAGE_DEPTH) % STAGE_DEPTH]}} & row_entry[row];
      end
    end
  end

  // Advance the write pointer by the row count
  always_comb begin
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      write_pointer_next[slot] = 1'b0;
      for (int rows = 1; rows <= WORDS_PER_CELL; rows++) begin
        write_pointer_next[slot] |= write_pointer[(slot - rows + STAGE_DEPTH) % STAGE_DEPTH] && row_count == 4'(rows);
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar slot = 0; slot < STAGE_DEPTH; slot++) begin : g_entry
    logic entry_clock;
    logic [STAGE_BITS-1:0] data;

    edb_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (write_enable[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= entry_next[slot];
    end

    assign entry[slot] = data;
  end

  // Drain the oldest entry
  assign drain = |(valid & read_pointer);

  always_comb begin
    drain_entry = '0;
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      drain_entry |= {STAGE_BITS{read_pointer[slot]}} & entry[slot];
    end
  end

  // Update pointers and valid bits
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= STAGE_DEPTH'(1);
      read_pointer <= STAGE_DEPTH'(1);
      valid <= '0;
    end else begin
      if (take) begin
        write_pointer <= write_pointer_next;
      end
      if (drain) begin
        read_pointer <= {read_pointer[STAGE_DEPTH-2:0], read_pointer[STAGE_DEPTH-1]};
      end
      valid <= write_enable | (valid & ~read_pointer);
    end
  end

  // Check that every cell brings a row and never overwrites a waiting entry. The checks hold
  // from the first reset on: before it the state is arbitrary, and a gate-level run starts
  // from random values.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always_ff @(posedge core_clk) if (reset) reset_seen <= 1'b1;
  always_ff @(posedge core_clk) begin
    if (!reset && reset_seen) begin
      assert (!take || row_count != 4'd0);
      assert ((write_enable & valid & ~read_pointer) == '0);
    end
  end
`endif

endmodule
