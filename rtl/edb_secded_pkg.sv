// SEC-DED code tables

package edb_secded_pkg;

  import edb_pkg::*;

  // Build the Hsiao (144,135) check matrix column by column. The payload takes every
  // weight-3 column in numeric order, then weight-5 columns, each chosen where its rows
  // carry the least load so far, which holds every row to 56 or 57 payload bits.
  // The check bits take the unit columns.
  function automatic logic [ENTRY_BITS-1:0][CHECK_BITS-1:0] hsiao_columns();
    logic [ENTRY_BITS-1:0][CHECK_BITS-1:0] columns;
    logic [(1 << CHECK_BITS)-1:0] taken;
    int row_load [CHECK_BITS];
    int count;
    int best;
    int best_load;
    int load;

    taken = '0;
    count = 0;
    for (int row = 0; row < CHECK_BITS; row++) begin
      row_load[row] = 0;
    end

    // Take the weight-3 columns
    for (int code = 0; code < (1 << CHECK_BITS); code++) begin
      if ($countones(CHECK_BITS'(code)) == 3) begin
        columns[count] = CHECK_BITS'(code);
        count++;
        for (int row = 0; row < CHECK_BITS; row++) begin
          row_load[row] += code[row];
        end
      end
    end

    // Fill up with the lightest weight-5 columns
    while (count < PAYLOAD_BITS) begin
      best = 0;
      best_load = PAYLOAD_BITS * CHECK_BITS;
      for (int code = 0; code < (1 << CHECK_BITS); code++) begin
        if ($countones(CHECK_BITS'(code)) == 5 && !taken[code]) begin
          load = 0;
          for (int row = 0; row < CHECK_BITS; row++) begin
            load += code[row] ? row_load[row] : 0;
          end
          if (load < best_load) begin
            best = code;
            best_load = load;
          end
        end
      end
      taken[best] = 1'b1;
      columns[count] = CHECK_BITS'(best);
      count++;
      for (int row = 0; row < CHECK_BITS; row++) begin
        row_load[row] += best[row];
      end
    end

    // Place the check bits
    for (int row = 0; row < CHECK_BITS; row++) begin
      columns[PAYLOAD_BITS + row] = CHECK_BITS'(1 << row);
    end
    return columns;
  endfunction

  localparam logic [ENTRY_BITS-1:0][CHECK_BITS-1:0] COLUMN = hsiao_columns();

  // Transpose the columns into one mask per check bit
  function automatic logic [CHECK_BITS-1:0][ENTRY_BITS-1:0] row_masks();
    logic [ENTRY_BITS-1:0][CHECK_BITS-1:0] columns;
    logic [CHECK_BITS-1:0][ENTRY_BITS-1:0] masks;
    columns = hsiao_columns();
    for (int row = 0; row < CHECK_BITS; row++) begin
      for (int position = 0; position < ENTRY_BITS; position++) begin
        masks[row][position] = columns[position][row];
      end
    end
    return masks;
  endfunction

  localparam logic [CHECK_BITS-1:0][ENTRY_BITS-1:0] ROW_MASK = row_masks();

endpackage
