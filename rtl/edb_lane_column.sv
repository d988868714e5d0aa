// Lane crossbar column

module edb_lane_column
  import edb_pkg::*;
(
  input  logic [WORDS_PER_CELL-1:0][WORD_BITS-1:0]  cell_data,
  input  logic                                      cell_start,
  input  logic                                      cell_end,
  input  logic [7:0]                                cell_bytes,
  input  logic [1:0]                                width,
  input  logic [2:0]                                index,
  input  logic                                      inject,
  output logic [WORDS_PER_CELL-1:0][STAGE_BITS-1:0] row_entry,
  output logic [3:0]                                row_count
);

  logic [3:0] full_words;
  logic [3:0] word_count;
  logic [2:0] position;
  logic [WORDS_PER_CELL/2-1:0][WORDS_PER_CELL-1:0] choose;
  logic [4:0] word_bytes;
  logic [WORDS_PER_CELL-1:0][PAYLOAD_BITS-1:0] word_payload;
  logic [WORDS_PER_CELL-1:0][PAYLOAD_BITS-1:0] row_payload;

  // Count the data words and this lane's rows
  assign full_words = cell_bytes[7:4];
  assign word_count = full_words + 4'(|cell_bytes[3:0]);
  assign row_count = (word_count + (4'd1 << width) - 4'd1) >> width;

  // Mark each word with its bytes, start and end
  always_comb begin
    for (int word = 0; word < WORDS_PER_CELL; word++) begin
      if (full_words > 4'(word)) begin
        word_bytes = 5'd16;
      end else if (full_words == 4'(word)) begin
        word_bytes = {1'b0, cell_bytes[3:0]};
      end else begin
        word_bytes = 5'd0;
      end
      word_payload[word][WORD_BITS-1:0] = cell_data[word];
      word_payload[word][WORD_BITS+4:WORD_BITS] = word_bytes;
      word_payload[word][WORD_BITS+5] = cell_start && word == 0;
      word_payload[word][WORD_BITS+6] = cell_end && word_count == 4'(word + 1);
    end
  end

  // Keep the index bits that fall inside the port
  assign position = index & {&width, width[1], |width};

  // Decode the word that each row takes. Row r of a port of 2^w lanes takes word
  // (r << w) + position, and rows past 8 >> w are never written.
  always_comb begin
    for (int row = 0; row < WORDS_PER_CELL / 2; row++) begin
      for (int word = 0; word < WORDS_PER_CELL; word++) begin
        choose[row][word] = 1'b0;
        for (int log_lanes = 0; log_lanes < 4; log_lanes++) begin
          if (word >> log_lanes == row) begin
            choose[row][word] |= width == 2'(log_lanes) && position == 3'(word % (1 << log_lanes));
          end
        end
      end
    end
  end

  // Select the row words from the decoded choices
  always_comb begin
    for (int row = 0; row < WORDS_PER_CELL / 2; row++) begin
      row_payload[row] = '0;
      for (int word = 0; word < WORDS_PER_CELL; word++) begin
        row_payload[row] |= {PAYLOAD_BITS{choose[row][word]}} & word_payload[word];
      end
    end
  end

  // Take rows 4 to 7 straight, because only a single-lane port writes them
  for (genvar row = WORDS_PER_CELL / 2; row < WORDS_PER_CELL; row++) begin : g_single
    assign row_payload[row] = word_payload[row];
  end

  // Flag row 0 for injection
  always_comb begin
    for (int row = 0; row < WORDS_PER_CELL; row++) begin
      row_entry[row] = {inject && row == 0, row_payload[row]};
    end
  end

endmodule
