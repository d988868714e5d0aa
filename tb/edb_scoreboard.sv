// MAC output scoreboard

module edb_scoreboard;
  import edb_tb_pkg::*;

  row_t expected [PORTS][$];

  // Rows of a directed case, compared in addition to the expected rows
  logic case_active = 1'b0;
  logic [1087:0] case_rows [PORTS][$];
  int case_widths [PORTS][$];

  longint words_checked = 0;
  longint rows_checked = 0;
  longint word_mismatches = 0;
  longint reads_port [PORTS];
  longint reads_lane [LANES];

  // Result of the last observation, for the flow model
  logic [7:0] seen;
  row_t [7:0] seen_rows;

  initial begin
    seen = '0;
    seen_rows = '0;
    for (int p = 0; p < PORTS; p++) reads_port[p] = 0;
    for (int l = 0; l < LANES; l++) reads_lane[l] = 0;
  end

  function automatic void push(int port, row_t row);
    expected[port].push_back(row);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) count += expected[p].size();
    return count;
  endfunction

  function automatic void flush();
    for (int p = 0; p < PORTS; p++) expected[p].delete();
  endfunction

  function automatic string lane_text(word_t word);
    return $sformatf("err %0d end %0d start %0d bytes %0d data %032h",
                     word[135], word[134], word[133], word[132:128], word[127:0]);
  endfunction

  // Check one cycle of MAC words against the lane map that was active at the read
  function automatic void observe(logic [1087:0] pins, lane_map_t map, logic zero_only);
    word_t word;
    word_t want;
    logic active;
    int width;
    int base;
    row_t row;
    seen = '0;

    if (zero_only) begin
      for (int l = 0; l < LANES; l++) begin
        if (pins[136*l +: 136] != '0) begin
          fail($sformatf("lane %0d word not zero while the core reset discards reads: %s",
                         l, lane_text(pins[136*l +: 136])));
        end
      end
      return;
    end

    for (int l = 0; l < LANES; l++) begin
      if (map.owner[l] == 4'd8 && pins[136*l +: 136] != '0) begin
        fail($sformatf("lane %0d belongs to no port but shows %s", l, lane_text(pins[136*l +: 136])));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      width = int'(map.width[p]);
      base = int'(map.base[p]);
      if (width == 0) continue;
      active = 1'b0;
      for (int j = 0; j < width; j++) if (word_active(pins[136*(base + j) +: 136])) active = 1'b1;

      if (!active) begin
        for (int j = 0; j < width; j++) begin
          if (pins[136*(base + j) +: 136] != '0) begin
            fail($sformatf("port %0d idle but lane %0d shows %s", p, base + j,
                           lane_text(pins[136*(base + j) +: 136])));
          end
        end
        continue;
      end

      seen[p] = 1'b1;
      if (expected[p].size() == 0) begin
        fail($sformatf("port %0d read with no row outstanding (lane %0d: %s)", p, base,
                       lane_text(pins[136*base +: 136])));
        seen_rows[p] = '0;
        continue;
      end
      row = expected[p].pop_front();
      seen_rows[p] = row;
      rows_checked++;
      reads_port[p]++;
      for (int j = 0; j < width; j++) begin
        word = pins[136*(base + j) +: 136];
        want = row.words[j];
        words_checked++;
        reads_lane[base + j]++;
        if (word != want) begin
          word_mismatches++;
          fail($sformatf("port %0d lane %0d word differs\n      got  %s\n      want %s", p, base + j,
                         lane_text(word), lane_text(want)));
        end
      end

      // compare with the directed case as well
      if (case_active) begin
        if (case_rows[p].size() == 0) begin
          fail($sformatf("case: port %0d read beyond the expected rows", p));
        end else begin
          if (case_widths[p][0] != width) begin
            fail($sformatf("case: port %0d row has %0d words, the port has %0d lanes",
                           p, case_widths[p][0], width));
          end
          for (int j = 0; j < width; j++) begin
            want = case_rows[p][0][136*j +: 136];
            word = pins[136*(base + j) +: 136];
            if (word != want) begin
              fail($sformatf("case: port %0d lane %0d word differs from the expected file\n      got  %s\n      want %s",
                             p, base + j, lane_text(word), lane_text(want)));
            end
          end
          void'(case_rows[p].pop_front());
          void'(case_widths[p].pop_front());
        end
      end
    end
  endfunction

endmodule
