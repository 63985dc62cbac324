// Port front end: takes requests into QUEUE_DEPTH entries, offers one at a time to the arbiter and
// returns the responses in request order through two slots at the pins. New requests are offered
// strictly in order, and replayed reads go again ahead of them, oldest first, together with every
// younger read that had already started. A write waits while any older read waits for data, and a
// non-cacheable request goes alone.
module slc_port
  import slc_pkg::*;
#(
  parameter int WDATA_BITS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // requester side
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  input  logic [31:0]           req_addr,
  input  logic [WDATA_BITS-1:0] req_wdata,
  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [127:0]          rsp_data,
  output logic                  rsp_error,

  // region control
  input  logic                  port_open,
  input  logic [5:0]            region_base,
  output logic                  drained,

  // offer to the arbiter and the request crossbar
  output logic                  issue_valid,
  output logic                  issue_bank,
  output logic                  issue_write,
  output logic                  issue_noncacheable,
  output logic [ENTRY_BITS-1:0] issue_entry,
  output logic [LINE_BITS-1:0]  issue_line,
  output logic [1:0]            issue_word,
  output logic [127:0]          issue_wdata,
  input  logic                  grant,

  // response bus
  input  logic                  response_valid,
  input  logic [ENTRY_BITS-1:0] response_entry,
  input  logic [1:0]            response_kind,
  input  logic                  response_error,
  input  logic [127:0]          response_data
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 3);

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [127:0] widen(input logic [WDATA_BITS-1:0] data);
    return {(128 / WDATA_BITS){data}};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clock gate

  logic gated_clk;
  logic gate_enable;
  logic awake;

  slc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------------------------
  // entries

  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0]                  entry_started;
  logic [DEPTH-1:0]                  entry_waiting;
  logic [DEPTH-1:0]                  entry_stale;
  logic [DEPTH-1:0]                  entry_done;
  logic [DEPTH-1:0]                  entry_write;
  logic [DEPTH-1:0]                  entry_noncacheable;
  logic [DEPTH-1:0][LINE_BITS-1:0]   entry_line;
  logic [DEPTH-1:0][1:0]             entry_word;
  logic [DEPTH-1:0][WDATA_BITS-1:0]  entry_wdata;
  logic [DEPTH-1:0]                  entry_error;
  logic [DEPTH-1:0][127:0]           entry_data;

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] issue_pointer;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] response_index;
  logic [COUNT_BITS-1:0] count;

  logic accept;
  logic transfer;
  logic request_noncacheable;

  assign accept = req_valid & req_ready;
  assign transfer = rsp_valid & rsp_ready;
  assign request_noncacheable = (req_addr[31:26] != region_base);
  assign response_index = response_entry[INDEX_BITS-1:0];

  // A stale entry had its lookup in flight when an older read was replayed, so its response is
  // taken as a replay, whatever its kind.
  logic landed_data;
  logic landed_replay;

  assign landed_data = response_valid & (response_kind == RSP_DATA) & ~entry_stale[response_index];
  assign landed_replay = response_valid & ((response_kind == RSP_REPLAY) | entry_stale[response_index]);

  // ---------------------------------------------------------------------------------------------
  // next offer

  logic [DEPTH-1:0]      outstanding;
  logic [DEPTH-1:0]      replays;
  logic [DEPTH-1:0]      from_head;
  logic [DEPTH-1:0]      first_replays;
  logic                  quiet;
  logic                  fresh_exists;
  logic                  offer_valid;
  logic [INDEX_BITS-1:0] offer_entry;

  assign outstanding = entry_valid & entry_started & ~entry_done;
  assign replays = outstanding & entry_waiting;

  // Entries from the head to the end of the array are older than those that wrapped round to its start.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      from_head[entry] = (INDEX_BITS'(entry) >= head);
    end
  end

  // Replayed reads go again oldest first, and nothing is offered while a stale lookup is still in
  // flight, because that read is older than the requests behind it. A write waits behind every
  // older read that has no data yet, because that read may still be replayed and AXI does not order
  // a read against a later write.
  logic stale_outstanding;
  logic write_blocked;

  assign stale_outstanding = ((outstanding & entry_stale) != '0);
  assign first_replays = ((replays & from_head) != '0) ? (replays & from_head) : replays;
  assign quiet = ((entry_valid & ~entry_done) == '0);
  assign fresh_exists = entry_valid[issue_pointer] & ~entry_started[issue_pointer];
  assign write_blocked = ((outstanding & ~entry_write) != '0);

  always_comb begin
    offer_valid = 1'b0;
    offer_entry = issue_pointer;
    if (stale_outstanding) begin
      offer_valid = 1'b0;
    end else if (replays != '0) begin
      offer_valid = 1'b1;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (first_replays[entry]) begin
          offer_entry = INDEX_BITS'(entry);
        end
      end
    end else if ((outstanding & entry_noncacheable) != '0) begin
      offer_valid = 1'b0;
    end else if (fresh_exists) begin
      if (entry_noncacheable[issue_pointer]) begin
        offer_valid = (outstanding == '0);
      end else if (entry_write[issue_pointer]) begin
        offer_valid = ~write_blocked;
      end else begin
        offer_valid = 1'b1;
      end
    end
  end

  // direct offer from the pins
  // When the entries hold nothing to offer, the pins go straight into the offer register, so that a
  // request is granted in the cycle after its handshake. A quiet port takes any request this way. A
  // busy one takes a cacheable read, or a write while no read is outstanding, and never in the cycle
  // when a replay lands. Nothing is on offer then, so the port was not granted in this cycle either.
  logic busy_direct;
  logic direct_select;
  logic direct_read;
  logic direct_write;
  logic reads_outstanding;

  assign busy_direct = ~quiet & ~fresh_exists & (replays == '0) & ((outstanding & entry_noncacheable) == '0)
                     & ~stale_outstanding;
  assign direct_select = quiet | busy_direct;
  assign reads_outstanding = ((outstanding & ~entry_write) != '0);
  assign direct_read = req_ready & busy_direct & ~landed_replay;
  assign direct_write = direct_read & ~reads_outstanding;

  // The offer is a cycle old, so it is dropped for one cycle after a grant. That is also the rule
  // that a port is granted at most once every two cycles. It is dropped as well after a cycle in
  // which a replay landed, because the replayed entry may be older than the one on offer and must
  // go first. Only replays drop it, because hits land seven cycles after their grant, in the
  // parity of the next grant of a streaming port.
  // The offer register loads the pins whenever direct_select is high, so req_valid, which arrives
  // late, only sets the valid bit. The region compare meets it in the last gate.
  logic offer_kept;
  logic direct_taken;

  assign offer_kept = offer_valid & ~grant & ~landed_replay;
  assign direct_taken = req_ready & quiet
                      | ((req_write ? direct_write : direct_read) & ~request_noncacheable);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= offer_kept | (req_valid & direct_taken);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (direct_select) begin
      issue_index <= tail;
      issue_write <= req_write;
      issue_line <= req_addr[31:4];
      issue_word <= req_addr[3:2];
      issue_wdata <= widen(req_wdata);
    end else begin
      issue_index <= offer_entry;
      issue_write <= entry_write[offer_entry];
      issue_line <= entry_line[offer_entry];
      issue_word <= entry_word[offer_entry];
      issue_wdata <= widen(entry_wdata[offer_entry]);
    end
  end

  // The offer's kind is decoded from its line, since the base only changes while the ports are
  // closed. That keeps the region compare of the pins off the offer register.
  assign issue_noncacheable = (issue_line[LINE_BITS-1 -: 6] != region_base);
  assign issue_bank = issue_line[0];
  assign issue_entry = ENTRY_BITS'(issue_index);

  // ---------------------------------------------------------------------------------------------
  // reads that look up again

  // When an entry's response is taken as a replay, every younger read that has started must look
  // up again after it, or it would take effect first. The arbiter's order hold already replays
  // those lookups in the banks, except one that a double-bit error overtook, so marking them is
  // cheap. A done one is offered again, and one in flight is marked stale.
  logic             replayed_from_head;
  logic [DEPTH-1:0] younger;
  logic [DEPTH-1:0] granted_now;
  logic [DEPTH-1:0] repeat_read;

  assign replayed_from_head = from_head[response_index];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (from_head[entry] == replayed_from_head) begin
        younger[entry] = (INDEX_BITS'(entry) > response_index);
      end else begin
        younger[entry] = replayed_from_head;
      end
      granted_now[entry] = grant & (issue_index == INDEX_BITS'(entry));
      repeat_read[entry] = landed_replay & younger[entry] & entry_valid[entry] & ~entry_write[entry]
                         & (entry_started[entry] | granted_now[entry]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // response slots at the pins

  // Two slots hold the next responses in order, and the pins show the one that slot_out names. Only
  // the slot valid bits, slot_out and req_ready see rsp_ready, which arrives late. The slot
  // registers load from flops and from the response bus alone, so a slot that a transfer frees is
  // filled again a cycle later, while the other slot goes out. The entry at the head is freed when
  // its response is loaded.
  logic [1:0]            slot_valid;
  logic [1:0][127:0]     slot_data;
  logic [1:0]            slot_error;
  logic                  slot_out;
  logic                  slot_in;
  logic                  load_done;
  logic                  arriving;
  logic                  load_data;
  logic                  load_slot;

  assign rsp_valid = slot_valid[slot_out];
  assign rsp_data = slot_data[slot_out];
  assign rsp_error = slot_error[slot_out];

  // A slot takes whatever arrives for the head, and a replay leaves it empty.
  assign load_done = entry_valid[head] & entry_done[head];
  assign arriving = response_valid & (response_index == head);
  assign load_data = ~slot_valid[slot_in] & (load_done | arriving);
  assign load_slot = ~slot_valid[slot_in] & (load_done | (arriving & landed_data));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_error <= '0;
      slot_out <= 1'b0;
      slot_in <= 1'b0;
    end else begin
      if (transfer) begin
        slot_valid[slot_out] <= 1'b0;
        slot_out <= ~slot_out;
      end
      if (load_data) begin
        slot_error[slot_in] <= load_done ? entry_error[head] : response_error;
      end
      if (load_slot) begin
        slot_valid[slot_in] <= 1'b1;
        slot_in <= ~slot_in;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_data) begin
      slot_data[slot_in] <= load_done ? entry_data[head] : response_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // entry state

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_started <= '0;
      entry_waiting <= '0;
      entry_stale <= '0;
      entry_done <= '0;
      head <= '0;
      tail <= '0;
      issue_pointer <= '0;
    end else begin
      if (load_slot) begin
        entry_valid[head] <= 1'b0;
        head <= following(head);
      end
      if (accept) begin
        entry_valid[tail] <= 1'b1;
        entry_started[tail] <= 1'b0;
        entry_waiting[tail] <= 1'b0;
        entry_stale[tail] <= 1'b0;
        entry_done[tail] <= 1'b0;
        tail <= following(tail);
      end
      if (grant) begin
        entry_started[issue_index] <= 1'b1;
        entry_waiting[issue_index] <= 1'b0;
        if (issue_index == issue_pointer && !entry_started[issue_index]) begin
          issue_pointer <= following(issue_pointer);
        end
      end
      if (landed_data) begin
        entry_done[response_index] <= 1'b1;
      end
      if (landed_replay) begin
        entry_waiting[response_index] <= 1'b1;
        entry_stale[response_index] <= 1'b0;
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (repeat_read[entry]) begin
          if (entry_done[entry]) begin
            entry_done[entry] <= 1'b0;
            entry_waiting[entry] <= 1'b1;
          end else if (granted_now[entry] || !entry_waiting[entry]) begin
            entry_stale[entry] <= 1'b1;
          end
        end
      end
    end
  end

  // The free entry at the tail takes the pins whenever req_ready is high, accepted or not, so that
  // req_valid, which arrives late, drives only the entries' control flops and not the wide enables
  // of their data. An entry's fields are read only while it is valid.
  always_ff @(posedge gated_clk) begin
    if (req_ready) begin
      entry_write[tail] <= req_write;
      entry_noncacheable[tail] <= request_noncacheable;
      entry_line[tail] <= req_addr[31:4];
      entry_word[tail] <= req_addr[3:2];
      entry_wdata[tail] <= req_wdata;
    end
    if (response_valid) begin
      entry_data[response_index] <= response_data;
      entry_error[response_index] <= response_error;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // held requests and req_ready

  // count holds the requests accepted and not yet answered, in entries and slots. req_ready is high
  // for the next cycle when the count after this edge, less a response that will then be on the pins
  // and is expected to leave because rsp_ready is high now, is below the depth. That lets an entry
  // turn in nine cycles. When rsp_ready falls in that very cycle, the count reaches DEPTH + 1 once,
  // with the response that stayed in a slot, so the entries never overflow. The four outcomes are
  // made from flops, and the late rsp_ready and accept only choose among them.
  logic [COUNT_BITS-1:0] leaving;
  logic                  ready_held_kept;
  logic                  ready_held_taken;
  logic                  ready_flowing_kept;
  logic                  ready_flowing_taken;
  logic                  ready_held;
  logic                  ready_flowing;

  assign leaving = COUNT_BITS'(rsp_valid) + COUNT_BITS'((&slot_valid) | load_slot);
  assign ready_held_kept = port_open & (count < COUNT_BITS'(DEPTH));
  assign ready_held_taken = port_open & (count < COUNT_BITS'(DEPTH - 1));
  assign ready_flowing_kept = port_open & (count < COUNT_BITS'(DEPTH) + leaving);
  assign ready_flowing_taken = port_open & (count < COUNT_BITS'(DEPTH - 1) + leaving);
  assign ready_held = accept ? ready_held_taken : ready_held_kept;
  assign ready_flowing = accept ? ready_flowing_taken : ready_flowing_kept;

  logic [COUNT_BITS-1:0] count_flowing;
  logic [COUNT_BITS-1:0] count_held_next;
  logic [COUNT_BITS-1:0] count_flowing_next;

  assign count_flowing = count - COUNT_BITS'(rsp_valid);
  assign count_held_next = accept ? count + 1'b1 : count;
  assign count_flowing_next = accept ? count_flowing + 1'b1 : count_flowing;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= rsp_ready ? count_flowing_next : count_held_next;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // status and gate

  // req_ready runs on the free clock, so that it follows port_open while the gate is shut. The
  // flops that it reads only move in cycles when the gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= rsp_ready ? ready_flowing : ready_held;
    end
  end

  // The gate sits early in the clock tree, and req_valid comes late from the pin, so the pin meets
  // only one or gate. Every other reason to clock the port is held in awake, a flop on the free
  // clock that is set a cycle ahead. Entries, responses and offers all start with an accepted
  // request, and req_valid wakes the port in that cycle. awake is set in reset, so that the gate
  // is open while the reset is low, because a simulation that starts in reset sees no reset edge
  // and resets the port's flops only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
    end else begin
      awake <= req_valid | (count != '0);
    end
  end

  assign drained = ~req_ready & quiet;
  assign gate_enable = req_valid | awake;

  // ---------------------------------------------------------------------------------------------
  // checks

  // The tail entry is free at every handshake, so DEPTH entries hold every request that is not in
  // a slot. Every entry has at most one lookup in flight. An unknown comparison passes, so that the
  // checks hold from the first reset on.
  always_ff @(posedge gated_clk) begin
    a_tail_free: assert ((accept && entry_valid[tail]) !== 1'b1);
    a_count_held: assert ((count != COUNT_BITS'($countones(entry_valid)) + COUNT_BITS'($countones(slot_valid))) !== 1'b1);
    a_count_bound: assert ((count > COUNT_BITS'(DEPTH) && slot_valid == '0) !== 1'b1);
    a_one_lookup: assert ((grant && entry_started[issue_index] && !entry_waiting[issue_index]) !== 1'b1);
    a_direct_unoffered: assert ((busy_direct && issue_valid) !== 1'b1);
  end

  // the low address bits are ignored, and so are entry bits above the queue depth
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            unused_addr;
  logic [ENTRY_BITS-1:0] unused_entry;
  assign unused_addr = req_addr[1:0];
  assign unused_entry = response_entry;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
