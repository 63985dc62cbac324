// Port front end: takes requests into QUEUE_DEPTH entries, offers one at a time to the arbiter and
// returns the responses in request order. New requests are offered strictly in order, and replayed
// reads are offered again ahead of them, oldest first. A write waits while an older read of its line
// from this port waits for data, and a non-cacheable request goes alone. An idle port puts an arriving
// request straight into its offer register, so that it can be granted in the cycle after the handshake.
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
  logic [DEPTH-1:0]      issue_slot;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] response_index;
  logic [INDEX_BITS:0]   count;

  logic accept;
  logic transfer;
  logic request_noncacheable;

  assign accept = req_valid & req_ready;
  assign transfer = rsp_valid & rsp_ready;
  assign request_noncacheable = (req_addr[31:26] != region_base);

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
  logic                  write_blocked;

  assign outstanding = entry_valid & entry_started & ~entry_done;
  assign replays = outstanding & entry_waiting;

  // Entries from the head to the end of the array are older than those that wrapped round to its start.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      from_head[entry] = (INDEX_BITS'(entry) >= head);
    end
  end

  assign first_replays = ((replays & from_head) != '0) ? (replays & from_head) : replays;
  assign quiet = ((entry_valid & ~entry_done) == '0);
  assign fresh_exists = entry_valid[issue_pointer] & ~entry_started[issue_pointer];

  // The line at the issue pointer is selected by a one-hot copy of the pointer, so that the compare
  // behind a write starts from flops without a decoder.
  logic [LINE_BITS-1:0] pointer_line;

  always_comb begin
    pointer_line = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pointer_line = pointer_line | (entry_line[entry] & {LINE_BITS{issue_slot[entry]}});
    end
  end

  always_comb begin
    write_blocked = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (outstanding[entry] && !entry_write[entry] && entry_line[entry] == pointer_line) begin
        write_blocked = 1'b1;
      end
    end
  end

  always_comb begin
    offer_valid = 1'b0;
    offer_entry = issue_pointer;
    if (replays != '0) begin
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

  // The offer is a cycle old, so it is dropped for one cycle after a grant. That is also the rule
  // that a port is granted at most once every two cycles. It is dropped as well after a cycle in
  // which a replay landed, because the replayed entry may be older than the one on offer and must
  // go first. Only replays drop it, because hits land seven cycles after their grant, in the
  // parity of the next grant of a streaming port.
  // A quiet port loads the pins into the offer register in every cycle, so req_valid, which
  // arrives late, only sets the valid bit.
  logic replay_landed;

  assign replay_landed = response_valid & (response_kind == RSP_REPLAY);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= (accept & quiet) | (offer_valid & ~grant & ~replay_landed);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (quiet) begin
      issue_index <= tail;
      issue_write <= req_write;
      issue_noncacheable <= request_noncacheable;
      issue_line <= req_addr[31:4];
      issue_word <= req_addr[3:2];
      issue_wdata <= widen(req_wdata);
    end else begin
      issue_index <= offer_entry;
      issue_write <= entry_write[offer_entry];
      issue_noncacheable <= entry_noncacheable[offer_entry];
      issue_line <= entry_line[offer_entry];
      issue_word <= entry_word[offer_entry];
      issue_wdata <= widen(entry_wdata[offer_entry]);
    end
  end

  assign issue_bank = issue_line[0];
  assign issue_entry = ENTRY_BITS'(issue_index);
  assign response_index = response_entry[INDEX_BITS-1:0];

  // ---------------------------------------------------------------------------------------------
  // response slots at the pins

  // Two slots hold the next responses in order, and the pins show the one that slot_out names. Only
  // the slot valid bits, slot_out and the registered transfer see rsp_ready, which arrives late. The
  // slot registers load from flops and from the response bus alone, so a slot that a transfer frees
  // is filled again a cycle later, while the other slot goes out.
  logic [1:0]            slot_valid;
  logic [1:0][127:0]     slot_data;
  logic [1:0]            slot_error;
  logic                  slot_out;
  logic                  slot_in;
  logic                  transferred;
  logic [INDEX_BITS-1:0] load_index;
  logic [DEPTH-1:0]      entry_loaded;
  logic                  load_done;
  logic                  arriving;
  logic                  load_data;
  logic                  load_slot;

  assign rsp_valid = slot_valid[slot_out];
  assign rsp_data = slot_data[slot_out];
  assign rsp_error = slot_error[slot_out];

  // A slot takes whatever arrives for the next entry, and a replay leaves it empty.
  assign load_done = entry_valid[load_index] & entry_done[load_index] & ~entry_loaded[load_index];
  assign arriving = response_valid & (response_index == load_index);
  assign load_data = ~slot_valid[slot_in] & (load_done | arriving);
  assign load_slot = ~slot_valid[slot_in] & (load_done | (arriving & (response_kind == RSP_DATA)));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_error <= '0;
      slot_out <= 1'b0;
      slot_in <= 1'b0;
      transferred <= 1'b0;
      load_index <= '0;
    end else begin
      transferred <= transfer;
      if (transfer) begin
        slot_valid[slot_out] <= 1'b0;
        slot_out <= ~slot_out;
      end
      if (load_data) begin
        slot_error[slot_in] <= load_done ? entry_error[load_index] : response_error;
      end
      if (load_slot) begin
        slot_valid[slot_in] <= 1'b1;
        slot_in <= ~slot_in;
        load_index <= following(load_index);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_data) begin
      slot_data[slot_in] <= load_done ? entry_data[load_index] : response_data;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // entry state

  // An entry is freed in the cycle after its transfer. Both counts for the late accept are ready
  // before it arrives.
  logic [INDEX_BITS:0] count_kept;
  logic [INDEX_BITS:0] count_next;
  logic                room_kept;
  logic                room_taken;

  assign count_kept = count - (INDEX_BITS + 1)'(transferred);
  assign count_next = accept ? count_kept + 1'b1 : count_kept;
  assign room_kept = port_open & (count_kept < (INDEX_BITS + 1)'(DEPTH));
  assign room_taken = port_open & (count_kept < (INDEX_BITS + 1)'(DEPTH - 1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_started <= '0;
      entry_waiting <= '0;
      entry_done <= '0;
      entry_loaded <= '0;
      head <= '0;
      tail <= '0;
      issue_pointer <= '0;
      issue_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      count <= count_next;
      if (accept) begin
        entry_valid[tail] <= 1'b1;
        entry_started[tail] <= 1'b0;
        entry_waiting[tail] <= 1'b0;
        entry_done[tail] <= 1'b0;
        entry_loaded[tail] <= 1'b0;
        tail <= following(tail);
      end
      if (grant) begin
        entry_started[issue_index] <= 1'b1;
        entry_waiting[issue_index] <= 1'b0;
        if (issue_index == issue_pointer && !entry_started[issue_index]) begin
          issue_pointer <= following(issue_pointer);
          issue_slot <= {issue_slot[DEPTH-2:0], issue_slot[DEPTH-1]};
        end
      end
      if (response_valid && response_kind == RSP_DATA) begin
        entry_done[response_index] <= 1'b1;
      end
      if (response_valid && response_kind == RSP_REPLAY) begin
        entry_waiting[response_index] <= 1'b1;
      end
      if (load_slot) begin
        entry_loaded[load_index] <= 1'b1;
      end
      if (transferred) begin
        entry_valid[head] <= 1'b0;
        head <= following(head);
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
  // status and gate

  // req_ready runs on the free clock, so that it follows port_open while the gate is shut. The
  // counts that it reads only move in cycles when the gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept ? room_taken : room_kept;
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
      awake <= req_valid | (count != '0) | transferred | (slot_valid != '0) | issue_valid;
    end
  end

  assign drained = ~req_ready & quiet;
  assign gate_enable = req_valid | awake;

  // the low address bits are ignored, and so are entry bits above the queue depth
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            unused_addr;
  logic [ENTRY_BITS-1:0] unused_entry;
  assign unused_addr = req_addr[1:0];
  assign unused_entry = response_entry;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
