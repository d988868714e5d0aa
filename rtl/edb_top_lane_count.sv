// Lane occupancy count

module edb_top_lane_count
  import edb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      take,
  input  logic [WORDS_PER_CELL-1:0] words,
  input  logic [1:0]                width,
  input  logic                      read,
  output logic                      readable,
  output logic                      empty,
  output logic [WORDS_PER_CELL-1:0] taken_fit,
  output logic                      idle_fit
);

  logic [4:0] stage_count;
  logic [4:0] stage_base;
  logic [3:0] stage_added;
  logic [3:0] rows_taken;
  logic [7:0] readable_count;
  logic [8:0] total;
  logic       drain;
  logic [4:0] stage_left;
  logic       readable_kept;
  logic       readable_spent;

  logic [WORDS_PER_CELL+1:0]              stage_room;
  logic [WORDS_PER_CELL+1:0]              total_room;
  logic [3:0]                             rows;
  logic [WORDS_PER_CELL-1:0]              taken_fit_kept;
  logic [WORDS_PER_CELL-1:0]              taken_fit_spent;

  // Unsigned a > b as a tree of bit-pair merges, to keep carry chains out of the cell_ready cycle
  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] above;
    logic [15:0] equal;
    above = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        above[i] = above[i + span] || (equal[i + span] && above[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return above[0];
  endfunction

  // Test a count against a limit that can be negative
  function automatic logic at_most(input logic [8:0] count, input int limit);
    return (limit >= 0) && !greater(16'(count), 16'(limit));
  endfunction

  // Add in a parallel-prefix tree
  function automatic logic [8:0] sum(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] generate_bits;
    logic [8:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 9; span = span * 2) begin
      for (int i = 8; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] || (propagate_bits[i] && generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] && propagate_bits[i - span];
      end
    end
    return a ^ b ^ {generate_bits[7:0], 1'b0};
  endfunction

  // Add the rows of the cell taken last cycle, registered apart so that the pins see only a short path
  assign stage_count = stage_base + {1'b0, stage_added};

  // Drain one staging entry a cycle
  assign drain = stage_count != 5'd0;
  assign stage_left = stage_count - {4'd0, drain};
  assign total = sum({4'd0, stage_count}, {1'b0, readable_count});

  // Room for j more rows beside a full cell of the port's width, against constants for each width:
  // stage_room[j] is stage_left + 8/n + j <= STAGE_DEPTH + 1, total_room[j] is total + 8/n + j <= FIFO_DEPTH + 1
  always_comb begin
    for (int j = 0; j <= WORDS_PER_CELL + 1; j++) begin
      stage_room[j] = 1'b0;
      total_room[j] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (width == 2'(w)) begin
          stage_room[j] = at_most({4'd0, stage_left}, STAGE_DEPTH + 1 - (8 >> w) - j);
          total_room[j] = at_most(total, FIFO_DEPTH + 1 - (8 >> w) - j);
        end
      end
    end
  end

  // Resolve each cell size to rows under the lane's width
  always_comb begin
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      rows = {1'b0, 3'(k) >> width} + 4'd1;
      taken_fit_kept[k] = stage_room[rows] && total_room[rows + 4'd1];
      taken_fit_spent[k] = stage_room[rows] && total_room[rows];
    end
  end

  assign taken_fit = read ? taken_fit_spent : taken_fit_kept;

  // Leave room for the drain of the next cycle when no cell is taken
  assign idle_fit = stage_room[0] && (read ? total_room[0] : total_room[1]);

  // Count the rows of the cell at the pins
  always_comb begin
    rows_taken = '0;
    for (int k = 0; k < WORDS_PER_CELL; k++) begin
      rows_taken = rows_taken | ({4{words[k]}} & ({1'b0, 3'(k) >> width} + 4'd1));
    end
  end

  // Keep the readable flag beside the count, for both read outcomes
  assign readable_kept = drain || (readable_count != 8'd0);
  assign readable_spent = drain || (readable_count > 8'd1);

  // Update the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_base <= '0;
      stage_added <= '0;
      readable_count <= '0;
      readable <= 1'b0;
      empty <= 1'b1;
    end else begin
      stage_base <= stage_left;
      stage_added <= take ? rows_taken : 4'd0;
      readable_count <= read ? readable_count + {7'd0, drain} - 8'd1 : readable_count + {7'd0, drain};
      readable <= read ? readable_spent : readable_kept;
      empty <= total == 9'd0;
    end
  end

  // Check the count invariants. They hold from the first reset on: before it the state is
  // arbitrary, and a gate-level run starts from random values.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) if (rst) reset_seen <= 1'b1;
  assert property (@(posedge clk) disable iff (rst || !reset_seen) stage_count <= 5'(STAGE_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) total <= 9'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !read || readable);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) readable == (readable_count != 8'd0));
`endif

endmodule
