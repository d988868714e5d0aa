// MAC lane buffers and credit return

module edb_mac_model;
  import edb_tb_pkg::*;

  localparam int ENTRIES = 16;

  int delay = 3;
  logic [7:0] stopped = '0;
  longint arrival [LANES][$];
  longint received [LANES];
  int peak [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      received[l] = 0;
      peak[l] = 0;
    end
  end

  function automatic void clear();
    for (int l = 0; l < LANES; l++) arrival[l].delete();
  endfunction

  function automatic int held(int lane);
    return arrival[lane].size();
  endfunction

  // Advance one core cycle: take the words on the pins and return this cycle's credits
  function automatic logic [7:0] step(longint cycle, logic [1087:0] pins, logic in_reset);
    logic [7:0] credit;
    word_t word;
    credit = '0;
    if (in_reset) begin
      clear();
      return credit;
    end
    for (int l = 0; l < LANES; l++) begin
      // release the oldest word once it has waited long enough
      if (!stopped[l] && arrival[l].size() > 0 && cycle >= arrival[l][0] + longint'(delay)) begin
        void'(arrival[l].pop_front());
        credit[l] = 1'b1;
      end

      // store every word that carries data or an error
      word = pins[136*l +: 136];
      if (word_active(word)) begin
        received[l]++;
        if (arrival[l].size() >= ENTRIES) begin
          fail($sformatf("MAC lane %0d buffer overflow: a word arrived with %0d words held and no credit free",
                         l, arrival[l].size()));
        end else begin
          arrival[l].push_back(cycle);
        end
        if (arrival[l].size() > peak[l]) peak[l] = arrival[l].size();
      end
    end
    return credit;
  endfunction

endmodule
