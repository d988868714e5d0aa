// Cell source

module edb_cell_source;
  import edb_tb_pkg::*;

  // In ordered mode the oldest cell is offered until taken. Otherwise the oldest cell
  // of a ready port is offered, and a cell for a port that is not ready is offered
  // when no port is ready, so that the ready gating is exercised too.
  logic ordered = 1'b1;
  cell_t cells [$];
  int offered_index = -1;

  longint accepted = 0;
  longint accepted_port [PORTS];
  longint last_accept [PORTS];
  longint first_offer = -1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      accepted_port[p] = 0;
      last_accept[p] = -1;
    end
  end

  function automatic void push(cell_t item);
    cells.push_back(item);
  endfunction

  function automatic int pending();
    return cells.size();
  endfunction

  function automatic int pending_port(int port);
    int count;
    count = 0;
    foreach (cells[i]) if (cells[i].port == 3'(port)) count++;
    return count;
  endfunction

  function automatic void clear();
    cells.delete();
  endfunction

  // Choose this cycle's offer
  function automatic logic offer(logic [7:0] ready, output cell_t item);
    int limit;
    offered_index = -1;
    if (cells.size() == 0) begin
      item = make_cell($urandom_range(7), 1'($urandom), 1'($urandom), $urandom_range(255), random_data());
      return 1'b0;
    end
    offered_index = 0;
    if (!ordered) begin
      limit = (cells.size() < 64) ? cells.size() : 64;
      for (int i = 0; i < limit; i++) begin
        if (ready[cells[i].port]) begin
          offered_index = i;
          break;
        end
      end
    end
    item = cells[offered_index];
    return 1'b1;
  endfunction

  function automatic void take(longint cycle);
    cell_t item;
    item = cells[offered_index];
    cells.delete(offered_index);
    accepted++;
    accepted_port[item.port]++;
    last_accept[item.port] = cycle;
  endfunction

endmodule
