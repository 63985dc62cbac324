// Slot arbiter: at most one operation a cycle over both banks, charged to its client on the grant edge.
// Booked operations (tag writes and invalidations of a bank, response cycles for data from memory) go
// first, then client lookups, in-budget clients round-robin ahead of those that have run out. A bank
// takes at most one operation every other cycle. After a replay the arbiter holds the port's later reads
// back for order and reserves the bank's fill entries for the replayed read. It also runs the region
// change: it closes the ports, waits for every accepted request and fill to finish, takes the new base
// and sweeps the tags.
module slc_arbiter
  import slc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // client requests
  input  logic [NUM_CLIENTS-1:0]            request_valid,
  input  logic [NUM_CLIENTS-1:0]            request_bank,
  input  logic [NUM_CLIENTS-1:0]            request_write,
  input  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] request_entry,
  input  logic [1:0]                        preload_part,
  output logic [NUM_CLIENTS-1:0]            client_grant,

  // the granted lookup
  output logic                              lookup_grant,
  output logic                              lookup_bank,
  output logic [1:0]                        lookup_part,
  output logic                              lookup_part_known,

  // booked slots
  input  logic [NUM_BANKS-1:0]              book_tag_valid,
  input  logic [NUM_BANKS-1:0][2:0]         book_tag_client,
  output logic [NUM_BANKS-1:0]              tag_grant,
  input  logic [NUM_BANKS-1:0]              book_response_valid,
  input  logic [NUM_BANKS-1:0][2:0]         book_response_client,
  output logic [NUM_BANKS-1:0]              response_grant,
  input  logic                              wtb_book_valid,
  input  logic [2:0]                        wtb_book_client,
  input  logic                              wtb_book_bank,
  output logic                              wtb_response_grant,
  input  logic [NUM_BANKS-1:0]              client_ok,
  input  logic [NUM_BANKS-1:0]              write_ok,
  input  logic                              wtb_release,

  // read decisions of each bank, a cycle after the compare
  input  logic [NUM_BANKS-1:0]              decision_valid,
  input  logic [NUM_BANKS-1:0][2:0]         decision_client,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] decision_entry,
  input  logic [NUM_BANKS-1:0]              decision_replay,
  input  logic [NUM_BANKS-1:0]              decision_ordered,
  input  logic [NUM_BANKS-1:0]              decision_self,
  input  logic [NUM_BANKS-1:0]              late_replay,
  input  logic [NUM_BANKS-1:0][2:0]         late_replay_client,
  input  logic [NUM_BANKS-1:0][ENTRY_BITS-1:0] late_replay_entry,

  // port order and fill reservation, to the banks
  output logic [NUM_PORTS-1:0]              order_hold,
  output logic [NUM_BANKS-1:0]              reserve_valid,
  output logic [NUM_BANKS-1:0]              reserve_active,
  output logic [2:0]                        reserve_client,
  output logic [ENTRY_BITS-1:0]             reserve_entry,

  // partition state
  input  logic                              tick,
  input  logic                              part_known,
  input  logic [1:0]                        running_part,
  input  logic                              period_boundary,

  // region change
  input  logic                              region_base_write,
  input  logic [5:0]                        region_base,
  input  logic [NUM_PORTS-1:0]              port_drained,
  input  logic [NUM_BANKS-1:0]              bank_idle,
  input  logic [NUM_BANKS-1:0]              reserve_ready,
  input  logic                              preload_idle,
  output logic                              port_open,
  output logic                              preload_pause,
  output logic [5:0]                        active_base,
  output logic                              sweep_busy,
  output logic                              chain_hold,
  output logic                              sweep_valid,
  output logic [7:0]                        sweep_index,

  // register chain
  input  reg_chain_t                        chain_in,
  output reg_chain_t                        chain_out
);

  // ---------------------------------------------------------------------------------------------
  // region change and tag sweep

  typedef enum logic [1:0] {
    OPEN,
    DRAIN,
    SWEEP
  } region_state_t;

  region_state_t region_state;
  logic          change_pending;
  logic          sweep_phase;
  logic          reset_sweep;
  logic          drained;

  assign drained = (&port_drained) & (&bank_idle) & preload_idle;
  assign sweep_valid = (region_state == SWEEP) & sweep_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_state <= SWEEP;
      change_pending <= 1'b0;
      sweep_phase <= 1'b0;
      sweep_index <= 8'd0;
      reset_sweep <= 1'b1;
      active_base <= 6'd0;
    end else begin
      if (region_base_write) begin
        change_pending <= 1'b1;
      end
      case (region_state)
        OPEN: begin
          if (change_pending) begin
            region_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            active_base <= region_base;
            change_pending <= region_base_write;
            sweep_phase <= 1'b0;
            sweep_index <= 8'd0;
            region_state <= SWEEP;
          end
        end
        default: begin
          sweep_phase <= ~sweep_phase;
          if (sweep_phase) begin
            sweep_index <= sweep_index + 8'd1;
            if (sweep_index == 8'hFF) begin
              reset_sweep <= 1'b0;
              region_state <= (change_pending | region_base_write) ? DRAIN : OPEN;
            end
          end
        end
      endcase
    end
  end

  assign port_open = (region_state == OPEN) & ~change_pending & ~region_base_write;
  assign preload_pause = ~port_open;
  assign sweep_busy = (region_state != OPEN) | change_pending;
  assign chain_hold = reset_sweep;

  // ---------------------------------------------------------------------------------------------
  // budgets

  localparam int BUDGETS = NUM_CLIENTS * NUM_BANKS * NUM_PARTS;

  logic [BUDGETS-1:0][15:0]                  budget;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0][15:0] live;
  logic [NUM_CLIENTS-1:0]                    in_budget;

  function automatic int budget_index(input int client, input int bank, input int part);
    return client * NUM_BANKS * NUM_PARTS + bank * NUM_PARTS + part;
  endfunction

  // live_left holds live != 0 and live_one holds live == 1 as flops, so that the grant does not
  // wait for a 16-bit compare
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] live_left;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] live_one;

  always_comb begin
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      in_budget[client] = ~part_known | live_left[client][request_bank[client]];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // grant

  // lowest set bit of a client vector
  function automatic logic [NUM_CLIENTS-1:0] lowest(input logic [NUM_CLIENTS-1:0] clients);
    return clients & (~clients + 1'b1);
  endfunction

  logic [NUM_BANKS-1:0]   bank_taken;
  logic [NUM_BANKS-1:0]   bank_free;
  logic [3:0]             write_tokens;
  logic [3:0]             write_tokens_next;
  logic                   tokens_left;
  logic [NUM_BANKS-1:0]   read_ready;
  logic [NUM_BANKS-1:0]   write_ready;
  logic [NUM_CLIENTS-1:0] eligible;
  logic [NUM_CLIENTS-1:0] first_choice;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0] after_last;
  logic [NUM_CLIENTS-1:0] after_last_own;
  logic [NUM_CLIENTS-1:0] pick;
  logic                   client_slot;
  logic                   client_wins;
  logic [NUM_CLIENTS-1:0] holder_gate;

  assign bank_free = ~bank_taken;

  // Every term is a flop or close to one, so that the grant is a short pick. tokens_left holds
  // write_tokens != 0 a cycle ahead, like live_left.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_ready[bank] = bank_free[bank] & client_ok[bank];
      write_ready[bank] = read_ready[bank] & write_ok[bank] & tokens_left;
    end
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      eligible[client] = request_valid[client] & ~holder_gate[client]
                       & (request_write[client] ? write_ready[request_bank[client]]
                                                : read_ready[request_bank[client]]);
      after_last_own[client] = after_last[request_bank[client]][client];
    end
    eligible[CLIENT_PRELOAD] = eligible[CLIENT_PRELOAD] & ~preload_pause;
  end

  assign first_choice = eligible & in_budget;

  // Round robin after the last winner, in-budget clients first. Each bank keeps its own mask of the
  // clients numbered above its last winner, and a client is judged in the mask of the bank that it
  // asks for, so winners in one bank never push a waiting client of the other bank back.
  always_comb begin
    if ((first_choice & after_last_own) != '0) begin
      pick = lowest(first_choice & after_last_own);
    end else if (first_choice != '0) begin
      pick = lowest(first_choice);
    end else if ((eligible & after_last_own) != '0) begin
      pick = lowest(eligible & after_last_own);
    end else begin
      pick = lowest(eligible);
    end
  end

  // booked operations in a fixed order, then one client
  always_comb begin
    tag_grant = '0;
    response_grant = '0;
    wtb_response_grant = 1'b0;
    if (region_state != SWEEP) begin
      if (book_tag_valid[0] && bank_free[0]) begin
        tag_grant[0] = 1'b1;
      end else if (book_tag_valid[1] && bank_free[1]) begin
        tag_grant[1] = 1'b1;
      end else if (book_response_valid[0]) begin
        response_grant[0] = 1'b1;
      end else if (book_response_valid[1]) begin
        response_grant[1] = 1'b1;
      end else if (wtb_book_valid) begin
        wtb_response_grant = 1'b1;
      end
    end
  end

  assign client_slot = (region_state != SWEEP) & ~(book_tag_valid[0] & bank_free[0])
                     & ~(book_tag_valid[1] & bank_free[1]) & ~(|book_response_valid) & ~wtb_book_valid;
  assign client_grant = pick & {NUM_CLIENTS{client_slot}};
  assign client_wins = |client_grant;
  assign lookup_grant = client_wins;
  assign lookup_bank = |(request_bank & client_grant);
  assign lookup_part = client_grant[CLIENT_PRELOAD] ? preload_part : running_part;
  assign lookup_part_known = client_grant[CLIENT_PRELOAD] | part_known;

  // The slot is charged to one client and bank. At most one grant is made in a cycle, so the terms
  // never meet.
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] charge;

  always_comb begin
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        charge[client][bank] = (client_grant[client] & (request_bank[client] == bank[0]))
                             | (tag_grant[bank] & (book_tag_client[bank] == 3'(client)))
                             | (response_grant[bank] & (book_response_client[bank] == 3'(client)))
                             | (wtb_response_grant & (wtb_book_client == 3'(client)) & (wtb_book_bank == bank[0]));
      end
    end
  end

  assign write_tokens_next = write_tokens - 4'(|(request_write & client_grant)) + 4'(wtb_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_taken <= '0;
      after_last <= '0;
      write_tokens <= 4'(WTB_DEPTH);
      tokens_left <= 1'b1;
    end else begin
      bank_taken[0] <= tag_grant[0] | sweep_valid | (client_wins & ~lookup_bank);
      bank_taken[1] <= tag_grant[1] | sweep_valid | (client_wins & lookup_bank);
      if (client_wins) begin
        after_last[lookup_bank] <= ~(client_grant | (client_grant - 1'b1));
      end
      write_tokens <= write_tokens_next;
      tokens_left <= (write_tokens_next != 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '1;
      live_left <= '1;
      live_one <= '0;
    end else begin
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          if (tick || period_boundary) begin
            live[client][bank] <= budget[budget_index(client, bank, 0) + int'(running_part)];
            live_left[client][bank] <= (budget[budget_index(client, bank, 0) + int'(running_part)] != 16'd0);
            live_one[client][bank] <= (budget[budget_index(client, bank, 0) + int'(running_part)] == 16'd1);
          end else if (charge[client][bank] && live_left[client][bank]) begin
            live[client][bank] <= live[client][bank] - 16'd1;
            live_left[client][bank] <= (live[client][bank] != 16'd1);
            live_one[client][bank] <= (live[client][bank] == 16'd2);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // port order hold

  // A port's reads take effect in its order, so once a read is replayed, every later read of that
  // port is replayed as well until the first one is granted again. The hold is set from the
  // decision report, two cycles after the compare, which is the earliest compare of the port's
  // next read, and the banks sample it in every cycle of a lookup, so a read granted before the
  // hold clears is caught too. Replays that the hold itself causes leave it alone. A hit that a
  // double-bit error turns into a replay is reported three cycles later. It was not held back, so
  // it is the port's oldest read without data, and the hold moves to it. The port's next read may
  // compare before that move and be replayed on its own, and its report then leaves the hold with
  // the older read.
  logic [NUM_PORTS-1:0]                 hold_valid;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] hold_entry;
  logic [NUM_PORTS-1:0]                 hold_valid_next;
  logic [NUM_PORTS-1:0][ENTRY_BITS-1:0] hold_entry_next;
  logic [NUM_BANKS-1:0]                 own_replay;
  logic [NUM_PORTS-1:0]                 hold_overlap;
  logic [NUM_PORTS-1:0]                 hold_late;
  logic [NUM_PORTS-1:0]                 hold_late_next;

  assign own_replay = decision_valid & decision_replay & ~decision_ordered;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      hold_valid_next[port] = hold_valid[port];
      hold_entry_next[port] = hold_entry[port];
      hold_late_next[port] = hold_late[port];
      hold_overlap[port] = 1'b0;
      if (client_grant[port] && request_entry[port] == hold_entry[port]) begin
        hold_valid_next[port] = 1'b0;
        hold_late_next[port] = 1'b0;
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (own_replay[bank] && decision_client[bank] == 3'(port)) begin
          hold_overlap[port] = hold_valid[port] & ~hold_late[port];
          if (!hold_valid[port]) begin
            hold_valid_next[port] = 1'b1;
            hold_entry_next[port] = decision_entry[bank];
          end
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (late_replay[bank] && late_replay_client[bank] == 3'(port)) begin
          hold_valid_next[port] = 1'b1;
          hold_entry_next[port] = late_replay_entry[bank];
          hold_late_next[port] = 1'b1;
        end
      end
      if (region_state == SWEEP) begin
        hold_valid_next[port] = 1'b0;
        hold_late_next[port] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_late <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      hold_late <= hold_late_next;
    end
  end

  always_ff @(posedge clk) begin
    hold_entry <= hold_entry_next;
  end

  assign order_hold = hold_valid;

  // ---------------------------------------------------------------------------------------------
  // fill reservation

  // A replayed read competes again as a new lookup, and other clients' misses can take the fill
  // entries and victims that free up, or fetch its line again, every time. One reservation goes
  // round the clients that wait with a replayed read, and the holder keeps it until its read is
  // decided without a replay. While the holder has slots left in the bank, the reservation is
  // active there. The bank then replays every other lookup that would take a fill entry, and the
  // other clients that wait in that bank are not granted there, since their reads would only be
  // replayed. Out of slots, the holder keeps its turn, but the bank is left alone until the next
  // period, so that the other clients keep the misses that their budgets pay for. After its first
  // lookup under the reservation, and for its last slot of a period, the holder is granted in the
  // bank only when the bank has room for its held read, so that it spends no slot on a lookup that
  // would be replayed again. A client whose budget for the bank is zero in the running partition
  // is never granted in budget, so it neither takes the reservation nor keeps it.
  logic [NUM_CLIENTS-1:0]                 waiting;
  logic [NUM_CLIENTS-1:0]                 waiting_bank;
  logic [NUM_CLIENTS-1:0][ENTRY_BITS-1:0] waiting_entry;
  logic [NUM_CLIENTS-1:0]                 waiting_next;
  logic [NUM_CLIENTS-1:0]                 waiting_bank_next;
  logic [NUM_CLIENTS-1:0][ENTRY_BITS-1:0] waiting_entry_next;
  logic [NUM_CLIENTS-1:0]                 candidate;
  logic [NUM_CLIENTS-1:0]                 token_after_last;
  logic [NUM_CLIENTS-1:0]                 token_pick;
  logic                                   token_valid;
  logic [2:0]                             token_client;
  logic                                   token_bank;
  logic [ENTRY_BITS-1:0]                  token_entry;
  logic                                   token_valid_next;
  logic [2:0]                             token_client_next;
  logic                                   token_bank_next;
  logic [ENTRY_BITS-1:0]                  token_entry_next;
  logic                                   token_done;
  logic                                   holder_unbudgeted;
  logic                                   token_release;
  logic                                   preload_stop;
  logic                                   preload_in_flight;
  logic                                   preload_in_flight_next;
  logic                                   preload_stale;
  logic [NUM_BANKS-1:0]                   decision_taken;
  logic [NUM_BANKS-1:0]                   report_start;
  logic [NUM_BANKS-1:0]                   report_end;

  // budget_set holds budget != 0 for the running partition, reloaded with the live counters
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] budget_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_set <= '1;
    end else if (tick || period_boundary) begin
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          budget_set[client][bank] <= (budget[budget_index(client, bank, 0) + int'(running_part)] != 16'd0);
        end
      end
    end
  end

  // A tick or a region change ends the preload walk, and the engine abandons its lookup, so the
  // decision of a lookup granted before that is ignored.
  assign preload_stop = tick | preload_pause;
  assign preload_in_flight_next = client_grant[CLIENT_PRELOAD]
                                | (preload_in_flight & ~(decision_valid[0] & (decision_client[0] == 3'(CLIENT_PRELOAD)))
                                                     & ~(decision_valid[1] & (decision_client[1] == 3'(CLIENT_PRELOAD))));

  // A read replayed by other clients' traffic starts a wait, and the same read decided otherwise
  // ends it. A replay that the client caused itself does neither: the read that its port waits for
  // is older, or the fills that it waits for are its own.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      decision_taken[bank] = decision_valid[bank]
                           & ~(preload_stale & (decision_client[bank] == 3'(CLIENT_PRELOAD)));
      report_start[bank] = decision_taken[bank] & decision_replay[bank] & ~decision_self[bank];
      report_end[bank] = decision_taken[bank] & ~decision_replay[bank];
    end
  end

  // waiting flags, the first read of a client that starts a wait is kept until it ends
  always_comb begin
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      waiting_next[client] = waiting[client];
      waiting_bank_next[client] = waiting_bank[client];
      waiting_entry_next[client] = waiting_entry[client];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (decision_client[bank] == 3'(client)) begin
          if (report_start[bank] && !waiting_next[client]) begin
            waiting_next[client] = 1'b1;
            waiting_bank_next[client] = bank[0];
            waiting_entry_next[client] = decision_entry[bank];
          end else if (report_end[bank] && waiting_next[client] && waiting_bank_next[client] == bank[0]
                       && waiting_entry_next[client] == decision_entry[bank]) begin
            waiting_next[client] = 1'b0;
          end
        end
      end
      if (region_state == SWEEP) begin
        waiting_next[client] = 1'b0;
      end
    end
    if (preload_stop) begin
      waiting_next[CLIENT_PRELOAD] = 1'b0;
    end
  end

  // the next holder, round-robin after the last one among waiting clients with a budget in their bank
  always_comb begin
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      candidate[client] = waiting[client] & waiting_next[client]
                        & (~part_known | budget_set[client][waiting_bank_next[client]]);
    end
    if ((candidate & token_after_last) != '0) begin
      token_pick = lowest(candidate & token_after_last);
    end else begin
      token_pick = lowest(candidate);
    end
  end

  // release
  always_comb begin
    token_done = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (decision_taken[bank] && decision_client[bank] == token_client && bank[0] == token_bank
          && decision_entry[bank] == token_entry && !decision_replay[bank]) begin
        token_done = 1'b1;
      end
    end
  end

  assign holder_unbudgeted = part_known & ~budget_set[token_client][token_bank];
  assign token_release = token_done | holder_unbudgeted
                       | ((token_client == 3'(CLIENT_PRELOAD)) & preload_stop)
                       | (region_state == SWEEP);

  always_comb begin
    token_valid_next = token_valid & ~token_release;
    token_client_next = token_client;
    token_bank_next = token_bank;
    token_entry_next = token_entry;
    if (!token_valid) begin
      token_valid_next = (candidate != '0);
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        if (token_pick[client]) begin
          token_client_next = 3'(client);
          token_bank_next = waiting_bank_next[client];
          token_entry_next = waiting_entry_next[client];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      token_valid <= 1'b0;
      token_client <= 3'd0;
      token_after_last <= '0;
      preload_in_flight <= 1'b0;
      preload_stale <= 1'b0;
    end else begin
      waiting <= waiting_next;
      token_valid <= token_valid_next;
      token_client <= token_client_next;
      if (!token_valid && candidate != '0) begin
        token_after_last <= ~(token_pick | (token_pick - 1'b1));
      end
      preload_in_flight <= preload_in_flight_next;
      preload_stale <= (preload_stale | preload_stop) & preload_in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    waiting_bank <= waiting_bank_next;
    waiting_entry <= waiting_entry_next;
    token_bank <= token_bank_next;
    token_entry <= token_entry_next;
  end

  assign reserve_valid = {token_valid & token_bank, token_valid & ~token_bank};
  assign reserve_client = token_client;
  assign reserve_entry = token_entry;

  // active reservation
  // It stays active for three cycles after each grant of the holder in the bank, so that a lookup
  // granted just before the holder's last slot still meets it at its compare.
  logic       holder_live;
  logic       holder_granted;
  logic [2:0] holder_recent;
  logic       reserve_on;
  logic       reserve_on_last;
  logic       holder_clear;

  always_comb begin
    holder_live = 1'b0;
    holder_granted = 1'b0;
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      if (token_client == 3'(client)) begin
        holder_live = live_left[client][token_bank];
        holder_granted = client_grant[client] & (request_bank[client] == token_bank);
      end
    end
  end

  assign reserve_on = token_valid & (~part_known | holder_live | (holder_recent != '0));
  assign reserve_active = {reserve_on & token_bank, reserve_on & ~token_bank};

  // The bank has room for the held read once it shows it in a cycle after two of active
  // reservation, because a lookup that met no reservation still allocates in the cycle after its
  // compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holder_recent <= '0;
      reserve_on_last <= 1'b0;
      holder_clear <= 1'b0;
    end else begin
      holder_recent <= {holder_recent[1:0], token_valid & holder_granted};
      reserve_on_last <= reserve_on;
      holder_clear <= reserve_on & reserve_on_last & reserve_ready[token_bank];
    end
  end

  // A waiting client's lookups in a bank where another client's reservation is active would only
  // be replayed, so they wait, a cycle late, until the reservation ends or goes idle.
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] deferred;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred <= '0;
    end else begin
      for (int client = 0; client < NUM_CLIENTS; client++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          deferred[client][bank] <= waiting[client] & (waiting_bank[client] == bank[0]) & reserve_on
                                  & (token_bank == bank[0]) & (token_client != 3'(client));
        end
      end
    end
  end

  // holder's wait for room
  // Once its held read has looked up under the reservation, and always for its last slot, the
  // holder is granted in the bank only when the bank has room for that read.
  logic holder_held_entry;
  logic holder_seen;

  always_comb begin
    holder_held_entry = (token_client == 3'(CLIENT_PRELOAD));
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (token_client == 3'(port)) begin
        holder_held_entry = (request_entry[port] == token_entry);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holder_seen <= 1'b0;
    end else begin
      holder_seen <= token_valid & ~token_release & (holder_seen | (holder_granted & holder_held_entry));
    end
  end

  always_comb begin
    for (int client = 0; client < NUM_CLIENTS; client++) begin
      holder_gate[client] = (token_valid & part_known & (token_client == 3'(client))
                             & (request_bank[client] == token_bank)
                             & (live_one[client][token_bank] | holder_seen) & ~holder_clear)
                          | deferred[client][request_bank[client]];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // BUDGET registers

  logic        access;
  logic        write_access;
  logic        owned;
  logic [5:0]  budget_offset;
  logic [15:0] offset_full;
  logic [31:0] read_data;

  assign access = chain_in.valid;
  assign write_access = chain_in.valid & chain_in.write;
  assign offset_full = chain_in.addr - REG_BUDGET;
  assign budget_offset = offset_full[5:0];
  assign owned = (chain_in.addr >= REG_BUDGET) && (offset_full < 16'(BUDGETS));
  always_comb begin
    read_data = 32'd0;
    for (int index = 0; index < BUDGETS; index++) begin
      if (budget_offset == 6'(index)) begin
        read_data[15:0] = budget[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget <= '1;
    end else begin
      for (int index = 0; index < BUDGETS; index++) begin
        if (write_access && owned && budget_offset == 6'(index)) begin
          budget[index] <= chain_in.data[15:0];
        end
      end
    end
  end

  // chain stage
  logic        stage_valid;
  logic        stage_ack;
  logic        stage_write;
  logic [15:0] stage_addr;
  logic [31:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_ack <= 1'b0;
    end else begin
      stage_valid <= chain_in.valid;
      stage_ack <= chain_in.ack | (access & owned);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_in.valid) begin
      stage_write <= chain_in.write;
      stage_addr <= chain_in.addr;
      stage_data <= (owned && !chain_in.write) ? read_data : chain_in.data;
    end
  end

  assign chain_out = '{valid: stage_valid, write: stage_write, addr: stage_addr, data: stage_data, ack: stage_ack};

  // one operation a cycle, and a bank at most every other cycle
  logic [NUM_CLIENTS+2*NUM_BANKS:0] slot_taken;

  assign slot_taken = {client_grant, tag_grant, response_grant, wtb_response_grant};

  always_ff @(posedge clk) begin
    a_one_slot: assert ((slot_taken & (slot_taken - 1'b1)) == '0);
    a_bank_spacing: assert (!(bank_taken[0] && (tag_grant[0] || (client_wins && !lookup_bank))));
    a_hold_single: assert ((hold_overlap == '0) !== 1'b0);
  end

endmodule
