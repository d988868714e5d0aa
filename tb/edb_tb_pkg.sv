// Testbench types and functions

package edb_tb_pkg;

  typedef logic [135:0] word_t;
  typedef logic [47:0] frame_t;

  typedef struct packed {
    logic [2:0] port;
    logic start;
    logic last;
    logic [7:0] bytes;
    logic [1023:0] data;
  } cell_t;

  // One read of a port as it must leave, words indexed by lane within the port
  typedef struct packed {
    logic [7:0] corrected;
    logic [7:0] uncorrectable;
    logic [7:0] filler;
    logic [7:0][135:0] words;
  } row_t;

  typedef struct packed {
    logic [63:0][7:0] cal;
    logic [7:0][31:0] pace;
    logic [7:0][31:0] map;
    logic [31:0] inject;
  } config_t;

  // Lane ownership decoded from the MAP registers, owner 8 for a free lane
  typedef struct packed {
    logic [7:0][3:0] width;
    logic [7:0][2:0] base;
    logic [7:0][3:0] owner;
  } lane_map_t;

  localparam int LANES = 8;
  localparam int PORTS = 8;
  localparam int CREDITS = 16;
  localparam int FIFO_DEPTH = 128;

  localparam logic [7:0] ADDR_CAL = 8'h00;
  localparam logic [7:0] ADDR_PACE = 8'h40;
  localparam logic [7:0] ADDR_MAP = 8'h48;
  localparam logic [7:0] ADDR_INJECT = 8'h50;
  localparam logic [7:0] ADDR_SWAP = 8'h60;
  localparam logic [7:0] ADDR_EMPTY = 8'h61;
  localparam logic [7:0] ADDR_ECC = 8'h70;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OP_WRITE_RESPONSE = 2'd3;

  // Run state used by every bench module
  int errors = 0;
  longint core_cycle = -1;
  longint ring_cycle = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR core cycle %0d ring cycle %0d: %s", core_cycle, ring_cycle, message);
    end else if (errors == 26) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // Cell striping. Functions that touch no module state are kept out of line
  // (no_inline_task), because inlining them at every call site makes the
  // generated C++ large and slow to compile.

  function automatic int cell_size(logic [7:0] bytes);
    /* verilator no_inline_task */
    return (bytes == 8'd0 || bytes > 8'd128) ? 128 : int'(bytes);
  endfunction

  function automatic int data_words(logic [7:0] bytes);
    /* verilator no_inline_task */
    return (cell_size(bytes) + 15) / 16;
  endfunction

  function automatic int cell_rows(logic [7:0] bytes, int width);
    /* verilator no_inline_task */
    return (data_words(bytes) + width - 1) / width;
  endfunction

  function automatic word_t cell_word(cell_t item, int k);
    /* verilator no_inline_task */
    word_t word;
    int size;
    int count;
    size = cell_size(item.bytes);
    count = size - 16 * k;
    if (count < 0) count = 0;
    if (count > 16) count = 16;
    word = '0;
    word[127:0] = item.data[128*k +: 128];
    word[132:128] = 5'(count);
    word[133] = item.start && (k == 0);
    word[134] = item.last && (k == data_words(item.bytes) - 1);
    return word;
  endfunction

  function automatic logic [1023:0] pattern_data(int seed);
    /* verilator no_inline_task */
    logic [1023:0] data;
    for (int i = 0; i < 128; i++) data[8*i +: 8] = 8'((seed + 37 * i) % 256);
    return data;
  endfunction

  function automatic logic [1023:0] random_data();
    /* verilator no_inline_task */
    logic [1023:0] data;
    for (int i = 0; i < 32; i++) data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic cell_t make_cell(int port, logic start, logic last, int bytes, logic [1023:0] data);
    /* verilator no_inline_task */
    cell_t item;
    item.port = 3'(port);
    item.start = start;
    item.last = last;
    item.bytes = 8'(bytes);
    item.data = data;
    return item;
  endfunction

  // Word activity as the MAC sees it
  function automatic logic word_active(word_t word);
    /* verilator no_inline_task */
    return word[135] || (word[132:128] != 5'd0);
  endfunction

  // Injection into a stored entry: returns the word as it leaves the decoder
  function automatic word_t inject_word(word_t word, int position_a, int position_b,
                                        output logic corrected, output logic uncorrectable);
    /* verilator no_inline_task */
    logic [143:0] flips;
    int count;
    flips = '0;
    if (position_a < 144) flips[position_a] = ~flips[position_a];
    if (position_b < 144) flips[position_b] = ~flips[position_b];
    count = $countones(flips);
    corrected = (count == 1);
    uncorrectable = (count == 2);
    if (count == 2) return {1'b1, word[134:0] ^ flips[134:0]};
    return word;
  endfunction

  // Configuration

  function automatic lane_map_t decode_map(config_t cfg);
    /* verilator no_inline_task */
    lane_map_t map;
    int width;
    int base;
    logic free;
    map = '0;
    for (int l = 0; l < LANES; l++) map.owner[l] = 4'd8;
    for (int p = 0; p < PORTS; p++) begin
      if (cfg.map[p][0]) begin
        width = 1 << cfg.map[p][2:1];
        base = int'(cfg.map[p][5:3]) & ~(width - 1);
        free = 1'b1;
        for (int j = 0; j < width; j++) if (map.owner[base + j] != 4'd8) free = 1'b0;
        if (free) begin
          map.width[p] = 4'(width);
          map.base[p] = 3'(base);
          for (int j = 0; j < width; j++) map.owner[base + j] = 4'(p);
        end
      end
    end
    return map;
  endfunction

  function automatic logic [31:0] map_entry(int width, int base);
    /* verilator no_inline_task */
    int log_width;
    log_width = (width >= 8) ? 3 : (width >= 4) ? 2 : (width >= 2) ? 1 : 0;
    return {26'd0, 3'(base), 2'(log_width), 1'b1};
  endfunction

  function automatic int rate_fixed(real words);
    /* verilator no_inline_task */
    return $rtoi(words * 4096.0 + 0.5);
  endfunction

  function automatic logic [31:0] pace_entry(real words, int burst);
    /* verilator no_inline_task */
    return {4'd0, 12'(burst), 16'(rate_fixed(words))};
  endfunction

  function automatic logic is_shadow(logic [7:0] addr);
    /* verilator no_inline_task */
    return addr <= ADDR_INJECT;
  endfunction

  function automatic logic is_readable(logic [7:0] addr);
    /* verilator no_inline_task */
    return is_shadow(addr) || addr == ADDR_SWAP || addr == ADDR_EMPTY ||
           (addr >= ADDR_ECC && addr <= ADDR_ECC + 8'd7);
  endfunction

  function automatic logic is_writable(logic [7:0] addr);
    /* verilator no_inline_task */
    return is_shadow(addr) || addr == ADDR_SWAP;
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] addr);
    /* verilator no_inline_task */
    if (addr < ADDR_PACE) return 32'h0000_00ff;
    if (addr < ADDR_MAP) return 32'h0fff_ffff;
    if (addr < ADDR_INJECT) return 32'h0000_003f;
    if (addr == ADDR_INJECT) return 32'h00ff_ffff;
    if (addr == ADDR_SWAP) return 32'h0000_0003;
    if (addr == ADDR_EMPTY) return 32'h0000_00ff;
    if (addr >= ADDR_ECC && addr <= ADDR_ECC + 8'd7) return 32'hffff_ffff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_read(config_t cfg, logic [7:0] addr);
    /* verilator no_inline_task */
    if (addr < ADDR_PACE) return {24'd0, cfg.cal[addr[5:0]]};
    if (addr < ADDR_MAP) return cfg.pace[addr[2:0]] & register_mask(addr);
    if (addr < ADDR_INJECT) return cfg.map[addr[2:0]] & register_mask(addr);
    return cfg.inject & register_mask(addr);
  endfunction

  function automatic config_t config_write(config_t cfg, logic [7:0] addr, logic [31:0] data);
    /* verilator no_inline_task */
    config_t result;
    result = cfg;
    if (addr < ADDR_PACE) result.cal[addr[5:0]] = data[7:0];
    else if (addr < ADDR_MAP) result.pace[addr[2:0]] = data & register_mask(addr);
    else if (addr < ADDR_INJECT) result.map[addr[2:0]] = data & register_mask(addr);
    else if (addr == ADDR_INJECT) result.inject = data & register_mask(addr);
    return result;
  endfunction

  function automatic frame_t make_frame(int hop, logic [1:0] op, logic [7:0] addr, logic [31:0] data);
    /* verilator no_inline_task */
    return {6'(hop), op, addr, data};
  endfunction

endpackage
