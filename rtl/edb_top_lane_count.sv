// Lane occupancy count

module edb_top_lane_count
  import edb_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       take,
  input  logic [2:0] last_word,
  input  logic [1:0] width,
  input  logic [1:0] next_width,
  input  logic       read,
  output logic       readable,
  output logic       empty,
  output logic       fits
);

  logic [4:0] stage_count;
  logic [7:0] readable_count;
  logic [8:0] total;
  logic       drain;
  logic [4:0] stage_left;
  logic [4:0] stage_after;
  logic [3:0] full_rows;

  logic [8:1] stage_fit;
  logic [8:0] total_fit;
  logic       total_fit_after_read;
  logic [3:0] rows_of_word;
  logic [7:0] taken_fit;
  logic [7:0][4:0] stage_taken;
  logic       idle_fit;

  // Drain one staging entry a cycle
  assign drain = stage_count != 5'd0;
  assign stage_left = stage_count - {4'd0, drain};
  assign total = {4'd0, stage_count} + {1'b0, readable_count};
  assign readable = readable_count != 8'd0;

  // Count rows under the active map and test room for a full cell under the next one
  assign full_rows = 4'd8 >> next_width;

  // Compare against every row count ahead of the late read and take signals
  always_comb begin
    for (int j = 1; j <= 8; j++) begin
      stage_fit[j] = {1'b0, stage_left} + {2'b0, full_rows} + 6'(j) <= 6'(STAGE_DEPTH + 1);
    end
    for (int j = 0; j <= 8; j++) begin
      total_fit[j] = {1'b0, total} + {6'd0, full_rows} + 10'(j) <= 10'(FIFO_DEPTH);
    end
    total_fit_after_read = {1'b0, total} + {6'd0, full_rows} <= 10'(FIFO_DEPTH + 1);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows_of_word = {1'b0, 3'(k) >> width} + 4'd1;
      taken_fit[k] = stage_fit[rows_of_word] && (read ? total_fit[rows_of_word - 4'd1] : total_fit[rows_of_word]);
      stage_taken[k] = stage_left + {1'b0, rows_of_word};
    end
  end

  // Leave room for the drain of the next cycle when no cell is taken
  assign stage_after = stage_left - {4'd0, stage_left != 5'd0};
  assign idle_fit = ({1'b0, stage_after} + {2'b0, full_rows} <= 6'(STAGE_DEPTH)) && (read ? total_fit_after_read : total_fit[0]);

  // Select by the cell at the pins last
  assign fits = take ? taken_fit[last_word] : idle_fit;

  // Update the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
      readable_count <= '0;
      empty <= 1'b1;
    end else begin
      stage_count <= take ? stage_taken[last_word] : stage_left;
      readable_count <= read ? readable_count + {7'd0, drain} - 8'd1 : readable_count + {7'd0, drain};
      empty <= total == 9'd0;
    end
  end

  // Check the count invariants
  assert property (@(posedge clk) disable iff (rst) stage_count <= 5'(STAGE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) total <= 9'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !read || readable);

endmodule
